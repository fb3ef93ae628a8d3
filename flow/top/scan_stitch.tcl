source flow/top/open.tcl

# clock port of a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# scan flops by clock
set chains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend chains [clock_port $inst] $inst
  }
}
foreach clock [dict keys $chains] {
  if {$clock ni $scan_clocks} {
    error "scan flops on an unexpected clock '$clock'"
  }
}

# nearest-neighbour order from a point
proc nearest_order {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance [distance [centre [lindex $flops 0]] $here]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set gap [distance [centre [lindex $flops $index]] $here]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set here [centre $inst]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# A channel is walked down its west half and back up its east half, so that
# the chain enters and leaves it from the spine and never crosses a partition.
proc channel_order {flops} {
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set up [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  set down [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $down { list [lindex [centre $inst] 1] $inst }]] { lindex $entry 1 }]
  set up [lmap entry [lsort -integer -index 0 [lmap inst $up { list [lindex [centre $inst] 1] $inst }]] { lindex $entry 1 }]
  concat $down $up
}

# chains
# Each chain starts at its scan_in pin, takes the passing-bus channels west to
# east, then the rest of its flops by nearest neighbour, and ends on the flop
# nearest its scan_out pin, so both port paths stay short in func.
set stitched 0
foreach clock $scan_clocks chain [lsearch -all $scan_clocks *] {
  set flops [dict get $chains $clock]
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set in_place [centre [$block findBTerm $scan_in]]
  set out_place [centre [$block findBTerm $scan_out]]

  set channels [dict create]
  set rest {}
  foreach inst $flops {
    set group [$inst getGroup]
    if {$group ne "NULL" && [string match u_pb_stage* [$group getName]]} {
      dict lappend channels [$group getName] $inst
    } else {
      lappend rest $inst
    }
  }
  set order {}
  foreach name [lsort -dictionary [dict keys $channels]] {
    set order [concat $order [channel_order [dict get $channels $name]]]
  }
  set tail [lindex [lsort -integer -index 0 [lmap inst $rest { list [distance [centre $inst] $out_place] $inst }]] 0 1]
  set rest [lsearch -all -inline -not -exact $rest $tail]
  set here [expr {[llength $order] ? [centre [lindex $order end]] : $in_place}]
  set order [concat $order [nearest_order $rest $here] [list $tail]]

  # scan_in to the head
  set in_term [$block findBTerm $scan_in]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in]
    $in_term connect $previous
  }

  # each flop from the one before
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    incr stitched
  }

  # tail to scan_out, or to its port buffer, in place of the tie that held it
  # in the netlist
  set out_term [$block findBTerm $scan_out]
  set sink $out_term
  foreach iterm [[$out_term getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts [format "chain %d on %s: %d flops, head %.1f um from %s, tail %.1f um from %s" $chain $clock [llength $order] \
    [microns [distance [centre [lindex $order 0]] $in_place]] $scan_in \
    [microns [distance [centre $tail] $out_place]] $scan_out]
}
puts "stitched $stitched scan flops"

save_stage
