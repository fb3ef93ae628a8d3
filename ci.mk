LEVELS = mcr_top mcr_ingress mcr_block
SIGNOFF ?= signoff

# checks run by sign-off on the sources at every landing
FUNCTION_CHECKS = lock,design,bench,mutants

OWN_CHECKS = xcheck xcheck-bad $(foreach l,$(PARTITIONS) mcr_top,$(l)-scan-flush $(l)-scan-flush-bad)

# The partitions go first, since the top reads their views.
LAYOUT_STEPS = $(foreach p,$(PARTITIONS),$(p)-handoff) top-final top-early

# checks on the routed layouts, and each one's bad input
ROUTED_CHECKS = $(foreach l,$(LEVELS),$(l)-route-check $(l)-equivalence) flat-timing clock-spread slvt-share bus-plan-check
BAD_INPUT_CHECKS = prerequisites-bad route-check-bad equivalence-bad flat-timing-bad flat-rows-bad clock-spread-bad slvt-share-bad bus-plan-check-bad \
  handoff-manifest-bad layout-picture-bad

CI_STEPS = prerequisites test-model signoff-lock $(foreach l,$(LEVELS),function-$(l)) $(LAYOUT_STEPS) $(CI_TARGETS) $(OWN_CHECKS) \
  $(ROUTED_CHECKS) $(BAD_INPUT_CHECKS)

.PHONY: ci prerequisites prerequisites-bad test-model signoff-lock top-early mcr_top-scan-flush mcr_top-scan-flush-bad

# commands and Python packages that the steps call
# pytest is installed where it is missing, as the landing check does. The
# rest comes with the machine, so a missing one stops the run at its start.
PREREQUISITE_COMMANDS = $(SIGNOFF) $(OPENROAD) $(TOOL_COMMANDS) $(PYTHON) $(PYTHON_EXE)
prerequisites:
	$(PYTHON) -c "import pytest" 2>/dev/null || $(PYTHON) -m pip install --quiet --disable-pip-version-check pytest
	$(PYTHON) -c "import pytest, tkinter"
	$(PYTHON_EXE) -c "import klayout.db, klayout.lay"
	@for command in $(PREREQUISITE_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done; echo "prerequisites: $(PREREQUISITE_COMMANDS)"

# a missing command must stop the run
prerequisites-bad:
	mkdir -p build
	if $(MAKE) --no-print-directory prerequisites SIGNOFF=no-such-signoff > build/prerequisites_bad.log 2>&1; then \
	  cat build/prerequisites_bad.log; echo "prerequisites passed a missing command"; exit 1; fi
	grep "missing command: no-such-signoff" build/prerequisites_bad.log

# every step runs, and the count closes the log
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_steps,$(CI_STEPS))

# Sign-off: every level from the sources to GDS, the command's whole run at
# each, one at a time, and the project's checks. Run from a clean checkout.
# The top's IR check reads the partitions' whole runs, so it runs only here.
SIGNOFF_JOBS = 6
SIGNOFF_STEPS = prerequisites test-model signoff-lock $(LAYOUT_STEPS) $(foreach l,$(PARTITIONS) mcr_top,whole-$(l)) \
  top-ir-standin power-groups $(OWN_CHECKS) $(ROUTED_CHECKS) $(BAD_INPUT_CHECKS)

.PHONY: signoff
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

whole-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# power by group and cell class from the whole runs, partitions first
.PHONY: power-groups
power-groups:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_groups.py $(PARTITIONS) mcr_top > $(CHECKS_DIR)/power_groups.txt
	cat $(CHECKS_DIR)/power_groups.txt

test-model:
	$(PYTHON) -m pytest -q tests

signoff-lock:
	$(SIGNOFF) lock

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS)

top-early: build/mcr_top/placed.def
	$(SIGNOFF) run signoff/mcr_top.toml --early build/mcr_top/placed.def

# the top's chains run through the partitions' own
mcr_top-scan-flush mcr_top-scan-flush-bad: mcr_top-%:
	$(MAKE) $* LEVEL=mcr_top
