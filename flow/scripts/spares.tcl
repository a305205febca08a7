source [file dirname [info script]]/setup.tcl

open_stage $build/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# GROUP CONTENTS
# Gates sit in one row and the tie pair, the complex gates and the register
# slot in the row above. Inputs of the NOR-type gates go to the high tie and
# the rest to the low tie, so that every output rests at a known level.
set vt L
set gate_row {
  nand2_0 NAND2x1 low nand2_1 NAND2x1 low nor2_0 NOR2x1 high nor2_1 NOR2x1 high
  inv_0 INVx2 low inv_1 INVx2 low buf BUFx4 low
}
set other_row {
  tielo TIELOx1 - tiehi TIEHIx1 - aoi22 AOI22x1 low oai22 OAI22x1 high xor2 XOR2x1 low flop SDFHx1 -
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gap [expr {2 * $site_width}]
proc span_of {cells} {
  global db vt gap
  set width $gap
  foreach {name cell tie} $cells {
    incr width [expr {[[$db findMaster ${cell}_ASAP7_75t_$vt] getWidth] + $gap}]
  }
  return $width
}
set group_width [expr {max([span_of $gate_row], [span_of $other_row])}]

# ROWS AND KEEP-OUTS
# Each row keeps the spans taken by fixed cells (taps, macros) and hard
# fences. Placed standard cells are ignored, since the detailed placer moves
# them off the spares later.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]

set row_ys [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
set keep_outs [dict create]
foreach row_y $row_ys {
  dict set keep_outs $row_y {}
}
proc keep_out {x1 y1 x2 y2} {
  global keep_outs row_ys row_height
  foreach row_y $row_ys {
    if {$row_y < $y2 && $row_y + $row_height > $y1} {
      dict lappend keep_outs $row_y [list $x1 $y1 $x2 $y2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set row_spans [dict create]
foreach row $rows {
  dict lappend row_spans [lindex $row 0] [lrange $row 1 3]
}
proc row_orient {y x1 x2} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return ""
  }
  foreach span [dict get $row_spans $y] {
    lassign $span row_x1 row_x2 orient
    if {$row_x1 <= $x1 && $row_x2 >= $x2} {
      return $orient
    }
  }
  return ""
}

proc is_free {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 0
    }
  }
  return 1
}

# The nearest spot to a pattern point where both rows of a group are free,
# over rows and sites within the reach (Manhattan), or an empty list.
proc find_spot {x y reach} {
  global rows row_height site_width group_width keep_outs
  set best {}
  set best_cost ""
  foreach row $rows {
    lassign $row row_y row_x1 row_x2
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {$dy > $reach || ($best_cost ne "" && $dy >= $best_cost)} {
      continue
    }
    set y2 [expr {$row_y + 2 * $row_height}]
    set boxes [dict get $keep_outs $row_y]
    if {[dict exists $keep_outs [expr {$row_y + $row_height}]]} {
      lappend boxes {*}[dict get $keep_outs [expr {$row_y + $row_height}]]
    }
    set start [expr {$row_x1 + round(double($x - $group_width / 2 - $row_x1) / $site_width) * $site_width}]
    foreach sign {1 -1} {
      for {set step [expr {$sign > 0 ? 0 : 1}]} {1} {incr step} {
        set x1 [expr {$start + $sign * $step * $site_width}]
        set x2 [expr {$x1 + $group_width}]
        set cost [expr {abs($x1 + $group_width / 2 - $x) + $dy}]
        if {$cost > $reach || ($best_cost ne "" && $cost >= $best_cost) ||
            ($sign < 0 && $x1 < $row_x1) || ($sign > 0 && $x2 > $row_x2)} {
          break
        }
        if {$x1 < $row_x1 || [row_orient [expr {$row_y + $row_height}] $x1 $x2] eq ""} {
          continue
        }
        if {[is_free $boxes $x1 $row_y $x2 $y2]} {
          set best [list $x1 $row_y]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

# FUNCTIONAL CLOCK
# A spare register joins the ungated tree of the level's own clock. At the
# top, the registers at the lb_*, cfg_* and sts_* ports get leaves of their
# own in the clock tree stage, so only the others count as neighbours.
set clock_port [expr {$level eq "dsirx_trio" ? "rclk" : "core_clk"}]
set clock_net [[$block findBTerm $clock_port] getNet]
set excluded {}
if {$level eq "dsirx_top"} {
  foreach group {lb cfg sts} {
    set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
    set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
    if {[llength $outputs] > 0} {
      foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
        lappend excluded [[sta::sta_to_db_inst $cell] getName]
      }
    }
    if {[llength $inputs] > 0} {
      foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
        lappend excluded [[sta::sta_to_db_inst $cell] getName]
      }
    }
  }
}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
      [$inst getName] ni $excluded} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "Registers on $clock_port that a spare register may join: [llength $registers]"

# A spare register needs a few neighbours on the tree, not one: at the top, a
# spare beside a lone register far east got a leaf of two on a branch of
# 175 um, which came out 180 ps late and set the clock balance of the whole
# tree (experiment d1 in the run records).
proc register_within {x y reach} {
  global registers
  set count 0
  foreach point $registers {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
      incr count
    }
  }
  return [expr {$count >= $::env(SPARE_FLOP_NEIGHBOURS)}]
}

# Timing-driven placement has buffered the scan enable, so a spare register
# takes the enable net of its nearest scan flop.
set scan_flops {}
foreach inst [flops] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {x y} {
  global scan_flops
  set best ""
  set best_distance ""
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# PATTERN
# Staggered rows SPARE_PITCH apart, with points 2 x SPARE_PITCH apart along
# each row and every other row shifted by half of that. Points past the core
# edge come back onto it, so that the edges are covered too. A point under a
# macro moves to the nearest free spot within one pitch, which puts a group
# into the SRAM channels at the top, and is dropped where that spot lies
# within half a pitch of an earlier group.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_count [expr {int(ceil(double($core_height) / $pitch))}]
set row_pitch [expr {double($core_height) / $row_count}]
set points {}
for {set j 0} {$j < $row_count} {incr j} {
  set y [expr {round([$core yMin] + ($j + 0.5) * $row_pitch)}]
  set previous ""
  for {set x [expr {[$core xMin] + ($j % 2) * $pitch - 2 * $pitch}]} {$x < [$core xMax] + 2 * $pitch} {incr x [expr {2 * $pitch}]} {
    set clamped [expr {min(max($x, [$core xMin] + $group_width / 2), [$core xMax] - $group_width / 2)}]
    if {$x < [$core xMin] - $pitch || $x > [$core xMax] + $pitch} {
      continue
    }
    if {$previous ne "" && $clamped - $previous <= $pitch / 2} {
      continue
    }
    lappend points [list $clamped $y]
    set previous $clamped
  }
}

# GROUPS
proc add_cell {name cell x y orient} {
  global block db vt
  set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

set reach $pitch
set flop_reach [expr {round($::env(SPARE_FLOP_REACH) * $dbu)}]
set report [open $build/reports/spares.rpt w]
puts $report [format "%-12s %9s %9s %9s %9s %s" group x_um y_um moved_um cells register]
set index 0
set groups 0
set spares 0
set spare_flops 0
set untouched {}
set placed_groups {}
foreach point $points {
  lassign $point x y
  set spot [find_spot $x $y $reach]
  if {$spot eq ""} {
    continue
  }
  lassign $spot x1 y1
  set crowded 0
  foreach placed $placed_groups {
    if {abs([lindex $placed 0] - $x1) + abs([lindex $placed 1] - $y1) < $pitch / 2} {
      set crowded 1
    }
  }
  if {$crowded} {
    continue
  }
  lappend placed_groups [list $x1 $y1]
  set name [format spare_g%03d $index]
  incr index
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set lower_orient [row_orient $y1 $x1 [expr {$x1 + $group_width}]]
  set upper_orient [row_orient [expr {$y1 + $row_height}] $x1 [expr {$x1 + $group_width}]]
  set cells 0
  set with_flop 0

  set cursor [expr {$x1 + $gap}]
  foreach {suffix cell tie} $gate_row {
    set inst [add_cell ${name}_$suffix $cell $cursor $y1 $lower_orient]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "high" ? $high : $low}]
      }
    }
    lappend untouched $inst
    incr cursor [expr {[[$inst getMaster] getWidth] + $gap}]
    incr cells
  }

  set cursor [expr {$x1 + $gap}]
  set y2 [expr {$y1 + $row_height}]
  foreach {suffix cell tie} $other_row {
    set width [[$db findMaster ${cell}_ASAP7_75t_$vt] getWidth]
    if {$suffix eq "flop"} {
      set centre_x [expr {$cursor + $width / 2}]
      set centre_y [expr {$y2 + $row_height / 2}]
      if {![register_within $centre_x $centre_y $flop_reach]} {
        break
      }
      set inst [add_cell ${name}_$suffix $cell $cursor $y2 $upper_orient]
      [$inst findITerm D] connect $low
      [$inst findITerm SI] connect $low
      [$inst findITerm SE] connect [nearest_enable $centre_x $centre_y]
      [$inst findITerm CLK] connect $clock_net
      set with_flop 1
      incr spare_flops
      incr cells
      break
    }
    set inst [add_cell ${name}_$suffix $cell $cursor $y2 $upper_orient]
    switch $suffix {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$tie eq "high" ? $high : $low}]
          }
        }
        incr cells
      }
    }
    lappend untouched $inst
    incr cursor [expr {$width + $gap}]
  }

  keep_out $x1 $y1 [expr {$x1 + $group_width}] [expr {$y1 + 2 * $row_height}]
  set moved [microns [expr {abs($x1 + $group_width / 2 - $x) + abs($y1 + $row_height - $y)}]]
  puts $report [format "%-12s %9.3f %9.3f %9.3f %9d %s" $name [microns $x1] [microns $y1] $moved $cells \
    [expr {$with_flop ? "yes" : "no"}]]
  incr groups
  incr spares $cells
}
puts $report "pattern points [llength $points], groups $groups, spare cells $spares, spare registers $spare_flops"
close $report
puts "Spares: [llength $points] pattern points, $groups groups, $spares cells, $spare_flops registers"
if {$groups == 0} {
  error "no spare group could be placed"
}

# Gates and ties are kept from repair, which would size or remove them. The
# flag is set after global_connect, which skips such cells. Registers stay
# free, since the clock tree builder stops on a flop marked so. The supply
# check waits for the legal placement of the place stage.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
check_constraints
save_stage 4_spares
