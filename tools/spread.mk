# clock arrivals of the flat unit
# The port registers of each partition are found in its own routed netlist,
# then one router session a corner times the flat unit. The routed files are
# no prerequisites, since their own rules would rebuild a level whose stages
# are newer.
SPREAD_BUILD ?= build
SPREAD_RUN = $(SPREAD_DIR)/run

.PHONY: clock-spread

clock-spread:
	rm -rf $(SPREAD_RUN)
	mkdir -p $(SPREAD_RUN) $(CHECKS_DIR)
	for level in $(SPREAD_LEVELS); do \
	  LEVEL=$$level NETLIST=$(SPREAD_BUILD)/$$level/final.v SDC=constraints/$$level.func.sdc \
	  REGISTER_LIST=$(SPREAD_RUN)/$$level.registers \
	  $(ROUTER_RUN) -log $(SPREAD_RUN)/$$level.log scripts/port_registers.tcl > /dev/null 2>&1 \
	  || { tail -3 $(SPREAD_RUN)/$$level.log; exit 1; }; \
	done
	for corner in $(SPREAD_CORNERS); do \
	  BUILD_DIR=$(SPREAD_BUILD) CORNER=$$corner MODE=func SPREAD_DIR=$(SPREAD_RUN) \
	  ARRIVALS=$(SPREAD_RUN)/arrivals.$$corner.txt \
	  $(ROUTER_RUN) -log $(SPREAD_RUN)/$$corner.log scripts/clock_spread.tcl > /dev/null 2>&1 \
	  || { tail -3 $(SPREAD_RUN)/$$corner.log; exit 1; }; \
	done
	$(call clock_spread_check,$(SPREAD_RUN),$(SPREAD_STATIONS),$(SPREAD_CORNERS:%=$(SPREAD_RUN)/arrivals.%.txt)) \
	  --report $(CHECKS_DIR)/clock_spread.txt
