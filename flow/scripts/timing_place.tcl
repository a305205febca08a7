source [file dirname [info script]]/setup.tcl

open_stage $build/4_place.odb
source $platform/setRC.tcl

# The netlist and the estimated parasitics also serve flat timing across the
# levels.
write_verilog $build/4_place.v
estimate_parasitics -placement -spef_file $build/4_place.spef

# PLACED TIMING
# Ideal clocks before the tree, with the SDC's uncertainty and the 5% derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set reports $build/reports
set summary [open $reports/timing_place.rpt w]
puts $summary [format "%-12s %10s %10s %10s %8s" group period_ps wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set clock [get_clocks -quiet $group]
  set period [expr {[llength $clock] ? [get_property $clock period] : 0}]
  set paths [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [expr {[[lindex $paths 0] slack] * 1e12}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-12s %10.0f %10.1f %10.1f %8d" [string map {" " _} $group] $period $worst $total $failing]
  report_checks -path_group [list $group] -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/timing_place_[string map {" " _} $group].rpt
}
close $summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_place_hold.rpt

# CROSSING BUSES
# Launch-to-first-stage delay of every synchronised bus, bits grouped by their
# synchroniser's name with the index taken out, and the spread between bits.
set buses {}
foreach inst [flops] {
  if {[crossing_source $inst] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/D"]
  set path [lindex [find_timing_paths -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]} bus
  dict lappend buses $bus [expr {[$path data_arrival_time] * 1e12}]
}
set spread [open $reports/crossing_spread.rpt w]
puts $spread [format "%-60s %5s %10s %10s" bus bits max_ps spread_ps]
dict for {bus arrivals} $buses {
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $spread [format "%-60s %5d %10.1f %10.1f" $bus [llength $arrivals] $latest \
    [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]]
}
close $spread
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_place_electrical.rpt
report_design_area > $reports/area_place.rpt
puts [exec cat $reports/timing_place.rpt]
