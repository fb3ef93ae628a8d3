set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/$level.tcl

# kit views
# Timing is read at SS with the LVT and SLVT cells that synthesis used.
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# clock trunks run.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# scan twin of a plain flop, or an empty string
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x[123]_ASAP7_75t_S?L)$} $master_name {SDFH\1} twin]} {
    return $twin
  }
  return ""
}

proc save_stage {} {
  write_db $::env(OUTPUT_DB)
}
