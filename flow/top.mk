TOP_DIR = build/mcr_top
TOP_SDC = constraints/mcr_top.func.sdc
TOP_PARTITIONS = mcr_ingress mcr_block
TOP_PARTITION_LEFS ?= $(foreach p,$(TOP_PARTITIONS),build/$(p)/$(p).lef)
TOP_PARTITION_VIEWS ?= $(foreach p,$(TOP_PARTITIONS),build/$(p)/$(p))
TOP_PARTITION_LIBS = $(wildcard $(foreach v,$(TOP_PARTITION_VIEWS),$(v).slow.lib $(v).fast.lib))
TOP_PARTITION_GDS ?= $(foreach p,$(TOP_PARTITIONS),build/$(p)/final.gds)
TOP_RTL ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mcr_top.json)

TOP_ENV = LEVEL=mcr_top SDC=$(TOP_SDC) PARTITION_LEFS="$(TOP_PARTITION_LEFS)" PARTITION_VIEWS="$(TOP_PARTITION_VIEWS)" \
  REPORT_DIR=$(TOP_DIR) CTS_ARGS="$(CTS_ARGS)" ROUTER_HOOK=$(ROUTER_HOOK)
TOP_COMMON = flow/top/open.tcl flow/mcr_top.tcl $(TOP_SDC) $(ROUTER_HOOK)

TOP_DB_floorplan = $(TOP_DIR)/2_floorplan.odb
TOP_DB_taps = $(TOP_DIR)/3_taps.odb
TOP_DB_power = $(TOP_DIR)/4_power.odb
TOP_DB_scan_swap = $(TOP_DIR)/5_scan_swap.odb
TOP_DB_global_place = $(TOP_DIR)/6_global_place.odb
TOP_DB_scan_stitch = $(TOP_DIR)/7_scan_stitch.odb
TOP_DB_detail_place = $(TOP_DIR)/8_detail_place.odb
TOP_DB_global_route = $(TOP_DIR)/9_global_route.odb
TOP_DB_cts = $(TOP_DIR)/10_cts.odb
TOP_DB_detail_route = $(TOP_DIR)/11_detail_route.odb
TOP_DB_eco = $(TOP_DIR)/12_eco.odb
TOP_DB_finish = $(TOP_DIR)/13_finish.odb

# stage scripts, with taps and scan swap shared with the partitions
TOP_SCRIPT_floorplan = flow/top/floorplan.tcl
TOP_SCRIPT_taps = flow/taps.tcl
TOP_SCRIPT_power = flow/top/power.tcl
TOP_SCRIPT_scan_swap = flow/scan_swap.tcl
TOP_SCRIPT_global_place = flow/top/global_place.tcl flow/top/regions.tcl
TOP_SCRIPT_scan_stitch = flow/top/scan_stitch.tcl
TOP_SCRIPT_detail_place = flow/top/detail_place.tcl

.PHONY: top top-synth top-floorplan top-power top-place top-route top-picture top-clean
.PHONY: top-cts top-detail-route top-eco top-finish top-gds top-final

top: top-route top-picture
top-final: top-gds $(TOP_DIR)/final.png
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DB_floorplan)
top-power: $(TOP_DB_power)
top-place: $(TOP_DB_detail_place)
top-route: $(TOP_DB_global_route)
top-picture: $(TOP_DIR)/placed.png
top-cts: $(TOP_DB_cts)
top-detail-route: $(TOP_DB_detail_route)
top-eco: $(TOP_DB_eco)
top-finish: $(TOP_DB_finish)
top-gds: $(TOP_DIR)/final.gds

# synthesis with the partitions as black boxes
$(TOP_DIR)/1_synth.v: $(TOP_RTL) tools/synth.tcl $(TOP_SDC)
	mkdir -p $(TOP_DIR)
	DESIGN=mcr_top RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) SDC_DIR=/opt/signoff MACROS="" \
	BLACKBOXES="$(TOP_PARTITIONS)" OUT_DIR=$(TOP_DIR) THREADS=$(THREADS) $(SYNTH_RUN) > $(TOP_DIR)/synth.log 2>&1
	mv $(TOP_DIR)/synth.v $@

