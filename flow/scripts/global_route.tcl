source [file dirname [info script]]/setup.tcl

# The top starts from its tree balanced on a first global route (clock
# balance stage), the partition from its tree.
open_built_stage $build/[expr {$level eq "dsirx_top" ? "5_balance" : "5_cts"}].odb -placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}

route_globally $build/reports/congestion.rpt
report_stage 5_grt_pre_repair

# REPAIR ON ROUTED WIRES
# Repairs move cells, so each is followed by an incremental route. Slew and
# load keep a margin in hand, because the extracted wires after detailed
# routing come out slower than the global routes' estimate.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose -report_file_name $build/reports/placement_grt.rpt

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this finds nothing there,
# but it keeps the step for the hardened inputs' protection at the top.
repair_antennas -iterations 3
check_antennas -report_file $build/reports/antennas_grt.rpt

global_connect
estimate_parasitics -global_routing
write_guides $build/5_grt.guide
report_clocks 5_grt
report_stage 5_grt
report_design_area
save_stage 5_grt
