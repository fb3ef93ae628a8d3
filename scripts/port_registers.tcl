source flow/open.tcl

# Clock, scan and feedthrough ports have no port register. Scan ports time
# only in shift mode, and the passing bus crosses each partition as wire.
set unregistered {clk scan_en scan_in* scan_out* pbf_in* pbf_out*}

proc judged_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::unregistered {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend ports $port
    }
  }
  return $ports
}

proc is_register_pin {pin} {
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $cell_pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

set out [open $::env(REGISTER_LIST) w]
puts $out "level $level"
set registers 0

# input ports to the data pins they reach through logic
foreach port [judged_ports input] {
  set found 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_name $pin] eq "D" && [is_register_pin $pin]} {
      puts $out "input [get_full_name $port] [get_full_name [get_cells -of_objects $pin]]"
      incr found
    }
  }
  if {$found == 0} {
    puts $out "unregistered [get_full_name $port]"
  }
  incr registers $found
}

# output ports from the registers that drive them through logic
foreach port [judged_ports output] {
  set found 0
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      puts $out "output [get_full_name $port] [get_full_name [get_cells -of_objects $pin]]"
      incr found
    }
  }
  if {$found == 0} {
    puts $out "unregistered [get_full_name $port]"
  }
  incr registers $found
}

puts $out "end $registers"
close $out
