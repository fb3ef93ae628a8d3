set level mcr_top
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/mcr_top.tcl

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
}

# timing views
# Stages up to global route time at SS alone and without the partitions'
# views. From the clock tree on, the stage sets timing_corners to {ss ff},
# so that hold is repaired where it is tightest, and partition_timing to 1.
# Placed with the views, the repair buffered every net into the partitions
# on placement estimates and crowded the spine until global routing failed.
if {![info exists timing_corners]} {
  set timing_corners {ss}
}
if {![info exists partition_timing]} {
  set partition_timing 0
}
set corner_tag [dict create ss SS ff FF]
set corner_role [dict create ss slow ff fast]
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get $corner_tag $corner]
  set corner_args [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # partition views, once the partition flow has written them
  if {$partition_timing && [info exists ::env(PARTITION_VIEWS)]} {
    foreach view $::env(PARTITION_VIEWS) {
      set lib $view.[dict get $corner_role $corner].lib
      if {[file exists $lib]} {
        read_liberty {*}$corner_args $lib
      }
    }
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}

# mean clock arrival at the bridge's registers of one clock
proc bridge_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical u_axi_bridge.*] -filter "is_register_clock == true"] {
    if {[get_name [get_property $pin clocks]] eq $clock} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}
