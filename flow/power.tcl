source flow/open.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top's M7 straps cross and land on. A level may move
# them with pin_strap_offset, so that the last pair lies close to the core's
# north edge, and may set a closer M5 pitch, where its logic draws more
# current than the rails carry over half of 5.4 um.
if {![info exists core_strap_pitch]} {
  set core_strap_pitch 5.4
}
if {![info exists pin_strap_offset]} {
  set pin_strap_offset 0.513
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $pin_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The SRAMs' supply pins are M4 bars, which the M5 straps above them reach.
# Where a level sets macro_strap_pitch, each macro gets M5 pairs of its own
# at that pitch, since one or two core straps across a register file leave
# its current (about 17 mA at the workload) to a few vias. The first pair
# stands clear of a neighbour's halo, which would remove it.
# A level may also set the pairs' width, the first strap's offset from the
# macro edge and the grid halo (left, bottom, right, top). With the full row
# halo above and below a macro, the core straps stop short of the last rail
# beside it, which then has no via up.
if {![info exists macro_grid_halo]} {
  set macro_grid_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
}
# A level may give the pairs to some masters only (macro_strap_masters). The
# other macros then keep the core straps that cross them, which leaves their
# M5 tracks to the signal routes over them.
set strapped_grid macros
if {[info exists macro_strap_pitch] && [info exists macro_strap_masters]} {
  set strapped_grid strapped_macros
  define_pdn_grid -name $strapped_grid -voltage_domains CORE -macro -cells $macro_strap_masters \
    -halo $macro_grid_halo
}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
if {[info exists macro_strap_pitch]} {
  if {![info exists macro_strap_width]} {
    set macro_strap_width 0.12
  }
  if {![info exists macro_strap_offset]} {
    set macro_strap_offset [expr {$macro_halo + 0.3}]
  }
  add_pdn_stripe -grid $strapped_grid -layer M5 -width $macro_strap_width -spacing 0.072 \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
  add_pdn_connect -grid $strapped_grid -layers {M5 M6}
}
foreach grid [lsort -unique [list $strapped_grid macros]] {
  add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen

# channel ends
# A row that a macro halo cuts short reaches the grid only where a core M5
# strap crosses it. In a pin channel that is one stack for the whole rail,
# up to 4.7 um from the clock leaf buffers at the rail's ends. Where a level
# sets channel_strap_reach, each row end at a macro gets an M5 pair of its own
# unless a core pair lies within that reach, and a second pass of pdngen joins
# the new pairs to the rails and the M6 straps. The rows that reach the north
# edge hold the first registers of the inputs there, so a level may give their
# pairs a narrower width. Such a pair starts 0.2 um above its rows, clear of a
# wider pair below it at the same end.
# The second pass takes a via of the first by its name, M4 enclosure and all.
# Where the macro pairs already made a VIA45 with the same number of cuts, a
# level sets a channel_strap_width that needs another (0.12 um takes the core
# straps' via). Else the rail stacks get the 96 nm tall M4 of a via onto a
# macro bar, which breaks M4.W.3.
if {[info exists channel_strap_reach] || [info exists open_core_strap_pitch]} {
  if {![info exists channel_strap_width]} {
    set channel_strap_width 0.312
  }
  set m5 [[ord::get_db_tech] findLayer M5]
  set core [$block getCoreArea]
  set strap_gap [expr {round(0.072 * $dbu)}]
  if {[info exists channel_strap_reach]} {
    set reach [expr {round($channel_strap_reach * $dbu)}]
  }
  set two_rows [expr {round(0.54 * $dbu)}]

  # centres of the core M5 pairs, ground strap to the west
  set ground_straps {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        lappend ground_straps [list [$box xMin] [$box yMin] [$box yMax]]
      }
    }
  }
  set pairs {}
  set straps {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        # a pair spans only where both of its straps run
        foreach ground $ground_straps {
          lassign $ground ground_x ground_bottom ground_top
          set pair_bottom [expr {max([$box yMin], $ground_bottom)}]
          set pair_top [expr {min([$box yMax], $ground_top)}]
          if {[$box xMin] - $ground_x == round(0.192 * $dbu) && $pair_bottom < $pair_top} {
            lappend pairs [list [expr {($ground_x + [$box xMax]) / 2}] $pair_bottom $pair_top]
          }
        }
      }
    }
  }

  # row spans cut by a macro, split where their rows stop
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
      dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  set pieces {}
  dict for {span rows} $spans {
    set rows [lsort -integer -index 0 $rows]
    lassign [lindex $rows 0] low high
    foreach row [lrange $rows 1 end] {
      if {[lindex $row 0] > $high} {
        lappend pieces [list {*}$span $low $high]
        set low [lindex $row 0]
      }
      set high [lindex $row 1]
    }
    lappend pieces [list {*}$span $low $high]
  }

  set ground [lindex [[$block findNet VSS] getSWires] 0]
  set power [lindex [[$block findNet VDD] getSWires] 0]
  set added 0
  if {![info exists channel_strap_reach]} {
    set pieces {}
  }

  # A row end in the south half may get its own pair whatever core pair lies
  # near, where a level sets channel_strap_south_reach below the reach. A core
  # pair 0.75 um from the clock leaf buffers at a channel's top rows left them
  # its stack and a 2.7 um run of 0.12 um M5 to the nearest M6 strap.
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach piece $pieces {
    lassign $piece left right low high
    set piece_reach $reach
    if {$high < $core_middle && [info exists channel_strap_south_reach]} {
      set piece_reach [expr {round($channel_strap_south_reach * $dbu)}]
    }
    set bottom [expr {max($low - round(0.1 * $dbu), [$core yMin])}]
    set top [expr {min($high + round(0.1 * $dbu), [$core yMax])}]
    set width $channel_strap_width
    if {$high >= [$core yMax] && [info exists channel_strap_north_width]} {
      set width $channel_strap_north_width
      if {$width != $channel_strap_width} {
        set bottom [expr {$low + round(0.2 * $dbu)}]
      }
    }
    set strap_width [expr {round($width * $dbu)}]
    set half_pair [expr {$strap_width + $strap_gap / 2}]
    set inset [expr {$half_pair + round(0.1 * $dbu)}]
    foreach end [list $left $right] inward {1 -1} {
      if {$end == [$core xMin] || $end == [$core xMax]} {
        continue
      }
      set served 0
      foreach pair $pairs {
        lassign $pair centre pair_bottom pair_top
        set depth [expr {$inward * ($centre - $end)}]
        if {$depth > 0 && $depth <= $piece_reach
            && $pair_bottom <= $low + $two_rows && $pair_top >= $high - $two_rows} {
          set served 1
        }
      }
      if {$served} {
        continue
      }
      # A core strap of one net can stand alone at a row end, where the
      # halo removed its partner. The new pair then steps inward past it.
      set centre [expr {$end + $inward * $inset}]
      for {set step 0} {$step < 4} {incr step} {
        set west [expr {$centre - $half_pair - $strap_gap}]
        set east [expr {$centre + $half_pair + $strap_gap}]
        set blocking {}
        foreach strap $straps {
          lassign $strap strap_west strap_east strap_bottom strap_top
          if {$strap_west < $east && $strap_east > $west && $strap_bottom < $top && $strap_top > $bottom} {
            lappend blocking $strap
          }
        }
        if {$blocking eq {}} {
          break
        }
        foreach strap $blocking {
          lassign $strap strap_west strap_east
          if {$inward > 0} {
            set centre [expr {max($centre, $strap_east + $strap_gap + $half_pair)}]
          } else {
            set centre [expr {min($centre, $strap_west - $strap_gap - $half_pair)}]
          }
        }
      }
      if {$blocking ne {}} {
        continue
      }
      lappend straps [list [expr {$centre - $half_pair}] [expr {$centre + $half_pair}] $bottom $top]
      odb::dbSBox_create $ground $m5 [expr {$centre - $half_pair}] $bottom [expr {$centre - $strap_gap / 2}] $top STRIPE
      odb::dbSBox_create $power $m5 [expr {$centre + $strap_gap / 2}] $bottom [expr {$centre + $half_pair}] $top STRIPE
      incr added
    }
  }
  puts "channel end pairs: $added"

  # open core
  # Where a level sets open_core_strap_pitch, the rows between the macro rows
  # get M5 pairs at that pitch between the core pairs, which shortens the rail
  # run to a stack. The two rows at each end are left to the channel pairs.
  if {[info exists open_core_strap_pitch]} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set halo [expr {round($macro_halo * $dbu)}]
    set band_low [$core yMin]
    set band_high [$core yMax]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMax] < $middle} {
        set band_low [expr {max($band_low, [$box yMax] + $halo)}]
      }
      if {[$box yMin] > $middle} {
        set band_high [expr {min($band_high, [$box yMin] - $halo)}]
      }
    }
    set band_low [expr {$band_low + $two_rows}]
    set band_high [expr {$band_high - $two_rows}]
    set step [expr {round($open_core_strap_pitch * $dbu)}]
    set core_pitch [expr {round($core_strap_pitch * $dbu)}]
    set half_pair [expr {round(0.12 * $dbu) + $strap_gap / 2}]
    set middles 0
    foreach pair [lsort -unique $pairs] {
      lassign $pair centre pair_bottom pair_top
      if {$pair_bottom > $band_low || $pair_top < $band_high} {
        continue
      }
      for {set shift $step} {$shift < $core_pitch - $step / 2} {incr shift $step} {
        set middle_x [expr {$centre + $shift}]
        if {$middle_x + $half_pair > [$core xMax]} {
          continue
        }
        odb::dbSBox_create $ground $m5 [expr {$middle_x - $half_pair}] $band_low [expr {$middle_x - $strap_gap / 2}] $band_high STRIPE
        odb::dbSBox_create $power $m5 [expr {$middle_x + $strap_gap / 2}] $band_low [expr {$middle_x + $half_pair}] $band_high STRIPE
        incr middles
      }
    }
    puts "open core pairs: $middles"
  }

  pdngen -reset
  define_pdn_grid -name channels -existing
  add_pdn_connect -grid channels -layers {M2 M5}
  add_pdn_connect -grid channels -layers {M5 M6}
  pdngen
}

save_stage
