source [file dirname [info script]]/setup.tcl

# TIMING VIEW
# From the routed database and its extracted parasitics, with the tree built,
# one corner per session, so that no view takes another corner's delays. The
# clock ports have no driving cell here, because write_timing_model would add
# its delay to every arc.
read_db $build/6_final.odb
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_constraints
set_propagated_clock [all_clocks]
set views $::env(TRIO_VIEWS)
file mkdir $views
write_timing_model -library_name dsirx_trio_$corner -cell_name dsirx_trio $views/dsirx_trio_$corner.lib

# INSERTION DELAY
# The mean arrival at the registers, from each clock pin, for the top's tree
# to balance against.
set latency [open $views/dsirx_trio_$corner.latency w]
foreach clock {core_clk rclk} {
  puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $latency

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsirx_trio.lef
}
