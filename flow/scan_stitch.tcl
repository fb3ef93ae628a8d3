source flow/open.tcl

# clock root of a flop, through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return [$net getName]
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops in a serpentine through bands of rows, north to south or south to north,
# turning in x at each band.
proc serpentine {flops direction} {
  set band_height [expr {int(2.16 * $::dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {$y / $band_height}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The netlist ties each scan_out low, through a buffer. Once the port leaves
# that net, the buffer and tie cell drive nothing and are removed.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# scan flops by clock
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict lappend roots [clock_root $inst] $inst
  }
}
if {[dict size $roots] != 1} {
  error "scan flops on [dict size $roots] clocks ([dict keys $roots]), expected one"
}

# chains by strip
# The flops are cut by x into strips of equal count, one a chain. A chain runs
# south through the west half of its strip and back north through the east
# half, so it starts under scan_in and ends under scan_out.
set by_x {}
foreach inst $flops {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 1]
  }
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] south] \
                    [serpentine [lrange $strip $half end] north]]

  # the ends go to the flops nearest the scan ports
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  foreach {port position} [list $scan_out end $scan_in 0] {
    set place [port_centre $port]
    set nearest [lindex $order 0]
    foreach inst $order {
      if {[distance [centre $inst] $place] < [distance [centre $nearest] $place]} {
        set nearest $inst
      }
    }
    set index [lsearch -exact $order $nearest]
    set order [lreplace $order $index $index]
    set order [linsert $order $position $nearest]
  }

  # scan_in to the head
  set in_term [$block findBTerm $scan_in]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    $in_term connect $in_net
  }
  set previous $in_net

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

  # tail to scan_out
  set out_term [$block findBTerm $scan_out]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  drop_dangling $old_net

  set head [centre [lindex $order 0]]
  set tail [centre [lindex $order end]]
  puts [format "chain %d: %d flops, head %.1f um from %s, tail %.1f um from %s" $chain [llength $order] \
    [microns [distance $head [port_centre $scan_in]]] $scan_in \
    [microns [distance $tail [port_centre $scan_out]]] $scan_out]
}
puts "stitched $stitched of $count scan flops"

save_stage
