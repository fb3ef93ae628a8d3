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

# timing views at ss
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# partition views, once the partition flow has written them
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach lib $::env(PARTITION_LIBS) {
    if {[file exists $lib]} {
      read_liberty $lib
    }
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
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
