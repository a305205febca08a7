source [file dirname [info script]]/setup.tcl

open_stage $build/4_place.odb
source $platform/setRC.tcl
set_clock_wires
# Once the flops are scan flops, repair may size them (SDFHx1 to x4) but
# never bring back a plain or falling-edge flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}

# CLOCK TREES
# rclk enters at the centre of the south edge beside the capture flops and
# core_clk at the centre of the north edge over the read side. Both trees use
# large buffers on M4 and M5 only, with the flops' flavour. The EB entries sit
# behind clock gates, and the levels are balanced across them, which took the
# rclk skew from 77 to 54 ps and halved the scan hold misses. Every gated
# branch spans the partition's width, because the EB is placed bit by bit, and
# with doubled spacing on all 52 the hold repair after global routing stalled
# in rerouting, so the trees take the default rule.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-M5

# CLOCK GATES
# Each clock gate moves to the centre of the registers it gates, so that its
# branch starts in the middle of their spread.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The wrapper's ICGx1 drives its branch's first buffer with an 88 ps slew,
# and its delay then varies with that load, which spread the gated branches
# over 35 ps. ICGx3 in the flops' flavour, on the same footprint, took the
# whole rclk spread at this stage from 50 to 29 ps.
set icg_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $icg_master
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clocks 5_tree

# POST-TREE REPAIR
# The port budgets now follow the tree: the SDC is read again with the tree
# built, so that every port delay counts from the registers' mean arrival.
# Setup and hold are repaired at SS and FF together. The front-end inputs
# get their hold delay at SS, where the rclk insertion is largest.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_pre_repair
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -repair_tns 100 -skip_last_gasp
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose -report_file_name $build/reports/placement_cts.rpt

global_connect
source [file dirname [info script]]/check_supplies.tcl
estimate_parasitics -placement
report_clocks 5_cts
report_stage 5_cts
report_design_area
save_stage 5_cts
