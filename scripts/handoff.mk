HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff-partition handoff-top handoff-manifest handoff-manifest-bad layout-picture layout-picture-bad

# views of each level, as FILE=SOURCE with FILE inside the folder
PARTITION_REPORTS = final_timing.rpt final_hold.slow.rpt final_hold.fast.rpt
handoff_partition_files = gds/$(1).gds=build/$(1)/final.gds lef/$(1).lef=build/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(1).$(corner).lib=build/$(1)/$(1).$(corner).lib) \
  netlist/$(1).v=build/$(1)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(1).$(corner).spef=build/$(1)/final.spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
  $(foreach report,$(PARTITION_REPORTS),reports/$(1)/$(report)=build/$(1)/$(report))

TOP_REPORTS = final_setup.rpt final_hold_ss.rpt final_hold_ff.rpt final_skew.rpt
HANDOFF_TOP_FILES = gds/mcr_top.gds=$(TOP_DIR)/final.gds netlist/mcr_top.v=$(TOP_DIR)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),spef/mcr_top.$(corner).spef=$(TOP_DIR)/final.spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc/mcr_top.$(mode).sdc=constraints/mcr_top.$(mode).sdc) \
  $(foreach report,$(TOP_REPORTS),reports/mcr_top/$(report)=$(TOP_DIR)/$(report)) \
  doc/budgets.rst=doc/budgets.rst doc/bus_plan.rst=doc/bus_plan.rst

# The flat timing summary must be newer than every level's routed netlist and
# parasitics. make handoff runs flat timing again where it is not, and the
# manifest script checks it and copies it.
HANDOFF_FLAT = reports/flat_timing_summary.txt=$(FLAT_DIR)/summary.txt
HANDOFF_FLAT_INPUTS = $(foreach level,$(LEVELS),build/$(level)/final.v build/$(level)/final.spef)
HANDOFF_FILES = $(foreach p,$(PARTITIONS),$(call handoff_partition_files,$(p))) $(HANDOFF_TOP_FILES)

handoff_file = $(HANDOFF_DIR)/$(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))

define handoff_copy
$(call handoff_file,$(1)): $(call handoff_source,$(1))
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The finishing stage writes the parasitics and final reports beside the
# views that the flow's rules name.
$(B)/final.spef $(addprefix $(B)/,$(PARTITION_REPORTS)): $(DB_finish)
$(TOP_DIR)/final.spef $(addprefix $(TOP_DIR)/,$(TOP_REPORTS)): $(TOP_DB_finish)

# one partition a call, with LEVEL set, so that its own rules apply
HANDOFF_PARTITION_FILES = $(call handoff_partition_files,$(LEVEL))
$(foreach item,$(HANDOFF_PARTITION_FILES),$(eval $(call handoff_copy,$(item))))
handoff-partition: $(foreach item,$(HANDOFF_PARTITION_FILES),$(call handoff_file,$(item)))

$(foreach item,$(HANDOFF_TOP_FILES),$(eval $(call handoff_copy,$(item))))
handoff-top: $(foreach item,$(HANDOFF_TOP_FILES),$(call handoff_file,$(item)))

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.txt \
	  --report $(HANDOFF_FLAT) $(addprefix --rests-on ,$(HANDOFF_FLAT_INPUTS)) $(HANDOFF_FILES)

.PHONY: handoff-flat
handoff-flat:
	summary=$(lastword $(subst =, ,$(HANDOFF_FLAT))); \
	for input in $(HANDOFF_FLAT_INPUTS); do \
	  test $$summary -nt $$input || { $(MAKE) --no-print-directory flat-timing; exit $$?; }; \
	done

# Without LEVEL on the command line, make handoff builds the unit's hand-off
# folder. With it, the Makefile's own rule builds that partition's views only,
# as the layout steps of CI and sign-off call it.
ifeq ($(origin LEVEL),file)
handoff:
	$(MAKE) --no-print-directory handoff-partition LEVEL=mcr_ingress
	$(MAKE) --no-print-directory handoff-partition LEVEL=mcr_block
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-flat
	$(MAKE) --no-print-directory handoff-manifest
endif

# README picture of the routed top
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(sort $(MACROS_mcr_block) $(MACROS_mcr_ingress))))

LAYOUT_PICTURE = $(PYTHON_EXE) scripts/layout_picture.py \
  $(foreach p,$(PARTITIONS),--partition $(p)=build/$(p)/final.def) $(addprefix --lef ,$(PICTURE_LEFS)) --width 1000

layout-picture: $(TOP_DIR)/layout.png

$(TOP_DIR)/layout.png: $(TOP_DIR)/final.def $(PARTITIONS:%=build/%/final.def) scripts/layout_picture.py
	$(LAYOUT_PICTURE) --top $< --out $@

# Each script must fail on a bad input, in a scratch folder: the manifest on
# a folder without one of its views and on an SDC that creates no clock, the
# picture on a DEF that places no partition. The routed DEF is no
# prerequisite here, since its own rules would rebuild a newer level.
manifest_bad_case = if $(PYTHON) scripts/handoff_manifest.py --dir $$scratch \
	  --out $$scratch/manifest.txt $(1) > $$scratch/run.log; then cat $$scratch/run.log; echo "handoff manifest passed $(2)"; exit 1; fi; \
	grep "$(3)" $$scratch/run.log && test ! -e $$scratch/manifest.txt || exit 1

handoff-manifest-bad:
	scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	mkdir -p $$scratch/sdc && cp constraints/mcr_top.func.sdc $$scratch/sdc/ || exit 1; \
	$(call manifest_bad_case,sdc/mcr_top.func.sdc=constraints/mcr_top.func.sdc \
	  sdc/mcr_top.shift.sdc=constraints/mcr_top.shift.sdc,a folder without a view,sdc/mcr_top.shift.sdc is missing); \
	sources=$$(mktemp -d); trap 'rm -rf "$$scratch" "$$sources"' EXIT; \
	echo "flat timing" > $$sources/summary.txt && touch -d '+1 minute' $$sources/final.v || exit 1; \
	$(call manifest_bad_case,sdc/mcr_top.func.sdc=constraints/mcr_top.func.sdc \
	  --report reports/flat_timing_summary.txt=$$sources/summary.txt --rests-on $$sources/final.v, \
	  a report older than its layout,reports/flat_timing_summary.txt: stale); \
	cp doc/budgets.rst $$scratch/sdc/mcr_top.func.sdc || exit 1; \
	$(call manifest_bad_case,sdc/mcr_top.func.sdc=doc/budgets.rst,an SDC without a clock,does not contain create_clock)

layout-picture-bad:
	scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	if $(LAYOUT_PICTURE) --top build/mcr_block/final.def --out $$scratch/layout.png > $$scratch/run.log; then \
	  cat $$scratch/run.log; echo "layout picture passed a DEF without the partitions"; exit 1; fi; \
	grep "places no instance of" $$scratch/run.log && test ! -e $$scratch/layout.png
