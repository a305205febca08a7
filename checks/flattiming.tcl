source [file dirname [info script]]/timing_setup.tcl

# DESIGN
# The top's netlist linked with the partition's netlist in each of its four
# places, and the top's SDC for the mode.
read_libraries dsirx_top
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dsirx_top
set trios {0 1 2 3}

# CLOCKS AND PARASITICS
# With the trees built, the SDC is read after the parasitics and with the
# trees marked as built, as in the flow and in sign-off, so that every port
# budget counts from its clock's mean arrival at the registers.
set clock_nets {core_clk rclk0 rclk1 rclk2 rclk3}
foreach trio $trios {
  lappend clock_nets u_trio$trio/core_clk u_trio$trio/rclk
}
set propagated [expr {[llength [clock_trees $clock_nets]] == [llength $clock_nets]}]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  puts "PARASITICS top $::env(TOP_SPEF)"
}
if {$::env(PARTITION_SPEF) ne ""} {
  foreach trio $trios {
    read_spef -path u_trio$trio $::env(PARTITION_SPEF)
  }
  puts "PARASITICS partition $::env(PARTITION_SPEF)"
}
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "CLOCKS propagated"
} else {
  puts "CLOCKS ideal"
}

# PARTITION CROSSINGS
# The top's SDC sees the partitions as blocks, so the crossing bounds of the
# partition's own SDC are placed here on each copy: every synchroniser first
# stage, and the EB storage read on core_clk, at 700 ps from launch without
# clock latency and with no hold check.
set storage {}
foreach register [all_registers -cells] {
  if {[regexp {^u_trio[0-3]/u_eb_array/} [get_full_name $register]]} {
    lappend storage $register
  }
}
foreach trio $trios {
  set first [get_cells u_trio$trio/*stage1* -filter "ref_name !~ DFFASR*"]
  set data [get_pins -of_objects $first -filter "lib_pin_name == D"]
  set_max_delay 700 -ignore_clock_latency -to $data
  set_false_path -hold -to $data
  puts "CROSSINGS u_trio$trio [llength $data]"
}
set_max_delay 700 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]
puts "STORAGE [llength $storage]"

# SLACK
set reports $::env(REPORTS)
set tag $::env(SIGNOFF_MODE)_$::env(CORNER)
puts [format "SLACK setup %.1f %.1f" [worst_slack -max] [total_negative_slack -max]]
puts [format "SLACK hold %.1f %.1f" [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $reports/flat_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $reports/flat_${tag}_hold.rpt

# FRONT-END HOLD
set front_end [get_ports {fe*_state[*] fe*_active}]
set paths [find_timing_paths -from $front_end -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths]} {
  set worst [lindex $paths 0]
  puts [format "FE_HOLD %.1f %d %s" [expr {[$worst slack] * 1e12}] [llength $paths] \
    [get_full_name [$worst pin]]]
  report_checks -from $front_end -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $reports/flat_${tag}_front_end_hold.rpt
}

# READ-ENABLE LOOP
# From the register behind each partition's eb_avail, across the top's AND,
# into the read side of every partition through its eb_rd_en pin. The launch
# clock is the late arrival at the launch register, the capture clock the
# early one at the capture register, both zero with ideal clocks.
set loop_report [open $reports/flat_${tag}_read_enable_loop.rpt w]
close $loop_report
foreach launch_trio $trios {
  set launch [get_fanin -to [get_pins u_trio$launch_trio/eb_avail] -startpoints_only -only_cells -flat]
  if {[llength $launch] != 1} {
    error "u_trio$launch_trio/eb_avail comes from [llength $launch] registers"
  }
  set launch_clock 0.0
  if {$propagated} {
    set launch_clock [get_property [get_pins -of_objects $launch -filter "is_clock"] arrival_max_rise]
  }
  foreach capture_trio $trios {
    set through [get_pins u_trio$capture_trio/eb_rd_en]
    set ends [find_timing_paths -from $launch -through $through -path_delay max]
    if {![llength $ends]} {
      error "no path from [get_full_name $launch] through u_trio$capture_trio/eb_rd_en"
    }
    set end [lindex $ends 0]
    puts [format "LOOP %d %d %.1f %.1f %.1f %.1f %s %s" $launch_trio $capture_trio [expr {[$end slack] * 1e12}] \
      [expr {[$end data_arrival_time] * 1e12}] $launch_clock \
      [expr {[$end target_clk_delay] * 1e12}] [get_full_name $launch] [get_full_name [$end pin]]]
    report_checks -from $launch -through $through -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $reports/flat_${tag}_read_enable_loop.rpt
  }
}
