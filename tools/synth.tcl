set top $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# libraries at ss, lvt first
# The first Vt read gives the flops and clock gates, and SLVT is only taken where
# a path needs it. Macros come last, since the first library sets the units.
foreach vt {LVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# cells kept out
# DFFHQx4 and the asynchronous flop have no scan twin, and the scan flops are put
# in by the layout flow. The fractional drives follow the kit's own list.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# Registers stay one for one with the RTL and store their own value, so that the
# sign-off structure check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# partitions stay instances in the top's netlist
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize

report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
