SCAN_SIM = tools/scan_sim.sh
XCHECK_SIM = tools/xcheck.sh
CHECKS_DIR = build/checks

.PHONY: scan-flush scan-flush-bad xcheck xcheck-bad

# scan flush
# SCAN_STAGE names the netlist: placed (views after placement) or final. A
# partition's netlist comes with its views. The top's is written from its DEF
# at every run, and its chains run through the partitions' own netlists. That
# DEF is not a prerequisite, because with LEVEL=mcr_top the partition rules of
# the Makefile would claim it.
SCAN_STAGE ?= placed
SCAN_NETLIST_mcr_block = build/mcr_block/$(SCAN_STAGE).v
SCAN_NETLIST_mcr_ingress = build/mcr_ingress/$(SCAN_STAGE).v
SCAN_NETLIST_mcr_top = $(CHECKS_DIR)/mcr_top/$(SCAN_STAGE).v
SCAN_PARTITIONS_mcr_top = $(SCAN_NETLIST_mcr_block) $(SCAN_NETLIST_mcr_ingress)
SCAN_NETLIST = $(SCAN_NETLIST_$(LEVEL))
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --top $(LEVEL) --design designs/$(LEVEL).json \
  $(addprefix --partition ,$(SCAN_PARTITIONS_$(LEVEL))) --simulate $(SCAN_SIM)

$(SCAN_NETLIST_mcr_block): build/mcr_block/$(SCAN_STAGE).def
$(SCAN_NETLIST_mcr_ingress): build/mcr_ingress/$(SCAN_STAGE).def

.PHONY: $(SCAN_NETLIST_mcr_top)
$(SCAN_NETLIST_mcr_top):
	mkdir -p $(@D)
	PARTITION_LEFS="build/mcr_ingress/mcr_ingress.lef build/mcr_block/mcr_block.lef" \
	DEF=build/mcr_top/$(SCAN_STAGE).def NETLIST=$@ \
	$(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/def_netlist.tcl > $(@D)/$(SCAN_STAGE).log 2>&1

scan-flush: $(SCAN_NETLIST) $(SCAN_PARTITIONS_$(LEVEL))
	mkdir -p $(CHECKS_DIR)
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_$(LEVEL) > $(CHECKS_DIR)/scan_$(LEVEL).log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan_$(LEVEL).log; exit $$status

# The flush must fail on a copy of the netlist with one flop's SI tied low,
# which the trace finds, and on one with its SE tied low, which only the
# simulation finds.
SCAN_BAD = $(CHECKS_DIR)/scan_bad_$(LEVEL)
define scan_bad_case
	$(PYTHON) tests/cases/scan_break.py --fault $(1) $(SCAN_NETLIST) $(SCAN_BAD)/$(1).v
	if $(SCAN_FLUSH) --netlist $(SCAN_BAD)/$(1).v --work $(SCAN_BAD)/$(1) > $(SCAN_BAD)/$(1).log 2>&1; then \
	  cat $(SCAN_BAD)/$(1).log; echo "scan flush passed a netlist with a broken $(1)"; exit 1; fi
	grep "$(2)" $(SCAN_BAD)/$(1).log
endef

scan-flush-bad: $(SCAN_NETLIST) $(SCAN_PARTITIONS_$(LEVEL))
	mkdir -p $(SCAN_BAD)
	$(call scan_bad_case,link,reaches no scan input)
	$(call scan_bad_case,enable,bits wrong)

# four-state check of the top's control outputs after reset
XCHECK_DIR = $(CHECKS_DIR)/xcheck
# the SRAM macros come as models, the partitions as their RTL in the file list
XCHECK_FILES = $(shell $(PYTHON) -c 'import json,os,sys; d = json.load(open(sys.argv[1])); \
  models = ["macros/%s.sv" % m for m in d["macros"]]; \
  print(" ".join(d["files"] + [m for m in models if os.path.exists(m)]))' designs/mcr_top.json) \
  tb/kit_cells.sv tb/mcr_xcheck_tb.sv

$(XCHECK_DIR)/files.f: designs/mcr_top.json
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(XCHECK_FILES)) > $@

# The simulator's exit code counts too, so that an assertion of the RTL that
# fails in four states fails the check.
xcheck: $(XCHECK_DIR)/files.f $(XCHECK_FILES)
	$(XCHECK_SIM) $(XCHECK_DIR) > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E "XCHECK|ERROR|rror:" $(XCHECK_DIR)/run.log | head -40; \
	if [ $$status -ne 0 ]; then echo "xcheck FAIL: simulator exit code $$status"; exit 1; fi; \
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log

# without the core reset the check must report unknown outputs
xcheck-bad: $(XCHECK_DIR)/files.f $(XCHECK_FILES)
	if $(XCHECK_SIM) $(XCHECK_DIR) +no_core_reset > $(XCHECK_DIR)/bad.log 2>&1; then \
	  echo "four-state check passed without the core reset"; exit 1; fi
	grep -m 5 "XCHECK X on" $(XCHECK_DIR)/bad.log
	grep "^XCHECK FAIL:" $(XCHECK_DIR)/bad.log
