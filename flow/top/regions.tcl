# partitions and channels by query
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcr_block"} {
    lappend blocks [list [$inst getName] $inst]
  }
}
set blocks [lmap entry [lsort -dictionary -index 0 $blocks] { lindex $entry 1 }]
set channels {}
foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
  lappend channels [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]]]
}
set spine_south [microns [[[lindex $blocks 0] getBBox] yMax]]
set channel_south [microns [[[lindex $blocks 0] getBBox] yMin]]
set die_north [microns [[$block getDieArea] yMax]]

# regions
# The stations and the reset stage stand in the spine above the channel
# between blocks 0 and 1, the bridge above the channel that bridge_channel
# names, and each passing-bus stage fills its channel. The groups are filled here because the scan swap makes every flop
# anew. They are fences, since the placer spreads a guided group over the
# partitions, and the inverters behind the members' QN outputs join them.
proc region {name box prefixes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$::block getInsts] {
    foreach prefix $prefixes {
      if {[string first "$prefix." [$inst getName]] == 0} {
        lappend members $inst
        break
      }
    }
  }
  set followers 0
  foreach inst $members {
    $group addInst $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match INV* [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
        $group addInst $load
        incr followers
      }
    }
  }
  puts [format "region %s: %.1f %.1f %.1f %.1f, %d cells and %d inverters" $name $x0 $y0 $x1 $y1 [llength $members] $followers]
}

lassign [lindex $channels 0] channel_west channel_east
set station_centre [expr {($channel_west + $channel_east) / 2}]
set station_west [expr {$station_centre - $station_width / 2}]
set station_east [expr {$station_centre + $station_width / 2}]
lassign [lindex $channels $bridge_channel] bridge_channel_west bridge_channel_east
set bridge_west [expr {($bridge_channel_west + $bridge_channel_east - $bridge_width) / 2}]
set bridge_east [expr {$bridge_west + $bridge_width}]
region stations [list $station_west $spine_south $station_east $die_north] $station_instances
region bridge [list $bridge_west $spine_south $bridge_east $die_north] $bridge_instances
foreach stage {u_pb_stage1 u_pb_stage2} channel [list [lindex $channels 0] [lindex $channels 2]] {
  lassign $channel west_edge east_edge
  region $stage [list $west_edge $channel_south $east_edge $spine_south] $stage
}
