source [file dirname [info script]]/setup.tcl

# NETLIST
read_physical
read_verilog $::env(NETLIST)
link_design dsirx_top
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row 0.270
set grid 0.432
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch [$master getName] {
    dsirx_trio { lappend partitions [list [$inst getName] $inst] }
    fakeram_256x64 { lappend srams [list [$inst getName] $inst] }
  }
  set cell_area [expr {$cell_area + $area}]
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $partitions] != 4 || [llength $srams] != 9} {
  error "expected 4 partitions and 9 SRAMs, found [llength $partitions] and [llength $srams]"
}

# CORE
# The width is that of the four partitions and their channels. The height
# brings the utilisation (cells, taps and macros over the core) to its target,
# but never leaves less than a band of logic between the partitions and the
# SRAM row.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set channel $::env(PARTITION_CHANNEL)
set port_band $::env(PORT_BAND)

set core_width [expr {ceil((4 * $partition_width + 3 * $channel) / $grid) * $grid}]
set core_height [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}]
set least_height [expr {$port_band + $partition_height + $sram_height + 4 * $halo + 10.0}]
set core_height [expr {ceil(max($core_height, $least_height) / (2 * $row)) * 2 * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]
set centre [expr {$margin + [snap [expr {$core_width / 2}] $grid]}]
puts [format "Cell and macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilisation [expr {100.0 * $cell_area / ($core_width * $core_height)}]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# PARTITIONS
# A row along the south edge, trio 0 west, above a band of rows that holds the
# front-end port buffers. Origins stay on a 0.432 um grid, which keeps the
# partitions' M5 pins on the top's tracks.
set partition_y [expr {$margin + $port_band}]
set pitch [expr {$partition_width + $channel}]
set index 0
foreach inst $partitions {
  set x [expr {$margin + [snap [expr {$index * $pitch}] $grid]}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
set partition_top [expr {$partition_y + $partition_height}]

# SRAMS
# One row against the north core edge, in facing pairs (MY west, R0 east) that
# share a pin channel, because every fakeram pin is on its west edge. The odd
# SRAM stands at the centre with a channel of its own on its west side.
set sram_channel $::env(SRAM_CHANNEL)
set sram_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set row_width [expr {9 * $sram_width + 5 * $sram_channel}]
set x [expr {$margin + [snap [expr {$centre - $margin - $row_width / 2}] $grid]}]
set groups {{0 1} {2 3} {4} {5 6} {7 8}}
foreach group $groups {
  if {[llength $group] == 2} {
    place_macro -macro_name [[lindex $srams [lindex $group 0]] getName] -location [list $x $sram_y] \
      -orientation MY -exact
    set x [expr {[snap [expr {$x + $sram_width + $sram_channel}] 0.048]}]
  } else {
    set x [expr {[snap [expr {$x + $sram_channel}] 0.048]}]
  }
  place_macro -macro_name [[lindex $srams [lindex $group end]] getName] -location [list $x $sram_y] \
    -orientation R0 -exact
  set x [expr {$x + $sram_width}]
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}
check_macros
set sram_block_x1 [microns [[[lindex $srams 0] getBBox] xMin]]
set sram_block_x2 [microns [[[lindex $srams end] getBBox] xMax]]

# PINS
# Front-end pins stand on the south edge straight under the partition pin they
# feed. Scan enters on the west edge and leaves on the east edge. The rest
# leave from the north edge: clock and reset at the centre, lb_* over the SRAM
# row's centre, cfg_* west of them and sts_* east.
set pin_length 0.500
proc pin_at {name layer x y} {
  global pin_length
  set size [expr {$layer eq "M4" ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
proc spread {names side from to} {
  global die_width die_height pin_length
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [on_track [expr {$from + ($i + 0.5) * $step}]]
    switch $side {
      north { pin_at $name M5 $along [expr {$die_height - $pin_length / 2}] }
      south { pin_at $name M5 $along [expr {$pin_length / 2}] }
      west { pin_at $name M4 [expr {$pin_length / 2}] $along }
      east { pin_at $name M4 [expr {$die_width - $pin_length / 2}] $along }
    }
    incr i
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

foreach inst $partitions {
  set origin_x [microns [lindex [$inst getOrigin] 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    if {![regexp {^(fe[0-9]|rclk[0-9]|rst_rclk[0-9])} [$bterm getName]]} {
      continue
    }
    set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {$origin_x + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    pin_at [$bterm getName] M5 [on_track $x] [expr {$pin_length / 2}]
  }
}

pin_at core_clk M5 [on_track $centre] [expr {$die_height - $pin_length / 2}]
pin_at rst_core_n M5 [on_track [expr {$centre + 1.0}]] [expr {$die_height - $pin_length / 2}]
set lb_pins [concat [port_names lb_valid] [port_names lb_ready] [port_names lb_data*]]
spread [lrange $lb_pins 0 32] north [expr {$centre - 40.0}] [expr {$centre - 2.0}]
spread [lrange $lb_pins 33 end] north [expr {$centre + 2.0}] [expr {$centre + 40.0}]
spread [port_names cfg_*] north [expr {$margin + 10.0}] [expr {$sram_block_x1 - 5.0}]
spread [port_names sts_*] north [expr {$sram_block_x2 + 5.0}] [expr {$die_width - $margin - 10.0}]
spread [concat [port_names scan_en] [port_names scan_in*]] west $partition_top [expr {$core_top - 5.0}]
spread [port_names scan_out*] east $partition_top [expr {$core_top - 5.0}]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# REGIONS
# The regions are fences: their members stay inside and other cells keep out.
# The read-enable loop runs from every partition's eb_avail to every
# partition's eb_rd_en. Its gates are kept at the die centre just north of the
# partitions, so that the four legs are alike. Each partition's input
# registers stay in a strip straight above it.
proc make_region {name insts boxes} {
  global dbu
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "Region $name: [llength $insts] cells in $boxes"
}
proc db_insts {cells} {
  set block [ord::get_db_block]
  return [lmap cell $cells {$block findInst [get_full_name $cell]}]
}
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set band_bottom [expr {$margin + [snap [expr {$partition_top + $halo - $margin}] [expr {2 * $row}]]}]
set loop_cells [db_insts [get_cells [get_fanin -to [get_pins u_trio*/eb_rd_en] -flat -only_cells] \
  -filter "ref_name != dsirx_trio"]]
set loop_cells [lmap inst $loop_cells {
  expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ? [continue] : $inst}
}]
set loop_side [expr {max(4.0, sqrt([area_of $loop_cells] / 0.25))}]
set loop_height [expr {ceil($loop_side / $row) * $row}]
set loop_x1 [expr {$centre - [snap [expr {$loop_side / 2}] 0.054]}]
set loop_box [list $loop_x1 $band_bottom [expr {$loop_x1 + $loop_side}] [expr {$band_bottom + $loop_height}]]
make_region read_enable_loop $loop_cells [list $loop_box]

foreach inst $partitions {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      set load_master [$load_inst getMaster]
      if {[$load_master isSequential] && ![$load_master isBlock] && [$load_inst getGroup] eq "NULL"} {
        lappend inputs $load_inst
      }
    }
  }
  set inputs [lmap entry [lsort -unique -index 0 [lmap inst $inputs {list [$inst getName] $inst}]] {lindex $entry 1}]
  set x1 [microns [[$inst getBBox] xMin]]
  set x2 [microns [[$inst getBBox] xMax]]
  set input_height [expr {max(4 * $row, ceil([area_of $inputs] * 1.25 / 0.5 / ($x2 - $x1) / $row) * $row)}]
  if {$x1 < [lindex $loop_box 2] && $x2 > [lindex $loop_box 0]} {
    set boxes [list [list $x1 $band_bottom [lindex $loop_box 0] [expr {$band_bottom + $input_height}]] \
      [list [lindex $loop_box 2] $band_bottom $x2 [expr {$band_bottom + $input_height}]]]
  } else {
    set boxes [list [list $x1 $band_bottom $x2 [expr {$band_bottom + $input_height}]]]
  }
  make_region input_[$inst getName] $inputs $boxes
}

# ROWS AND TAPS
# The halo keeps cells off the macro edges. Rows shorter than 14 um would get
# no tap, so the partition channels keep no rows at all, and the SRAM pin
# channels are wide enough to keep theirs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

save_stage 2_floorplan
