source [file dirname [info script]]/setup.tcl

open_stage $build/4_place.odb
source $platform/setRC.tcl
set_clock_wires
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set core_clk [$block findNet core_clk]

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc add_buffer {name master x y input output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times core_clk SS]]
}

# MACRO CLOCK PINS
# The tree builder puts SRAMs and partitions on one macro tree of their own,
# which comes out far from the registers. Both are taken off core_clk first.
# The SRAMs go back onto the register tree's leaves once it is built, and the
# partitions get a symmetric trunk of their own.
set sram_pins {}
set partition_pins {}
foreach iterm [$core_clk getITerms] {
  switch [[[$iterm getInst] getMaster] getName] {
    fakeram_256x64 { lappend sram_pins $iterm }
    dsirx_trio { lappend partition_pins [list [[$iterm getInst] getName] $iterm] }
  }
}
set partition_pins [lmap entry [lsort -dictionary -index 0 $partition_pins] {lindex $entry 1}]
if {[llength $sram_pins] != 9 || [llength $partition_pins] != 4} {
  error "core_clk reaches [llength $sram_pins] SRAMs and [llength $partition_pins] partitions"
}
foreach iterm [concat $sram_pins $partition_pins] {
  $iterm disconnect
}

# FRONT-END CLOCKS
# Each rclk runs from its south pin straight up into its partition, with one
# buffer in the port band so that the port drives a single cell.
foreach trio {0 1 2 3} {
  set net [$block findNet rclk$trio]
  set pin [lindex [$net getITerms] 0]
  lassign [centre_of $pin] x y
  set feed [odb::dbNet_create $block rclk${trio}_partition]
  $pin disconnect
  $pin connect $feed
  add_buffer rclk${trio}_port_buffer $buffer $x [expr {$y - round(2.0 * $dbu)}] $net $feed
}

