source [file dirname [info script]]/setup.tcl

open_stage $build/3_pdn.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# PORT BUFFERS
buffer_ports -inputs -outputs

# FENCES
# gpl diverges on fences of a few dozen cells (GPL-0307), so the fence
# members are placed freely first and then moved into their fences. A second
# pass, from where the first ended, places the rest around them while they
# hold still, and the detailed placer legalises them within their fences.
set block [ord::get_db_block]
set fences {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    dict set fences [$group getName] [list $group [$group getRegion] [$group getInsts]]
  }
}
dict for {name fence} $fences {
  odb::dbGroup_destroy [lindex $fence 0]
}

# PLACEMENT
# Timing-driven placement reweights the nets of the worst paths, and the
# routability pass inflates cells where the M2 and M3 estimate runs short.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# The members' spread from the first pass is scaled into the fence, so that
# they keep their order and arrive without piling up.
dict for {name fence} $fences {
  lassign $fence group region members
  set box [lindex [lsort -integer -decreasing -index 0 [lmap box [$region getBoundaries] {
    list [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}] $box
  }]] 0 1]
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  foreach inst $members x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set to_x [expr {[$box xMin] + round(double($x - $x_low) / $x_span * ([$box xMax] - [$box xMin] - $width))}]
    set to_y [expr {[$box yMin] + round(double($y - $y_low) / $y_span * ([$box yMax] - [$box yMin] - $height))}]
    $inst setLocation $to_x $to_y
    $inst setPlacementStatus FIRM
  }
}
if {[dict size $fences] > 0} {
  global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
}
# Only the regions named in HARD_FENCES are legalised as fences. The others
# guide their members only: a fence also keeps every other cell out, and at
# half occupancy the partition's read-side strip pushed its own input logic to
# both ends, where the EB read buses met it in a column that global routing
# could not clear (1,200 overflows on M2 and M4). The detailed placer also
# crashes (signal 11) on some fences among the top's macros.
dict for {name fence} $fences {
  lassign $fence group region members
  set hard [expr {$name in $::env(HARD_FENCES)}]
  if {$hard} {
    set group [odb::dbGroup_create $region $name]
  }
  foreach inst $members {
    if {$hard} {
      $group addInst $inst
    }
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
check_macros
check_constraints
report_design_area
save_stage 4_global_place
