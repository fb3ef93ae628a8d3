SCAN_SIM = tools/scan_sim.sh
XCHECK_SIM = tools/xcheck.sh
CHECKS_DIR = build/checks

.PHONY: scan-flush scan-flush-bad xcheck xcheck-bad

# scan flush
# The flush reads the netlists that are handed over: each partition's final
# netlist, and the top's written from its final DEF, with its chains running
# through the partitions' own. That DEF is not a prerequisite, because with
# LEVEL=mcr_top the partition rules of the Makefile would claim it.
SCAN_NETLIST_mcr_block = build/mcr_block/final.v
SCAN_NETLIST_mcr_ingress = build/mcr_ingress/final.v
SCAN_NETLIST_mcr_top = $(CHECKS_DIR)/mcr_top/final.v
SCAN_PARTITIONS_mcr_top = $(SCAN_NETLIST_mcr_block) $(SCAN_NETLIST_mcr_ingress)
SCAN_NETLIST = $(SCAN_NETLIST_$(LEVEL))
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --top $(LEVEL) --design designs/$(LEVEL).json \
  $(addprefix --partition ,$(SCAN_PARTITIONS_$(LEVEL))) --simulate $(SCAN_SIM)

# the placed netlists, which the last bad case holds the final ones against
SCAN_EARLIER_mcr_block = build/mcr_block/placed.v
SCAN_EARLIER_mcr_ingress = build/mcr_ingress/placed.v
SCAN_EARLIER_mcr_top = $(CHECKS_DIR)/mcr_top/placed.v
SCAN_EARLIER = $(SCAN_EARLIER_$(LEVEL))

$(SCAN_NETLIST_mcr_block): build/mcr_block/final.def
$(SCAN_NETLIST_mcr_ingress): build/mcr_ingress/final.def
$(SCAN_EARLIER_mcr_block): build/mcr_block/placed.def
$(SCAN_EARLIER_mcr_ingress): build/mcr_ingress/placed.def

