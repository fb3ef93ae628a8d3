LEVEL ?= mcr_block
PARTITIONS = mcr_block mcr_ingress

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# threads: 8 for a block's placement and routing, 4 for every other step
# A stage's setting also holds for the stages that make builds on the way to
# it, so in a clean build the block runs synthesis and every layout stage up
# to its finished database with 8.
THREADS = 4

include tools/tools.mk
include tools/flat.mk
CI_TARGETS =
-include flow/top.mk

B ?= build/$(LEVEL)
export LEVEL PLATFORM_DIR

# design files from the sign-off description
DESIGN_JSON = designs/$(LEVEL).json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MACROS_mcr_block = fakeram_256x64 fakeregfile_128x64
MACROS_mcr_ingress = fakeram_256x64 fakeregfile_64x64

# synthesis and placement read the functional constraints
SDC = constraints/$(LEVEL).func.sdc

DB_floorplan = $(B)/1_floorplan.odb
DB_taps = $(B)/2_taps.odb
DB_power = $(B)/3_power.odb
DB_scan_swap = $(B)/4_scan_swap.odb
DB_global_place = $(B)/5_global_place.odb
DB_scan_stitch = $(B)/6_scan_stitch.odb
DB_detail_place = $(B)/7_detail_place.odb

.PHONY: synth floorplan taps power scan_swap global_place scan_stitch detail_place place report views picture check early
.PHONY: check-bad ci clean
.DELETE_ON_ERROR:

synth: $(B)/synth.v
floorplan: $(DB_floorplan)
taps: $(DB_taps)
power: $(DB_power)
scan_swap: $(DB_scan_swap)
global_place: $(DB_global_place)
scan_stitch: $(DB_scan_stitch)
detail_place: $(DB_detail_place)
place: $(DB_detail_place)
report: $(B)/timing.rpt
views: $(B)/placed.def
picture: $(B)/placed.png
check: $(B)/check_floorplan.log

# CI: each partition through placement, its floorplan check and the early
# sign-off run. The top flow adds its own targets to CI_TARGETS, and ci.mk
# runs them as steps with the model tests and the testbench.
CI_TARGETS += $(foreach p,$(PARTITIONS),$(p)-check $(p)-early) check-bad
include scripts/checks.mk
include scripts/coverage.mk
include tools/equivalence.mk
include tools/spread.mk
include ci.mk

# mcr_block-place is make place LEVEL=mcr_block, and so on
define partition_rule
$(1)-%:
	$$(MAKE) $$* LEVEL=$(1)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_rule,$(p))))

# synthesis
$(B)/synth.v: $(RTL_FILES) tools/synth.tcl $(SDC)
	mkdir -p $(B)
	DESIGN=$(LEVEL) RTL_FILES="$(RTL_FILES)" SDC=$(SDC) SDC_DIR=/opt/signoff MACROS="$(MACROS_$(LEVEL))" \
	OUT_DIR=$(B) THREADS=$(THREADS) $(SYNTH_RUN) > $(B)/synth.log 2>&1

# layout stages, each from the database of the one before
FLOW_COMMON = flow/open.tcl flow/$(LEVEL).tcl $(SDC)

$(DB_floorplan): $(B)/synth.v flow/floorplan.tcl flow/passing_bus.tcl flow/$(LEVEL).macros.tcl flow/$(LEVEL).pins.tcl $(FLOW_COMMON)
	NETLIST=$< OUTPUT_DB=$@ SDC=$(SDC) $(ROUTER_RUN) -log $(B)/1_floorplan.log flow/floorplan.tcl

define stage_rule
$(DB_$(2)): $(DB_$(1)) flow/$(2).tcl $(FLOW_COMMON)
	INPUT_DB=$$< OUTPUT_DB=$$@ SDC=$(SDC) $$(ROUTER_RUN) -log $$(basename $$@).log flow/$(2).tcl
endef
$(eval $(call stage_rule,floorplan,taps))
$(eval $(call stage_rule,taps,power))
$(eval $(call stage_rule,power,scan_swap))
$(eval $(call stage_rule,scan_swap,global_place))
$(eval $(call stage_rule,global_place,scan_stitch))
$(eval $(call stage_rule,scan_stitch,detail_place))

$(DB_global_place) $(DB_detail_place): THREADS = $(if $(filter mcr_block,$(LEVEL)),8,4)

