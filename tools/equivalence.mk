EQ_LEVELS = mcr_block mcr_ingress mcr_top
EQ_DIR = build/eq
EQ_BUDGET_S = 1800
EQ_THREADS = 4

# the flow's last netlist of each level
EQ_NETLIST_mcr_block ?= build/mcr_block/final.v
EQ_NETLIST_mcr_ingress ?= build/mcr_ingress/final.v
EQ_NETLIST_mcr_top ?= build/mcr_top/final.v

# the partitions stay boxes in the top, compared at their pins
EQ_BOXES_mcr_top = mcr_ingress mcr_block

# cell functions at ss, lvt and slvt as in synthesis, and the macros' pins
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
eq_libs = $(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(EQ_LIB_DIR)/$(macro).lib)

eq_json = $(shell $(PYTHON) -c 'import json,sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1).json)
eq_files = $(call eq_json,$(1),d["files"])
eq_clocks = $(call eq_json,$(1),c["port"] for c in d["clocks"])

# Fill and tap cells have no function in the Liberty files, so they are taken
# out of a copy of the netlist. The scan outputs leave both sides, and
# scan_en is held at 0, so that only the functional paths are compared.
EQ_PHYSICAL_CELLS = 'FILLER.*' 'TAPCELL.*' 'DECAP.*'

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma) ,$(strip $(foreach item,$(1),'$(item)')))]

# reference, netlist copy and job of level $(1) in folder $(2), from netlist $(3)
# With two clocks the checker needs its pulse guard off (control_rule), so at
# the top a glitch on a clock or reset, or across the bridge's crossing
# between clk and axi_clk, goes unchecked.
define eq_prepare
	rm -rf $(2) && mkdir -p $(2)/in
	test -s $(3) || (echo "eqcheck $(1): no netlist $(3)"; exit 1)
	$(PYTHON) scripts/netlist_copy.py $(3) $(2)/in/net.v \
	  --drop-cells $(EQ_PHYSICAL_CELLS) --remove-port scan_out > $(2)/netlist_copy.log
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call eq_libs,$(1))) $(addprefix --blackbox ,$(EQ_BOXES_$(1))) \
	  --remove-port scan_out --threads $(EQ_THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.findings \
	  $(call eq_files,$(1)) > $(2)/ref.log 2>&1 || (tail $(2)/ref.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call eq_list,$(abspath $(call eq_libs,$(1))))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call eq_list,$(call eq_clocks,$(1)))" \
	  $(if $(word 2,$(call eq_clocks,$(1))),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "no_guess: true" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
endef

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs one below. Only
# exit 0 passes.
eq_run = cd "$$(realpath $(2))" && start=$$(date +%s) && \
  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log; echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

.PHONY: $(EQ_LEVELS:%=%-equivalence) equivalence-bad
$(EQ_LEVELS:%=%-equivalence): %-equivalence:
	$(call eq_prepare,$*,$(EQ_DIR)/$*,$(EQ_NETLIST_$*))
	$(call eq_run,$*,$(EQ_DIR)/$*)

# A copy of the ingress netlist with one AND gate made an OR must fail as
# not equivalent (exit 1), not for another reason.
EQ_BAD_DIR = $(EQ_DIR)/bad
equivalence-bad:
	mkdir -p $(EQ_BAD_DIR)
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(EQ_NETLIST_mcr_ingress) > $(EQ_BAD_DIR)/changed.v
	! cmp -s $(EQ_NETLIST_mcr_ingress) $(EQ_BAD_DIR)/changed.v
	$(call eq_prepare,mcr_ingress,$(EQ_BAD_DIR)/mcr_ingress,$(EQ_BAD_DIR)/changed.v)
	if ( $(call eq_run,mcr_ingress,$(EQ_BAD_DIR)/mcr_ingress) ) > $(EQ_BAD_DIR)/run.log 2>&1; then \
	  cat $(EQ_BAD_DIR)/run.log; echo "eqcheck passed a netlist with a gate changed"; exit 1; fi
	cat $(EQ_BAD_DIR)/run.log
	grep -q "exit 1 after" $(EQ_BAD_DIR)/run.log
