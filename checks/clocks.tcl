source [file dirname [info script]]/timing_setup.tcl

# DESIGN
# The partition alone, or the top linked with the partition's netlist in each
# of its four places.
set level $::env(LEVEL)
read_libraries $level
if {$level eq "dsirx_top"} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

if {$level eq "dsirx_top"} {
  set ports {core_clk rclk0 rclk1 rclk2 rclk3}
} else {
  set ports {core_clk rclk}
}
set trees [clock_trees $ports]
if {[llength $trees] != [llength $ports]} {
  puts "NO_TREE"
  exit 0
}
set_propagated_clock [all_clocks]

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "PARASITICS $::env(SPEF)"
} else {
  puts "PARASITICS none"
}
if {$level eq "dsirx_top"} {
  foreach trio {0 1 2 3} {
    if {$::env(PARTITION_SPEF) ne ""} {
      read_spef -path u_trio$trio $::env(PARTITION_SPEF)
      puts "PARASITICS $::env(PARTITION_SPEF) u_trio$trio"
    }
  }
}

# ARRIVALS
# Late arrivals of the rising edge at every register and SRAM clock pin, and at
# each clock port. A full search runs first because a property query on a port
# before it crashes the timer.
find_timing_paths -path_delay max
foreach port $ports {
  puts [format "PORT %s %.1f" $port [get_property [sta::find_pin $port] arrival_max_rise]]
}
foreach clock [all_clocks] {
  set sinks [all_registers -clock_pins -clock $clock]
  foreach pin [get_pins -quiet -hierarchical */clk -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64" &&
        [get_name $clock] in [lmap entry [get_property $pin clocks] {get_name $entry}]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    puts [format "SINK %s %s %.1f" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
