source [file dirname [info script]]/setup.tcl

open_stage $build/3_pdn.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# PORT BUFFERS
buffer_ports -inputs -outputs

# PLACEMENT
# Timing-driven placement reweights the nets of the worst paths, and the
# routability pass inflates cells where the M2 and M3 estimate runs short.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
check_constraints
report_design_area
save_stage 4_global_place
