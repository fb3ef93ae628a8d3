FLAT_DIR ?= build/flat
FLAT_BUILD ?= build
FLAT_SESSIONS = func.SS shift.SS func.FF shift.FF
FLAT_LEVELS = mcr_top mcr_ingress mcr_block

.PHONY: flat-timing flat-timing-bad flat-session

# flat timing: one router session a mode and corner, two at a time
flat-timing:
	$(MAKE) --no-print-directory -j 2 $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/figures.txt)
	$(PYTHON) scripts/flat_summary.py --pending signoff/pending --out $(FLAT_DIR)/summary.txt \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session))

# Every session runs again. The routed files are no prerequisites, since
# their rules would rebuild a level whose stages are newer.
$(FLAT_DIR)/%/figures.txt: flat-session
	rm -rf $(@D)
	mkdir -p $(@D)
	BUILD_DIR=$(FLAT_BUILD) REPORT_DIR=$(@D) MODE=$(basename $*) CORNER=$(if $(filter .SS,$(suffix $*)),slow,fast) \
	$(ROUTER_RUN) -log $(@D)/session.log scripts/flat_timing.tcl > /dev/null 2>&1 || (tail -3 $(@D)/session.log; exit 1)

# The flat run must refuse a block parasitics file that is the ingress's.
FLAT_BAD = $(FLAT_DIR)/bad
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	for level in $(FLAT_LEVELS); do \
	  mkdir -p $(FLAT_BAD)/build/$$level; \
	  ln -s $(abspath $(FLAT_BUILD))/$$level/final.v $(FLAT_BAD)/build/$$level/final.v; \
	  ln -s $(abspath $(FLAT_BUILD))/$$level/final.spef $(FLAT_BAD)/build/$$level/final.spef; \
	done
	ln -sf $(abspath $(FLAT_BUILD))/mcr_ingress/final.spef $(FLAT_BAD)/build/mcr_block/final.spef
	if $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_BAD)/build FLAT_DIR=$(FLAT_BAD) \
	    > $(FLAT_BAD)/run.log 2>&1; then \
	  echo "flat timing passed with the ingress parasitics read for every block"; exit 1; fi
	grep -h -m 1 "describes mcr_ingress, not mcr_block" $(FLAT_BAD)/*/session.log

# bus plan: its tables come from the routed layouts and the functional
# sessions, which the check runs again
BUS_PLAN_DOC = doc/bus_plan.rst
BUS_PLAN = $(PYTHON) scripts/bus_plan.py --build $(FLAT_BUILD) --flat $(FLAT_DIR) --runs runs/runs.csv
BUS_PLAN_SESSIONS = $(FLAT_DIR)/func.SS/figures.txt $(FLAT_DIR)/func.FF/figures.txt

.PHONY: bus-plan bus-plan-check bus-plan-check-bad

bus-plan:
	$(MAKE) --no-print-directory -j 2 $(BUS_PLAN_SESSIONS)
	$(BUS_PLAN) --doc $(BUS_PLAN_DOC) --write

bus-plan-check:
	$(MAKE) --no-print-directory -j 2 $(BUS_PLAN_SESSIONS)
	$(BUS_PLAN) --doc $(BUS_PLAN_DOC) --check

# The check must fail on a copy of the document whose first passing-bus
# segment reads 999.9 in its first figure.
bus-plan-check-bad:
	$(MAKE) --no-print-directory -j 2 $(BUS_PLAN_SESSIONS)
	sed '/^pb_in to u_pb_stage1 /s/  -\?[0-9][0-9.]*/  999.9/' $(BUS_PLAN_DOC) > $(FLAT_DIR)/bus_plan_altered.rst
	if $(BUS_PLAN) --doc $(FLAT_DIR)/bus_plan_altered.rst --check > $(FLAT_DIR)/bus_plan_bad.log 2>&1; then \
	  echo "bus plan check passed a document with a changed figure"; exit 1; fi
	grep -m 1 "reads 999.9" $(FLAT_DIR)/bus_plan_bad.log
