source [file dirname [info script]]/timing_setup.tcl

read_libraries dsirx_trio
read_db $::env(ODB)
read_sdc $::env(SDC)
set trees [clock_trees {rclk core_clk}]
if {[llength $trees] == 2} {
  set_propagated_clock [all_clocks]
  puts "CLOCKS propagated"
} else {
  puts "CLOCKS ideal"
}
load_parasitics $::env(SPEF)

# GRAY BITS
# A Gray bit is a register of the EB's write or read side whose output reaches
# the first stage of a dsirx_sync through buffers and inverters only.
set first_stages [get_cells -hierarchical -filter "ref_name !~ DFFASR*" */stage1*]
set bits {}
foreach stage $first_stages {
  set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
  set sources [get_fanin -to $data -startpoints_only -only_cells -flat]
  if {[llength $sources] != 1} {
    continue
  }
  set launch [lindex $sources 0]
  set name [get_full_name $launch]
  if {![regexp {^u_eb_(write|read)/} $name]} {
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\][^/]*$} $name -> bus index]} {
    puts "SINGLE $name [get_full_name $stage]"
    continue
  }
  lappend bits [list $bus $index $launch $stage $data]
}
puts "BITS [llength $bits]"

# ARRIVALS
# Arrivals are the late ones with the SDC's derates. With ideal clocks the
# launch edge stands at time zero.
proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set propagated [expr {[llength $trees] == 2}]
foreach bit $bits {
  lassign $bit bus index launch stage data
  set clock_pin [get_pins -of_objects $launch -filter "direction == input && is_clock"]
  set output [get_pins -of_objects $launch -filter "direction == output"]
  set latency [expr {$propagated ? [get_property $clock_pin arrival_max_rise] : 0.0}]
  set output_arrival [late_arrival $output]
  set arrival [late_arrival $data]
  puts [format "BIT %s %s %s %s %.1f %.1f %.1f %.1f %.1f" $bus $index [get_full_name $launch] [get_full_name $stage] \
    $latency [expr {$output_arrival - $latency}] [expr {$arrival - $output_arrival}] \
    [expr {$arrival - $latency}] $arrival]
}
