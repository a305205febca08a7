source [file dirname [info script]]/setup.tcl

# NETLIST
read_physical
read_verilog $::env(NETLIST)
link_design dsirx_trio
read_constraints
check_constraints

# CORE
# The core is sized from the synthesised cell area at the starting
# utilisation, with the long side on the front-end (south) edge.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT)
set row 0.270
set core_height [expr {ceil(sqrt($core_area * $aspect) / (2 * $row)) * 2 * $row}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilisation [expr {100.0 * $cell_area / ($core_width * $core_height)}]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# PINS
# Pins stand on M5 tracks, spread evenly along their edge in the order given.
# The clocks take the centre of their edges, and the read-enable loop pins stand
# beside core_clk so that the four copies' loop pins meet the top at the same
# offset.
set pin_layer M5
set pitch 0.048
set pin_length 0.500
proc pin_y {edge} {
  global die_height pin_length
  return [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
}
proc place_edge_pins {names edge from to} {
  global pin_layer pitch pin_length
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach name $names {
    set x [expr {$from + ($i + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [pin_y $edge]] \
      -pin_size [list 0.024 $pin_length] -placed_status
    incr i
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set centre [expr {0.012 + round(($die_width / 2 - 0.012) / $pitch) * $pitch}]
place_pin -pin_name rclk -layer $pin_layer -location [list $centre [pin_y south]] \
  -pin_size [list 0.024 $pin_length] -placed_status
place_pin -pin_name core_clk -layer $pin_layer -location [list $centre [pin_y north]] \
  -pin_size [list 0.024 $pin_length] -placed_status

set south [concat [port_names fe_state*] [port_names fe_active] [port_names rst_rclk_n]]
set half [expr {[llength $south] / 2}]
place_edge_pins [lrange $south 0 [expr {$half - 1}]] south $margin [expr {$centre - 0.5}]
place_edge_pins [lrange $south $half end] south [expr {$centre + 0.5}] [expr {$die_width - $margin}]

set loop_pins {eb_avail eb_rd_en}
place_edge_pins [lindex $loop_pins 0] north [expr {$centre - 1.0}] [expr {$centre - 0.1}]
place_edge_pins [lindex $loop_pins 1] north [expr {$centre + 0.1}] [expr {$centre + 1.0}]
set west [concat [port_names rst_core_n] [port_names eb_data*] [port_names eb_tag*] [port_names eb_fill*] \
  [port_names eb_reset]]
set east [concat [port_names cfg_*] [port_names sts_*] [port_names scan_en] [port_names scan_in*] \
  [port_names scan_out*]]
place_edge_pins $west north [expr {$centre - 24.0}] [expr {$centre - 1.5}]
place_edge_pins $east north [expr {$centre + 1.5}] [expr {$centre + 24.0}]

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# REGIONS
# Roles come from the netlist's structure. A synchroniser's first stage is a
# flop fed straight from a flop of the other clock, and its source is a
# crossing launch flop, such as a Gray pointer bit. Every other flop on
# core_clk belongs to the read side.
set crossing {}
set read_side {}
foreach inst [flops] {
  set source [crossing_source $inst]
  if {$source ne "NULL"} {
    lappend crossing $inst $source
  } elseif {[instance_clock $inst] eq "core_clk"} {
    lappend read_side $inst
  }
}
# Sorted by name: the object handles' text follows the heap addresses, so an
# order taken from them changes from run to run.
proc by_name {insts} {
  return [lmap entry [lsort -unique -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $entry 1}]
}
set crossing [by_name $crossing]
set read_side [by_name [lmap inst $read_side {expr {$inst in $crossing ? [continue] : $inst}}]]
puts "Crossing flops: [llength $crossing], read-side flops: [llength $read_side]"
if {[llength $crossing] == 0 || [llength $read_side] == 0} {
  error "the partition's crossings or read side were not found"
}

proc member_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc make_region {name insts boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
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

# The regions are fences: their members stay inside and other cells keep
# out. Members are counted at the scan flop's size and fill half of their
# region (the crossing flops a quarter), to leave room for the logic and
# buffers between them. The read side is a strip
# under the middle of the north edge, where its ports are, and the crossing
# region sits right under it, at the centre. The EB array needs no fence,
# because its write data comes up from the south and its read mux feeds the
# strip.
set scan_growth 1.25
set core_top [expr {$margin + $core_height}]
set strip_area [expr {[member_area $read_side] * $scan_growth / 0.5}]
set strip_height [expr {max(4 * $row, ceil(sqrt($strip_area / 8.0) / $row) * $row)}]
set strip_width [expr {ceil($strip_area / $strip_height / 0.054) * 0.054}]
set strip_x1 [expr {$margin + round(($centre - $strip_width / 2 - $margin) / 0.054) * 0.054}]
set strip_bottom [expr {$core_top - $strip_height}]
make_region read_side $read_side [list [list $strip_x1 $strip_bottom [expr {$strip_x1 + $strip_width}] $core_top]]

set crossing_area [expr {max(9.0, [member_area $crossing] * $scan_growth / 0.25)}]
set crossing_height [expr {ceil(sqrt($crossing_area) / $row) * $row}]
set crossing_width [expr {ceil($crossing_area / $crossing_height / 0.054) * 0.054}]
set crossing_x1 [expr {$margin + round(($centre - $crossing_width / 2 - $margin) / 0.054) * 0.054}]
make_region gray_crossing $crossing [list [list $crossing_x1 [expr {$strip_bottom - $crossing_height}] \
  [expr {$crossing_x1 + $crossing_width}] $strip_bottom]]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_floorplan
