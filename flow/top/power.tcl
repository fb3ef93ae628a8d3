source flow/top/open.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails on M1 and M2 feed the top's cells in the spine, channels and port
# strips. M7 straps run over everything, and M8 and M9 carry the unit's supply
# to the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M7 M8 M9} settings [list $m7_strap $m8_strap $m9_strap] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays between M8 and M9 break the kit's wire rules, so
# their cuts are spread to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# The M7 straps land on each partition's M6 supply pins. The cuts are spread
# to 0.078 um, since the default V6 arrays break the spacing rule.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

save_stage
