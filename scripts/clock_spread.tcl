source scripts/flat_open.tcl

set spread_dir $::env(SPREAD_DIR)
set stations {u_db_station u_cr_station u_pb_stage1 u_pb_stage2}

# every register clock pin of the flat design, by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc arrival_line {group instance register pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return "unclocked $instance $register"
  }
  set arrival [get_property $pin arrival_max_rise]
  format "register %s %s %s %s %.1f" $group $instance $register [get_name [lindex $clocks 0]] $arrival
}

set out [open $::env(ARRIVALS) w]
puts $out "corner $corner"
puts $out "mode $mode"
set lines 0

# port registers of every partition instance
dict for {level names} $instances {
  set registers {}
  set list_file [open $spread_dir/$level.registers]
  foreach line [split [read $list_file] "\n"] {
    if {[lindex $line 0] in {input output}} {
      lappend registers [lindex $line 2]
    }
  }
  close $list_file
  set registers [lsort -unique $registers]
  foreach name $names {
    foreach register $registers {
      set full $name/$register
      if {[dict exists $clock_pins $full]} {
        puts $out [arrival_line port $name $register [dict get $clock_pins $full]]
      } else {
        puts $out "missing $name $register"
      }
      incr lines
    }
  }
}

# stations and bridge registers of the top
dict for {full pin} $clock_pins {
  if {[string first / $full] >= 0} {
    continue
  }
  set instance [lindex [split $full .] 0]
  if {$instance in $stations} {
    set group station
  } elseif {$instance eq "u_axi_bridge"} {
    set group bridge
  } else {
    continue
  }
  puts $out [arrival_line $group $instance [string range $full [string length $instance.] end] $pin]
  incr lines
}

puts $out "end $lines"
close $out
