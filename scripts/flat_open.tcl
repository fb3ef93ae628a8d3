set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_tag [dict get {slow SS fast FF} $corner]

# a parasitics file must belong to the level that it is read for
proc spef_design {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    error "flat timing: $path has no *DESIGN line"
  }
  return $design
}

# levels and the instances of each partition
set levels {mcr_top mcr_ingress mcr_block}
set instances [dict create mcr_ingress {u_ingress} mcr_block {u_block0 u_block1 u_block2 u_block3}]
set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach level $levels {
  set level_dir($level) $build_dir/$level
  foreach file {final.v final.spef} {
    if {![file exists $level_dir($level)/$file]} {
      error "flat timing: $level_dir($level)/$file is missing"
    }
  }
  set design [spef_design $level_dir($level)/final.spef]
  if {$design ne $level} {
    error "flat timing: $level_dir($level)/final.spef describes $design, not $level"
  }
}

# cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# one design from the routed netlists of every level
foreach level {mcr_ingress mcr_block mcr_top} {
  read_verilog $level_dir($level)/final.v
}
link_design -hier mcr_top

# parasitics of every level, the partitions' at each instance
read_spef $level_dir(mcr_top)/final.spef
dict for {level names} $instances {
  foreach name $names {
    read_spef -path $name $level_dir($level)/final.spef
  }
}

# Every loaded net must carry extracted parasitics. Extraction leaves out tie
# cells' nets and outputs that drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "flat timing: parasitics cover some nets only in part"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins $name]
  if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "flat timing: [llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}

# constraints of the mode, behind the built tree
set ::clock_tree_built 1
read_sdc constraints/mcr_top.$mode.sdc

# The kit has only a typical view of the partitions' macros, so their delays
# get the partitions' wider derate here too.
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
