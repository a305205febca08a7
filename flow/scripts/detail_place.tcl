source [file dirname [info script]]/setup.tcl

open_stage $build/4_scan_stitch.odb
source $platform/setRC.tcl
# Once the flops are scan flops, repair may size them (SDFHx1 to x4) but
# never bring back a plain or falling-edge flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement

# REPAIR
# On legal positions: the scan enable, the chain ends and the port nets get
# their buffers, and long wires are cut, because a partition pin has no slew
# limit of its own to call for a repeater. Then the worst paths are resized.
estimate_parasitics -placement
repair_design -max_wire_length 80
if {$::env(REPAIR_TIMING_PLACED)} {
  repair_timing -setup -skip_last_gasp
}
detailed_placement -incremental
set_placement_padding -global -left 0 -right 0
optimize_mirroring
detailed_placement -incremental

# check_placement stops the stage on any violation.
check_placement -verbose -report_file_name $build/reports/placement.rpt

global_connect
source [file dirname [info script]]/check_supplies.tcl
estimate_parasitics -placement
check_constraints
report_design_area
save_stage 4_place
