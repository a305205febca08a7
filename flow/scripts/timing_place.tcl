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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_place_electrical.rpt
report_design_area > $reports/area_place.rpt
puts [exec cat $reports/timing_place.rpt]
