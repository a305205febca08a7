source [file dirname [info script]]/setup.tcl

open_stage $build/4_scan_stitch.odb
source $platform/setRC.tcl

# MIRRORING
# The placer's optimize_mirroring keeps its net boxes in a table hashed on
# memory addresses and sorts them by length with an unstable sort, so nets of
# equal length are visited in an order that changes from run to run: two clean
# builds mirrored 3,500 and 3,499 cells. This pass applies the same rule in a
# fixed order. Nets with 100 pins or fewer, other than supplies and special
# nets, are visited longest box first and, at equal length, by name. A movable
# core cell with a pin on the box's edge is a candidate, once, in that order.
# Each candidate is mirrored about its vertical axis and kept so unless the
# summed box length of its nets grows.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    set ::mirror_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend nets [list [expr {[$box dx] + [$box dy]}] [$net getName] $net]
  }
  set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]

  set candidates {}
  foreach entry $nets {
    set net [lindex $entry 2]
    lassign $::mirror_box($net) x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  set mirrored_orient {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set before [mirror_length]
  set count 0
  foreach inst $candidates {
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists ::mirror_box($net)]} {
        lappend inst_nets $net
      }
    }
    set saved {}
    set length_before 0
    foreach net $inst_nets {
      lappend saved $::mirror_box($net)
      lassign $::mirror_box($net) x0 y0 x1 y1
      incr length_before [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirrored_orient $orient]
    set length_after 0
    foreach net $inst_nets {
      set box [$net getTermBBox]
      set ::mirror_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr length_after [expr {[$box dx] + [$box dy]}]
    }
    if {$length_after > $length_before} {
      $inst setLocationOrient $orient
      foreach net $inst_nets box $saved {
        set ::mirror_box($net) $box
      }
    } else {
      incr count
    }
  }
  set after [mirror_length]
  array unset ::mirror_box
  puts [format "mirroring: %d candidates, %d mirrored, box length %.1f um before, %.1f um after" \
    [llength $candidates] $count [$block dbuToMicrons $before] [$block dbuToMicrons $after]]
}

proc mirror_length {} {
  set length 0
  foreach {net box} [array get ::mirror_box] {
    lassign $box x0 y0 x1 y1
    incr length [expr {$x1 - $x0 + $y1 - $y0}]
  }
  return $length
}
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
mirror_cells
detailed_placement -incremental

# check_placement stops the stage on any violation.
check_placement -verbose -report_file_name $build/reports/placement.rpt

global_connect
source [file dirname [info script]]/check_supplies.tcl
estimate_parasitics -placement
check_constraints
report_design_area
save_stage 4_place