# CLOCK GATES
# ICGx3 in the flops' flavour, as in the partition, so that each gated
# branch starts with a sharp edge whatever its first buffer's load.
set icg_master [$db findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $icg_master
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# REGISTER TREE
# The tree builder's own repair of long clock wires put buffers into single
# branches, and its latest leaves came 85 ps after the register mean, so the
# wide nets are split below instead. Its dummy loads (CKINVDCx11) balanced
# leaves at the cost of their slew, up to 82 ps routed at TT against 60 ps,
# and they are left out.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# WIDE TREE NETS
# Some of the tree's upper nets reach leaves spread over 150 um, and routed
# they gave those leaves a 400 ps slew. The driver of each such net is copied
# to the centre of its farther half of loads, which the copy then drives.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  if {[llength $loads] < 4} {
    continue
  }
  set xs [lmap iterm $loads {lindex [centre_of $iterm] 0}]
  set ys [lmap iterm $loads {lindex [centre_of $iterm] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread < round(100.0 * $dbu)} {
    continue
  }
  lassign [centre_of [$inst findITerm Y]] driver_x driver_y
  set ranked [lsort -integer -index 0 [lmap iterm $loads x $xs y $ys {
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far]}]
  set net [odb::dbNet_create $block split_[$output getName]]
  $net setSigType CLOCK
  set copy [add_buffer split_[$inst getName] [$inst getMaster] $x $y [[$inst findITerm A] getNet] $net]
  foreach entry $far {
    [lindex $entry 1] disconnect
    [lindex $entry 1] connect $net
  }
  puts [format "Tree net %s: loads over %.1f um, %d of %d moved to %s" [$output getName] \
    [expr {$spread / double($dbu)}] [llength $far] [llength $loads] [$copy getName]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SRAM TRUNK
# Hung on the register tree's nearest leaves, the SRAMs arrived up to 130 ps
# after the registers, at the end of 30 to 60 um of leaf wire. They stand in
# the north row near the core_clk pin, so they get an H of their own: a buffer
# at the row's centre drives one buffer for each of the west pairs, the centre
# SRAM and the east pairs, and each of those drives a buffer beside every
# clock pin of its group. Delay buffers ahead of the root buffer later bring
# the SRAMs to the registers' mean arrival.
set sram_pins [lmap entry [lsort -integer -index 0 [lmap iterm $sram_pins {
  list [lindex [centre_of $iterm] 0] $iterm
}]] {lindex $entry 1}]
set sram_bottom [tcl::mathfunc::min {*}[lmap iterm $sram_pins {[[$iterm getInst] getBBox] yMin}]]
set band_y [expr {$sram_bottom - round(3.0 * $dbu)}]
set sram_xs [lmap iterm $sram_pins {lindex [centre_of $iterm] 0}]
set sram_root [odb::dbNet_create $block core_clk_sram_root]
set sram_groups {}
add_buffer core_clk_sram_root_buffer $buffer [expr {([lindex $sram_xs 0] + [lindex $sram_xs end]) / 2}] \
  $band_y $core_clk $sram_root
foreach group {west centre east} members [list [lrange $sram_pins 0 3] [lrange $sram_pins 4 4] [lrange $sram_pins 5 8]] {
  dict set sram_groups $group $members
  set group_net [odb::dbNet_create $block core_clk_sram_$group]
  set xs [lmap iterm $members {lindex [centre_of $iterm] 0}]
  add_buffer core_clk_sram_${group}_buffer $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    $band_y $sram_root $group_net
  foreach iterm $members {
    set name [string map {/ _} [[$iterm getInst] getName]]
    set leaf_net [odb::dbNet_create $block core_clk_sram_$name]
    lassign [centre_of $iterm] x y
    add_buffer core_clk_sram_${name}_buffer $buffer $x $y $group_net $leaf_net
    $iterm connect $leaf_net
  }
}

# PARTITION TRUNK
# An H from the core_clk pin: one buffer under the pin, one at the die centre
# above the partitions, one between each pair of partitions, each of which
# drives the pins of its pair over equal wires.
lassign [centre_of [lindex $partition_pins 0]] west_x pin_y
set xs [lmap iterm $partition_pins {lindex [centre_of $iterm] 0}]
set centre_x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
set trunk_y [expr {$pin_y + round(4.0 * $dbu)}]
set top_pin [lindex [[$block findBTerm core_clk] getBBox] 0]
set root_y [expr {[[$block getCoreArea] yMax] - round(6.0 * $dbu)}]

set trunk_root [odb::dbNet_create $block core_clk_trunk_root]
set trunk_centre [odb::dbNet_create $block core_clk_trunk_centre]
add_buffer core_clk_trunk_root_buffer $buffer $centre_x $root_y $core_clk $trunk_root
add_buffer core_clk_trunk_centre_buffer $buffer $centre_x $trunk_y $trunk_root $trunk_centre
foreach side {west east} pair {{0 1} {2 3}} {
  set net [odb::dbNet_create $block core_clk_trunk_$side]
  set x [expr {([lindex $xs [lindex $pair 0]] + [lindex $xs [lindex $pair 1]]) / 2}]
  add_buffer core_clk_trunk_${side}_buffer $buffer $x $trunk_y $trunk_centre $net
  foreach index $pair {
    [lindex $partition_pins $index] connect $net
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# BALANCE
# The partition's registers sit its own insertion delay behind its pin
# (from its view). Delay buffers in the trunk, or ahead of the register tree,
# bring the partitions' registers to the top registers' mean arrival at SS.
set latency_file [open $::env(TRIO_VIEWS)/dsirx_trio_SS.latency]
set partition_latency [dict get [read $latency_file] core_clk]
close $latency_file
set delay_cell [$db findMaster BUFx4f_ASAP7_75t_L]
set ::clock_tree_built 1
for {set round 0} {$round < 16} {incr round} {
  set register_mean [mean_clock_arrival core_clk SS]
  set pins [lmap iterm $partition_pins {arrival_ps [[$iterm getInst] getName]/core_clk}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / 4.0}]
  set offset [expr {$pin_mean + $partition_latency - $register_mean}]
  puts [format "Balance round %d: registers %.1f ps, partition pins %s ps, partition registers %.1f ps, offset %.1f ps" \
    $round $register_mean [lmap pin $pins {format %.1f $pin}] [expr {$pin_mean + $partition_latency}] $offset]
  if {abs($offset) < 15.0} {
    break
  }
  set name core_clk_balance_$round
  set net [odb::dbNet_create $block ${name}_net]
  if {$offset < 0} {
    # The partitions come early: one more stage at the top of their trunk.
    set root [$block findInst core_clk_trunk_centre_buffer]
    set input [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    lassign [$root getLocation] x y
    add_buffer $name $delay_cell $x [expr {$y + round(8.0 * $dbu)}] $input $net
  } else {
    # The top's registers come early: one stage ahead of the register tree.
    set port_loads [lmap iterm [$core_clk getITerms] {
      expr {[[$iterm getInst] getName] eq "core_clk_trunk_root_buffer" ? [continue] : $iterm}
    }]
    foreach iterm $port_loads {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of [lindex $port_loads 0]] x y
    add_buffer $name $delay_cell $x [expr {$y + round(2.0 * $dbu)}] $core_clk $net
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM BALANCE
for {set round 0} {$round < 24} {incr round} {
  set register_mean [mean_clock_arrival core_clk SS]
  set srams [lmap iterm $sram_pins {arrival_ps [[$iterm getInst] getName]/clk}]
  set offset [expr {[tcl::mathop::+ {*}$srams] / double([llength $srams]) - $register_mean}]
  puts [format "SRAM round %d: registers %.1f ps, SRAMs %.1f to %.1f ps, offset %.1f ps" $round $register_mean \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] $offset]
  if {$offset > -15.0} {
    break
  }
  set root [$block findInst core_clk_sram_root_buffer]
  set input [[$root findITerm A] getNet]
  set net [odb::dbNet_create $block core_clk_sram_delay_${round}_net]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  lassign [$root getLocation] x y
  add_buffer core_clk_sram_delay_$round $delay_cell $x [expr {$y - round(2.0 * $dbu)}] $input $net
  detailed_placement
  estimate_parasitics -placement
}

# The centre group drives a single SRAM and comes out early, so each group
# is then brought to the SRAMs' mean by delay buffers ahead of its own buffer.
dict for {group members} $sram_groups {
  for {set round 0} {$round < 6} {incr round} {
    set srams [lmap iterm $sram_pins {arrival_ps [[$iterm getInst] getName]/clk}]
    set own [lmap iterm $members {arrival_ps [[$iterm getInst] getName]/clk}]
    set offset [expr {[tcl::mathop::+ {*}$own] / double([llength $own]) -
                      [tcl::mathop::+ {*}$srams] / double([llength $srams])}]
    puts [format "SRAM group %s round %d: offset %.1f ps" $group $round $offset]
    if {$offset > -10.0} {
      break
    }
    set root [$block findInst core_clk_sram_${group}_buffer]
    set input [[$root findITerm A] getNet]
    set net [odb::dbNet_create $block core_clk_sram_${group}_delay_${round}_net]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    lassign [$root getLocation] x y
    add_buffer core_clk_sram_${group}_delay_$round $delay_cell $x [expr {$y - round(2.0 * $dbu)}] $input $net
    detailed_placement
    estimate_parasitics -placement
  }
}
report_clocks 5_tree
report_checks -to [get_pins u_trio0/eb_rd_en] -format full_clock_expanded -digits 1 > $build/reports/trunk_5_tree.rpt

# SCAN PORT BUFFERS
# The chains were stitched after the port buffers went in, so the scan ports
# that meet a partition's scan pin get a buffer beside their pin.
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]] == 0} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block ${name}_port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    add_buffer ${name}_port_buffer $port_buffer $x $y $net $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    add_buffer ${name}_port_buffer $port_buffer $x $y $net $inner
  }
  puts "Scan port [$bterm getName]: buffer ${name}_port_buffer"
}
detailed_placement
estimate_parasitics -placement

# POST-TREE REPAIR
# The port budgets now follow the tree, so the SDC is read again. Setup and
# hold are repaired at SS and FF together.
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
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]/core_clk
  puts [format "%s arrives at %.1f ps" $name [arrival_ps $name]]
}
report_clocks 5_cts
report_stage 5_cts
report_design_area
save_stage 5_cts
