source [file dirname [info script]]/setup.tcl

open_stage $build/4_place.odb
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# One corner per session, so that no view takes another corner's delays. The
# clocks are still ideal, so the view carries no insertion delay yet.
set views $::env(TRIO_VIEWS)
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dsirx_trio_$corner -cell_name dsirx_trio $views/dsirx_trio_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsirx_trio.lef
}
