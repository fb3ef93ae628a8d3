set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/$level.tcl

# corners
# Setup is closed at slow and hold at slow and fast. A timing view session
# loads the one corner that it writes (CORNERS).
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_tag [dict create slow SS fast FF typical TT]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT SLVT} {
    foreach lib [list \
        AO_${vt}_${tag}_nldm_211120.lib.gz \
        INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz \
        SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# router settings and steps
source $::env(PARTITION_HOOK)

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}

# timing summary
proc report_stage {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  foreach corner $::corners {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
  }
}