# clock tree, routing and finishing, timed at the slow and fast corners
PYTHON_EXE ?= python3
DB_cts = $(B)/8_cts.odb
DB_global_route = $(B)/9_global_route.odb
DB_detail_route = $(B)/10_detail_route.odb
DB_eco = $(B)/11_eco.odb
DB_finish = $(B)/12_finish.odb
BACKEND_COMMON = flow/corners.tcl flow/$(LEVEL).tcl $(SDC) $(PARTITION_HOOK)
export PARTITION_HOOK

.PHONY: cts global_route detail_route eco finish gds timing_views handoff layout_signoff
cts: $(DB_cts)
global_route: $(DB_global_route)
detail_route: $(DB_detail_route)
eco: $(DB_eco)
finish: $(DB_finish)
gds: $(B)/final.gds
timing_views: $(B)/$(LEVEL).slow.lib $(B)/$(LEVEL).fast.lib $(B)/$(LEVEL).typical.lib
handoff: $(B)/final.gds timing_views $(B)/$(LEVEL).lef

define backend_rule
$(DB_$(2)): $(DB_$(1)) flow/$(2).tcl $(BACKEND_COMMON)
	INPUT_DB=$$< OUTPUT_DB=$$@ SDC=$(SDC) REPORT_DIR=$(B) $$(ROUTER_RUN) -log $$(basename $$@).log flow/$(2).tcl
endef
$(eval $(call backend_rule,detail_place,cts))
$(eval $(call backend_rule,cts,global_route))
$(eval $(call backend_rule,global_route,detail_route))
$(eval $(call backend_rule,detail_route,eco))
$(eval $(call backend_rule,eco,finish))

$(DB_global_route) $(DB_detail_route) $(DB_eco) $(DB_finish): THREADS = $(if $(filter mcr_block,$(LEVEL)),8,4)

$(B)/final.def $(B)/final.v $(B)/$(LEVEL).lef: $(DB_finish)

$(B)/final.gds: $(B)/final.def $(DB_finish) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --platform $(PLATFORM_DIR) --macros "$(MACROS_$(LEVEL))" --out $@ > $(B)/gds.log 2>&1

# one corner a session, from constraints without port drivers
$(B)/$(LEVEL).%.lib: $(DB_finish) flow/timing_view.tcl $(BACKEND_COMMON)
	INPUT_DB=$< CORNERS=$* VIEW=$@ SDC=$(SDC) $(ROUTER_RUN) -log $(B)/timing_view.$*.log flow/timing_view.tcl

$(B)/routed.png: $(B)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(B)/routed_picture.log 2>&1

layout_signoff: $(B)/final.gds
	signoff run signoff/$(LEVEL).toml -j 4 --only slack,electrical,clocks,routing,placement,macros,grid \
	  --out build/signoff_$(LEVEL)_layout

# timing at ss, views for the top and sign-off
$(B)/timing.rpt: $(DB_detail_place) flow/report.tcl $(FLOW_COMMON)
	INPUT_DB=$< REPORT_DIR=$(B) SDC=$(SDC) $(ROUTER_RUN) -log $(B)/report.log flow/report.tcl

$(B)/placed.def: $(DB_detail_place) flow/views.tcl $(FLOW_COMMON)
	INPUT_DB=$< VIEW_DIR=$(B) SDC=$(SDC) $(ROUTER_RUN) -log $(B)/views.log flow/views.tcl

$(B)/placed.png: $(B)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(B)/picture.log 2>&1

$(B)/check_floorplan.log: $(B)/placed.def scripts/check_floorplan.py flow/$(LEVEL).tcl signoff/pending
	$(PYTHON) scripts/check_floorplan.py --def $(B)/placed.def --settings flow/$(LEVEL).tcl --pending signoff/pending > $@ 2>&1 || (cat $@; exit 1)
	cat $@

early: $(B)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(B)/placed.def

# The floorplan check must fail on a settings file whose utilization misses the
# target, also where a row lists that item with another figure. This holds it
# to that on the block's placed layout.
check-bad: mcr_block-views
	if $(PYTHON) scripts/check_floorplan.py --def build/mcr_block/placed.def \
	    --settings tests/cases/mcr_block.wrong_utilization.tcl > build/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a wrong utilization"; exit 1; fi
	grep "FAIL: utilization setting" build/check_bad.log
	if $(PYTHON) scripts/check_floorplan.py --def build/mcr_block/placed.def \
	    --settings tests/cases/mcr_block.wrong_utilization.tcl --pending tests/cases/mcr_block.pending_floorplan \
	    > build/check_bad_row.log 2>&1; then \
	  echo "check_floorplan passed a wrong utilization under a row with another figure"; exit 1; fi
	grep "FAIL: utilization setting: .* its row gives another figure" build/check_bad_row.log

clean:
	rm -rf $(B)

include scripts/handoff.mk