.PHONY: $(SCAN_NETLIST_mcr_top) $(SCAN_EARLIER_mcr_top)
$(SCAN_NETLIST_mcr_top) $(SCAN_EARLIER_mcr_top):
	mkdir -p $(@D)
	PARTITION_LEFS="build/mcr_ingress/mcr_ingress.lef build/mcr_block/mcr_block.lef" \
	DEF=build/mcr_top/$(basename $(@F)).def NETLIST=$@ \
	$(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/def_netlist.tcl > $(basename $@).log 2>&1

scan-flush: $(SCAN_NETLIST) $(SCAN_PARTITIONS_$(LEVEL))
	mkdir -p $(CHECKS_DIR)
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_$(LEVEL) > $(CHECKS_DIR)/scan_$(LEVEL).log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan_$(LEVEL).log; exit $$status

# The flush must fail on copies of the final netlist with one flop's SI tied
# low, which the trace finds, with its SE tied low, which only the simulation
# finds, and with the input of a scan-enable buffer tied low that the placed
# netlist does not hold, so that a flush of the placed netlist would pass.
SCAN_BAD = $(CHECKS_DIR)/scan_bad_$(LEVEL)
define scan_bad_case
	$(PYTHON) tests/cases/scan_break.py --fault $(1) $(3) $(SCAN_NETLIST) $(SCAN_BAD)/$(1).v
	if $(SCAN_FLUSH) --netlist $(SCAN_BAD)/$(1).v --work $(SCAN_BAD)/$(1) > $(SCAN_BAD)/$(1).log 2>&1; then \
	  cat $(SCAN_BAD)/$(1).log; echo "scan flush passed a netlist with a broken $(1)"; exit 1; fi
	grep "$(2)" $(SCAN_BAD)/$(1).log
endef

scan-flush-bad: $(SCAN_NETLIST) $(SCAN_EARLIER) $(SCAN_PARTITIONS_$(LEVEL))
	mkdir -p $(SCAN_BAD)
	$(call scan_bad_case,link,reaches no scan input)
	$(call scan_bad_case,enable,bits wrong)
	$(call scan_bad_case,late,bits wrong,--earlier $(SCAN_EARLIER))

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

# route check
# The router's DRC reports, the final timing at each corner with the list of
# every failing endpoint, and the final layout's wiring, against the open
# items in signoff/pending. A row holds its item to the endpoint that it names
# and to its figure. The reports are read as the flow left them, and the flow
# is not run.
ROUTE_LEVELS = mcr_block mcr_ingress mcr_top
ROUTE_DRC = route_drc.rpt final_drc.rpt
ROUTE_SETUP = final_timing.rpt
ROUTE_HOLD = final_hold.slow.rpt final_hold.fast.rpt
ROUTE_DRC_mcr_top = route_drc.rpt
ROUTE_SETUP_mcr_top = final_setup.rpt
ROUTE_HOLD_mcr_top = final_hold_ss.rpt final_hold_ff.rpt
route_reports = $(addprefix $(3) build/$(1)/,$(if $(ROUTE_$(2)_$(1)),$(ROUTE_$(2)_$(1)),$(ROUTE_$(2))))
ROUTE_CHECK = $(PYTHON) scripts/route_check.py
ROUTE_PENDING = signoff/pending

.PHONY: $(ROUTE_LEVELS:%=%-route-check) route-check-bad
$(ROUTE_LEVELS:%=%-route-check): %-route-check:
	mkdir -p $(CHECKS_DIR)
	$(ROUTE_CHECK) --level $* $(call route_reports,$*,DRC,--drc) $(call route_reports,$*,SETUP,--setup) \
	  $(call route_reports,$*,HOLD,--hold) --failing build/$*/final_failing.rpt --def build/$*/final.def \
	  --pending $(ROUTE_PENDING) > $(CHECKS_DIR)/route_$*.log 2>&1; status=$$?; cat $(CHECKS_DIR)/route_$*.log; exit $$status

# The route check must fail on crafted reports with one violation of each
# kind and a stale row, pass once each is listed, and fail on a missing, a
# garbled or an older report, and on a failing-endpoint list without one
# corner that the reports time. Against the project's own rows it must fail on
# a setup miss of -150 ps at a register that no row names, and against the
# crafted rows on a miss 0.8 ps past its row's figure and on a row whose
# figure is 2.8 ps worse than the miss.
ROUTE_BAD = $(CHECKS_DIR)/route_bad
ROUTE_CASE = tests/cases/bad/route
route_bad_run = $(ROUTE_CHECK) --level mcr_block --setup $(ROUTE_BAD)/$(1) --hold $(ROUTE_BAD)/hold_ss.rpt \
  --hold $(ROUTE_BAD)/hold_ff.rpt --failing $(ROUTE_BAD)/$(2) --def $(ROUTE_BAD)/$(3)
ROUTE_BAD_RUN = $(call route_bad_run,setup.rpt,failing.rpt,final.def)
define route_bad_case
	if $(if $(4),$(4),$(ROUTE_BAD_RUN)) $(1) > $(ROUTE_BAD)/$(2).log 2>&1; then \
	  cat $(ROUTE_BAD)/$(2).log; echo "route check passed the $(2) case"; exit 1; fi
	grep $(3) $(ROUTE_BAD)/$(2).log
endef

route-check-bad:
	rm -rf $(ROUTE_BAD) && mkdir -p $(ROUTE_BAD)
	cp $(ROUTE_CASE)/* $(ROUTE_BAD)/ && touch $(ROUTE_BAD)/*
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_stale,unlisted, \
	  -e "FAIL   route_drc .* not listed" -e "FAIL   setup/SS .* not listed" -e "FAIL   hold/FF .* not listed" \
	  -e "FAIL   unrouted   1 of 3 nets" -e "FAIL   hold/SS .* (stale row)")
	test $$(grep -c "^FAIL" $(ROUTE_BAD)/unlisted.log) -eq 5
	$(ROUTE_BAD_RUN) --drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_listed > $(ROUTE_BAD)/listed.log 2>&1 \
	  || (cat $(ROUTE_BAD)/listed.log; echo "route check failed with every item listed"; exit 1)
	test $$(grep -c "^LISTED" $(ROUTE_BAD)/listed.log) -eq 4
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc_clean.rpt --pending $(ROUTE_PENDING),elsewhere, \
	  "FAIL   setup/SS .* does not name.* -150.0 ps at u_egress.beat\[1\]",$(call route_bad_run,setup_far.rpt,failing_far.rpt,final_wired.def))
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_listed,larger, \
	  "FAIL   setup/SS   -4.0 ps at .* past the figure",$(call route_bad_run,setup_larger.rpt,failing_larger.rpt,final.def))
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_figure,figure,"stale figure")
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_listed,short, \
	  "hold/FF is not listed",$(call route_bad_run,setup.rpt,failing_short.rpt,final.def))
	$(call route_bad_case,--drc $(ROUTE_BAD)/no_such.rpt --pending $(ROUTE_BAD)/pending_listed,missing,"no_such.rpt: missing")
	$(call route_bad_case,--drc $(ROUTE_BAD)/garbled_drc.rpt --pending $(ROUTE_BAD)/pending_listed,garbled,"line not understood")
	touch -d '+1 minute' $(ROUTE_BAD)/route_drc.rpt
	$(call route_bad_case,--drc $(ROUTE_BAD)/route_drc.rpt --pending $(ROUTE_BAD)/pending_listed,older,"older than the router")

# clock spread at port and station registers
# The router writes the flat arrivals (tools/spread.mk). The stations hold
# whole buses: u_db_station db_valid, db_beat, db_data, db_enable and
# db_subset (1 + 2 + 576 + 4 + 32), u_cr_station one credit a block, and
# each passing-bus stage 576 bits.
SPREAD_DIR = build/checks_spread
SPREAD_LEVELS = mcr_block mcr_ingress
SPREAD_CORNERS = slow fast
SPREAD_INSTANCES = u_ingress=mcr_ingress u_block0=mcr_block u_block1=mcr_block u_block2=mcr_block u_block3=mcr_block
SPREAD_STATIONS = u_db_station=615 u_cr_station=4 u_pb_stage1=576 u_pb_stage2=576
clock_spread_check = $(PYTHON) scripts/clock_spread.py \
  $(foreach level,$(SPREAD_LEVELS),--registers $(level)=$(1)/$(level).registers) \
  $(addprefix --instance ,$(SPREAD_INSTANCES)) $(addprefix --station ,$(2)) $(addprefix --arrivals ,$(3))

.PHONY: clock-spread-bad slvt-share slvt-share-bad

# The check must pass the crafted arrivals as they stand, and fail with a
# spread of 130 ps at FF, with an empty file and with one port register of
# u_block2 left out.
SPREAD_CASES = tests/cases/clock_spread
SPREAD_CASE_STATIONS = u_db_station=2 u_cr_station=1 u_pb_stage1=1 u_pb_stage2=1
spread_case = $(call clock_spread_check,$(SPREAD_CASES),$(SPREAD_CASE_STATIONS),$(SPREAD_CASES)/arrivals.slow.txt $(SPREAD_CASES)/arrivals.$(1).txt)
define spread_bad_case
	if $(call spread_case,fast_$(1)) > $(SPREAD_DIR)/bad/$(1).log 2>&1; then \
	  cat $(SPREAD_DIR)/bad/$(1).log; echo "clock spread passed the $(1) case"; exit 1; fi
	grep "$(2)" $(SPREAD_DIR)/bad/$(1).log
endef

clock-spread-bad:
	mkdir -p $(SPREAD_DIR)/bad
	$(call spread_case,fast) > $(SPREAD_DIR)/bad/good.log 2>&1 || (cat $(SPREAD_DIR)/bad/good.log; exit 1)
	$(call spread_bad_case,wide,clk spread 130.0 ps over 120 ps)
	$(call spread_bad_case,empty,has no corner and mode header)
	$(call spread_bad_case,short,1 of 3 port registers of u_block2 not timed)

# SLVT share of the routed unit
# The DEFs are no prerequisites, since their own rules would rebuild a level
# whose stages are newer.
SLVT_KIT_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef) \
  $(foreach m,$(sort $(MACROS_mcr_block) $(MACROS_mcr_ingress)),$(PLATFORM_DIR)/lef/$(m).lef)
slvt_share = $(PYTHON) scripts/slvt_share.py --top $(1) $(addprefix --partition ,$(2)) \
  $(addprefix --lef ,$(SLVT_KIT_LEFS) $(3))

slvt-share:
	mkdir -p $(CHECKS_DIR)
	$(call slvt_share,build/mcr_top/final.def,$(PARTITIONS:%=build/%/final.def),$(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)) \
	  --report $(CHECKS_DIR)/slvt_share.txt

# The share must fail on a crafted unit with three SLVT cells in ten at
# every level, and on a block DEF without cells.
SLVT_CASES = tests/cases/slvt
define slvt_bad_case
	if $(call slvt_share,$(SLVT_CASES)/mcr_top.def,$(SLVT_CASES)/$(1).def,$(SLVT_CASES)/mcr_block.lef) \
	  > $(SPREAD_DIR)/bad/slvt_$(1).log 2>&1; then \
	  cat $(SPREAD_DIR)/bad/slvt_$(1).log; echo "SLVT share passed $(1)"; exit 1; fi
	grep "$(2)" $(SPREAD_DIR)/bad/slvt_$(1).log
endef

slvt-share-bad:
	mkdir -p $(SPREAD_DIR)/bad
	$(call slvt_bad_case,mcr_block,SLVT FAIL: 30.0% of the unit's 50 cells)
	$(call slvt_bad_case,mcr_block.empty,no standard cells)

# The flat summary must fail on a functional SS session with a setup miss of
# -150 ps at a register that the row of that item does not name.
FLAT_ROWS_BAD = $(FLAT_DIR)/rows_bad
.PHONY: flat-rows-bad
flat-rows-bad:
	$(PYTHON) tests/cases/flat_miss.py $(FLAT_DIR)/func.SS $(FLAT_ROWS_BAD)/func.SS \
	  --endpoint 'u_block3/u_egress.beat[1]$$_DFF_P_/D' --slack -150
	if $(PYTHON) scripts/flat_summary.py --pending tests/cases/flat_pending --out $(FLAT_ROWS_BAD)/summary.txt \
	    $(FLAT_ROWS_BAD)/func.SS > $(FLAT_ROWS_BAD)/run.log 2>&1; then \
	  cat $(FLAT_ROWS_BAD)/run.log; echo "flat summary passed a miss that its row does not name"; exit 1; fi
	grep "FAIL: .* does not name" $(FLAT_ROWS_BAD)/run.log