$(TOP_DB_floorplan): $(TOP_DIR)/1_synth.v $(TOP_SCRIPT_floorplan) $(TOP_COMMON) $(TOP_PARTITION_LEFS)
	$(TOP_ENV) NETLIST=$< OUTPUT_DB=$@ $(ROUTER_RUN) -log $(TOP_DIR)/2_floorplan.log $(TOP_SCRIPT_floorplan)

define top_stage_rule
$(TOP_DB_$(2)): $(TOP_DB_$(1)) $(TOP_SCRIPT_$(2)) $(TOP_COMMON)
	$(TOP_ENV) INPUT_DB=$$< OUTPUT_DB=$$@ $$(ROUTER_RUN) -log $$(basename $$@).log $(firstword $(TOP_SCRIPT_$(2)))
endef
$(eval $(call top_stage_rule,floorplan,taps))
$(eval $(call top_stage_rule,taps,power))
$(eval $(call top_stage_rule,power,scan_swap))
$(eval $(call top_stage_rule,scan_swap,global_place))
$(eval $(call top_stage_rule,global_place,scan_stitch))
$(eval $(call top_stage_rule,scan_stitch,detail_place))

# global route, timing at ss and the placed def
$(TOP_DB_global_route) $(TOP_DIR)/placed.def &: $(TOP_DB_detail_place) flow/top/global_route.tcl $(TOP_COMMON)
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$(TOP_DB_global_route) \
	$(ROUTER_RUN) -log $(TOP_DIR)/9_global_route.log flow/top/global_route.tcl

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEFS="$(TOP_PARTITION_LEFS)" DEF=$< IMAGE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# clock tree, routing and the final layout
# The partitions' timing views are taken up as soon as they are written.
$(TOP_DB_cts): $(TOP_DB_global_route) flow/top/cts.tcl $(TOP_COMMON) $(TOP_PARTITION_LIBS)
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(ROUTER_RUN) -log $(TOP_DIR)/10_cts.log flow/top/cts.tcl

$(TOP_DB_detail_route): $(TOP_DB_cts) flow/top/detail_route.tcl $(TOP_COMMON)
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(ROUTER_RUN) -log $(TOP_DIR)/11_detail_route.log flow/top/detail_route.tcl

# last repair on the routed database
$(TOP_DB_eco): $(TOP_DB_detail_route) flow/top/eco.tcl $(TOP_COMMON)
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(ROUTER_RUN) -log $(TOP_DIR)/12_eco.log flow/top/eco.tcl

$(TOP_DB_finish) $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DB_eco) flow/top/finish.tcl $(TOP_COMMON)
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$(TOP_DB_finish) $(ROUTER_RUN) -log $(TOP_DIR)/13_finish.log flow/top/finish.tcl

# GDS, with each partition's layout in place of its abstract
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/top/gds.py $(TOP_PARTITION_GDS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ PARTITION_LEFS="$(TOP_PARTITION_LEFS)" \
	PARTITION_GDS="$(TOP_PARTITION_GDS)" $(PYTHON_EXE) flow/top/gds.py > $(TOP_DIR)/gds.log 2>&1 || (tail $(TOP_DIR)/gds.log; exit 1)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEFS="$(TOP_PARTITION_LEFS)" DEF=$< IMAGE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1

# IR drop with each partition's power spread over its strap crossings
# The check reads the finished layout as it stands and never rebuilds it.
TOP_IR_DIR ?= $(TOP_DIR)/ir_standin
TOP_IR_POWER_REPORTS ?= $(foreach p,$(TOP_PARTITIONS),build/signoff/$(p)/report.json)

.PHONY: top-ir-standin
top-ir-standin: flow/top/ir_standin.tcl
	mkdir -p $(TOP_IR_DIR)
	INPUT_DB=$(TOP_DB_finish) SDC=$(TOP_SDC) POWER_REPORTS="$(TOP_IR_POWER_REPORTS)" \
	SIGNOFF_CONFIG=signoff/mcr_top.toml LIMITS=signoff/mcr_top.limits.toml IR_DIR=$(TOP_IR_DIR) \
	$(ROUTER_RUN) -log $(TOP_IR_DIR)/ir_standin.log flow/top/ir_standin.tcl

top-clean:
	rm -rf $(TOP_DIR)
