TOP_DIR = build/mcr_top
TOP_SDC = constraints/mcr_top.func.sdc
TOP_PARTITIONS = mcr_ingress mcr_block
TOP_PARTITION_LEFS ?= $(foreach p,$(TOP_PARTITIONS),build/$(p)/$(p).lef)
TOP_PARTITION_LIBS ?= $(foreach p,$(TOP_PARTITIONS),build/$(p)/$(p).lib)
TOP_RTL ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mcr_top.json)

TOP_ENV = LEVEL=mcr_top SDC=$(TOP_SDC) PARTITION_LEFS="$(TOP_PARTITION_LEFS)" PARTITION_LIBS="$(TOP_PARTITION_LIBS)"
TOP_COMMON = flow/top/open.tcl flow/mcr_top.tcl $(TOP_SDC)

TOP_DB_floorplan = $(TOP_DIR)/2_floorplan.odb
TOP_DB_taps = $(TOP_DIR)/3_taps.odb
TOP_DB_power = $(TOP_DIR)/4_power.odb
TOP_DB_scan_swap = $(TOP_DIR)/5_scan_swap.odb
TOP_DB_global_place = $(TOP_DIR)/6_global_place.odb
TOP_DB_scan_stitch = $(TOP_DIR)/7_scan_stitch.odb
TOP_DB_detail_place = $(TOP_DIR)/8_detail_place.odb
TOP_DB_global_route = $(TOP_DIR)/9_global_route.odb

# scripts of each stage; taps and the scan swap are shared with the partitions
TOP_SCRIPT_floorplan = flow/top/floorplan.tcl
TOP_SCRIPT_taps = flow/taps.tcl
TOP_SCRIPT_power = flow/top/power.tcl
TOP_SCRIPT_scan_swap = flow/scan_swap.tcl
TOP_SCRIPT_global_place = flow/top/global_place.tcl flow/top/regions.tcl
TOP_SCRIPT_scan_stitch = flow/top/scan_stitch.tcl
TOP_SCRIPT_detail_place = flow/top/detail_place.tcl

.PHONY: top top-synth top-floorplan top-power top-place top-route top-picture top-clean

top: top-route top-picture
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DB_floorplan)
top-power: $(TOP_DB_power)
top-place: $(TOP_DB_detail_place)
top-route: $(TOP_DB_global_route)
top-picture: $(TOP_DIR)/placed.png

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
	$(TOP_ENV) INPUT_DB=$< OUTPUT_DB=$(TOP_DB_global_route) REPORT_DIR=$(TOP_DIR) \
	$(ROUTER_RUN) -log $(TOP_DIR)/9_global_route.log flow/top/global_route.tcl

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEFS="$(TOP_PARTITION_LEFS)" DEF=$< IMAGE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

top-clean:
	rm -rf $(TOP_DIR)
