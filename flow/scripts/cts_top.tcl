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
proc spread_of {iterms} {
  set xs [lmap iterm $iterms {lindex [centre_of $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [centre_of $iterm] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc centroid_of {iterms} {
  set xs [lmap iterm $iterms {lindex [centre_of $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [centre_of $iterm] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# Clock pins in x order, in leaves of at most LEAF_FANOUT within LEAF_DIAMETER
# (the sum of their x and y spans), or in groups within another diameter.
proc group_by_x {iterms {diameter_um ""} {fanout ""}} {
  global dbu
  if {$diameter_um eq ""} {
    set diameter_um $::env(LEAF_DIAMETER)
    set fanout $::env(LEAF_FANOUT)
  }
  set diameter [expr {round($diameter_um * $dbu)}]
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [centre_of $iterm] 0] $iterm}]] {
    set candidate [concat $group [list [lindex $entry 1]]]
    if {[llength $group] > 0 && ([spread_of $candidate] > $diameter ||
        ($fanout ne "" && [llength $candidate] > $fanout))} {
      lappend groups $group
      set group [list [lindex $entry 1]]
    } else {
      set group $candidate
    }
  }
  lappend groups $group
  return $groups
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

# PORT REGISTERS
# The ungated registers that launch or capture lb_*, cfg_* and sts_* are
# taken off the tree too. They get leaves of their own beside their pins,
# balanced to the registers' mean once the tree is built, so that their
# offset from the mean, which the port budgets count from, stays small.
set port_registers {}
foreach group {lb cfg sts} {
  set cells {}
  set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
  set inputs [get_ports -quiet ${group}_* -filter "direction == input"]
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  # Sorted by name: the object handles' text follows the heap addresses,
  # so an order taken from them changes from run to run.
  set members {}
  set insts [lmap cell $cells {set inst [sta::sta_to_db_inst $cell]; list [$inst getName] $inst}]
  foreach inst [lmap entry [lsort -unique -index 0 $insts] {lindex $entry 1}] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq $core_clk && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend members $iterm
    }
  }
  dict set port_registers $group $members
  puts "Port registers $group: [llength $members] on the ungated clock"
}
dict for {group members} $port_registers {
  foreach iterm $members {
    $iterm disconnect
  }
}

# LONE REGISTERS
# An ungated register with fewer than three others of the register tree
# within LEAF_DIAMETER gets a port leaf too. The tree builder hangs such a
# register wherever its clustering ends: in run t15 with the repeated tree
# nets, the deskew register above partition 3 hung 205 um from its level-3
# buffer behind three repeaters and came 160 ps after the mean at SS, and the
# balance on the global routes can only move the other units after it.
set tree_registers {}
foreach iterm [$core_clk getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend tree_registers [list [$inst getName] $iterm {*}[centre_of $iterm]]
  }
}
set diameter [expr {round($::env(LEAF_DIAMETER) * $dbu)}]
set lone {}
foreach entry [lsort -index 0 $tree_registers] {
  lassign $entry name iterm x y
  set neighbours -1
  foreach other $tree_registers {
    if {abs([lindex $other 2] - $x) + abs([lindex $other 3] - $y) <= $diameter} {
      incr neighbours
    }
  }
  if {$neighbours < 3} {
    lappend lone $iterm
    puts "Lone register $name: $neighbours neighbours"
  }
}
foreach iterm $lone {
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
# Leaves of at most LEAF_FANOUT registers within LEAF_DIAMETER, which the
# clock pin slew limit sets (see the specification). The small fan-out gives
# the H-tree three levels, so that its last nets stay short, and BUFx16f
# drives them. The tree builder's own repair of long clock wires put buffers
# into single branches, and its dummy loads (CKINVDCx11) balanced leaves at
# the cost of their slew, so both are left out.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter $::env(LEAF_DIAMETER) \
  -sink_clustering_size $::env(LEAF_FANOUT) -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# LEAF SPLIT
# The tree builder's clusters can reach past LEAF_DIAMETER in the densest
# rows: a leaf of run t8 in the line buffer reached registers 27 um from its
# buffer, and their clock pins came out at 73.5 ps at TT. Such a leaf keeps
# its first group of registers, and each further group gets a copy of its
# buffer at the group's centre, fed from the same net. The balance on the
# global routes then aligns the new leaves. The clock gates' own leaves are
# split the same way: in run t9 the tree builder hung four gates 133 um apart
# on one leaf, and the line buffer's output gate saw 154.8 ps at its clock
# pin at TT.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  set flops [lmap iterm $loads {
    expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}
  }]
  if {[llength $loads] < 2 || [llength $flops] != [llength $loads] ||
      [spread_of $loads] <= round($::env(LEAF_DIAMETER) * $dbu)} {
    continue
  }
  set groups [group_by_x $loads]
  set input [[$inst findITerm A] getNet]
  lassign [centroid_of [lindex $groups 0]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  set index 1
  foreach group [lrange $groups 1 end] {
    set net [odb::dbNet_create $block [$output getName]_split_$index]
    add_buffer [$inst getName]_split_$index [$inst getMaster] {*}[centroid_of $group] $input $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
  puts "Leaf [$output getName]: [llength $loads] registers or clock gates over [format %.1f [expr {[spread_of $loads] / double($dbu)}]] um in [llength $groups] leaves"
}

# LONG TREE NETS
# The builder's H-tree can leave a net that reaches its buffers far apart: in
# experiment b2 one drove twelve leaves over 197 um, whose delay was then in
# the wire. Such units come relatively later at FF, where the cells are 40%
# faster and the wires are not, and the last leaf's input saw 287 ps of slew.
# The loads of a tree net are grouped within TREE_REACH, and each group
# farther than that from the buffer is driven through repeaters at most
# TREE_REACH apart, the last at the group's centre. A tree net can also
# drive a lone register straight from the H-tree: in run t15 one drove
# a register 226 um away beside its leaves, the whole net then ran 227 ps
# late at SS, and the balance moved every unit after it. Any net of the tree
# that drives a buffer counts, whatever else it drives.
set reach [expr {round($::env(TREE_REACH) * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  set buffers [lmap iterm $loads {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $loads] < 2 || [llength $buffers] == 0 || [spread_of $loads] <= $reach} {
    continue
  }
  set box [[$inst findITerm Y] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  set repeaters 0
  foreach group [group_by_x $loads $::env(TREE_REACH)] {
    lassign [centroid_of $group] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance <= $reach} {
      continue
    }
    set stages [expr {int(ceil($distance / double($reach)))}]
    set feed $output
    for {set stage 1} {$stage <= $stages} {incr stage} {
      # Written into the SPEF, so every separator becomes an underscore.
      set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_reach_${index}_$stage
      set net [odb::dbNet_create $block ${name}_net]
      add_buffer $name [$inst getMaster] [expr {$x0 + ($x - $x0) * $stage / $stages}] \
        [expr {$y0 + ($y - $y0) * $stage / $stages}] $feed $net
      set feed $net
      incr repeaters
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    incr index
  }
  puts "Tree net [$output getName]: [llength $loads] buffers over [format %.1f [expr {[spread_of $loads] / double($dbu)}]] um, $index far groups through $repeaters repeaters"
}
# REGISTERS ON TREE NETS
# A register that the builder hangs straight on a net of the H-tree shares
# its driver with whole branches, so the balance on the global routes can't
# delay it alone: in run t15 one such register stayed 70 ps before the
# window at SS through every round. Each gets a leaf buffer of its own.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  set buffers [lmap iterm $loads {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $buffers] == 0} {
    continue
  }
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_leaf
    set net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    add_buffer $name $buffer {*}[centre_of $iterm] $output $net
    puts "Register [[$iterm getInst] getName] on tree net [$output getName]: leaf $name"
  }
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
proc delay_ahead_of {root_name name offset} {
  global block delay_cell dbu
  set root [$block findInst $root_name]
  set input [[$root findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  lassign [$root getLocation] x y
  add_buffer $name $delay_cell $x [expr {$y + round($offset * $dbu)}] $input $net
  detailed_placement
  estimate_parasitics -placement
}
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
  if {$offset < 0} {
    # The partitions come early: one more stage at the top of their trunk.
    delay_ahead_of core_clk_trunk_centre_buffer $name 8.0
  } else {
    # The top's registers come early: one stage ahead of the register tree.
    set net [odb::dbNet_create $block ${name}_net]
    set port_loads [lmap iterm [$core_clk getITerms] {
      expr {[[$iterm getInst] getName] eq "core_clk_trunk_root_buffer" ? [continue] : $iterm}
    }]
    foreach iterm $port_loads {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of [lindex $port_loads 0]] x y
    add_buffer $name $delay_cell $x [expr {$y + round(2.0 * $dbu)}] $core_clk $net
    detailed_placement
    estimate_parasitics -placement
  }
}

# SRAM BALANCE
# The SRAMs and the port branches are brought only to EARLY_TARGET before the
# registers' mean. The placement estimate misses their long trunks: in run
# t15 both came 40 to 60 ps after the register leaves on the global routes,
# where the balance can add delay to a unit but never take it away.
for {set round 0} {$round < 24} {incr round} {
  set register_mean [mean_clock_arrival core_clk SS]
  set srams [lmap iterm $sram_pins {arrival_ps [[$iterm getInst] getName]/clk}]
  set offset [expr {[tcl::mathop::+ {*}$srams] / double([llength $srams]) - $register_mean}]
  puts [format "SRAM round %d: registers %.1f ps, SRAMs %.1f to %.1f ps, offset %.1f ps" $round $register_mean \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] $offset]
  if {$offset > $::env(EARLY_TARGET)} {
    break
  }
  delay_ahead_of core_clk_sram_root_buffer core_clk_sram_delay_$round -2.0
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
    delay_ahead_of core_clk_sram_${group}_buffer core_clk_sram_${group}_delay_$round -2.0
  }
}

# PORT LEAVES
# The port registers are taken along their x order into leaves of at most
# LEAF_FANOUT registers within LEAF_DIAMETER, and neighbouring leaves within
# 60 um into branches. A root buffer under the core_clk pin drives a buffer
# at each branch's centre, which drives its leaves. Delay buffers ahead of
# each branch buffer then bring it to the registers' mean arrival. The lone
# registers take the same scheme from a root buffer of their own, so that
# their far branches don't load the port branches' root.
proc branches_of {iterms} {
  global dbu
  set branches {}
  set branch {}
  foreach leaf [group_by_x $iterms] {
    if {[llength $branch] > 0 &&
        [lindex [centroid_of $leaf] 0] - [lindex [centroid_of [lindex $branch 0]] 0] > round(60.0 * $dbu)} {
      lappend branches $branch
      set branch {}
    }
    lappend branch $leaf
  }
  lappend branches $branch
  return $branches
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMin] - round(4.0 * $dbu)}]
set families [list port [concat {*}[dict values $port_registers]]]
if {[llength $lone] > 0} {
  lappend families lone $lone
}
set family_branches {}
foreach {family registers} $families {
  set branches [branches_of $registers]
  dict set family_branches $family $branches
  set family_root [odb::dbNet_create $block core_clk_${family}_root]
  add_buffer core_clk_${family}_root_buffer $buffer $root_x $root_y $core_clk $family_root
  set index 0
  foreach branch $branches {
    # Far branches are reached through repeaters at most 60 um apart.
    lassign [centroid_of [concat {*}$branch]] branch_x branch_y
    set distance [expr {abs($branch_x - $root_x) + abs($branch_y - $root_y)}]
    set stages [expr {int(ceil($distance / (60.0 * $dbu)))}]
    set feed $family_root
    for {set stage 1} {$stage < $stages} {incr stage} {
      set net [odb::dbNet_create $block core_clk_${family}_branch_${index}_repeater_${stage}_net]
      add_buffer core_clk_${family}_branch_${index}_repeater_$stage $buffer \
        [expr {$root_x + ($branch_x - $root_x) * $stage / $stages}] \
        [expr {$root_y + ($branch_y - $root_y) * $stage / $stages}] $feed $net
      set feed $net
    }
    set branch_net [odb::dbNet_create $block core_clk_${family}_branch_$index]
    add_buffer core_clk_${family}_branch_${index}_buffer $buffer $branch_x $branch_y $feed $branch_net
    set leaf_index 0
    foreach leaf $branch {
      set leaf_net [odb::dbNet_create $block core_clk_${family}_branch_${index}_leaf_$leaf_index]
      add_buffer core_clk_${family}_branch_${index}_leaf_${leaf_index}_buffer $buffer {*}[centroid_of $leaf] \
        $branch_net $leaf_net
      foreach iterm $leaf {
        $iterm connect $leaf_net
      }
      incr leaf_index
    }
    puts "[string totitle $family] branch $index: [llength [concat {*}$branch]] registers in [llength $branch] leaves"
    incr index
  }
}
detailed_placement
estimate_parasitics -placement

dict for {family branches} $family_branches {
  set index 0
  foreach branch $branches {
    set own_pins [concat {*}$branch]
    for {set round 0} {$round < 12} {incr round} {
      set register_mean [mean_clock_arrival core_clk SS]
      set own [lmap iterm $own_pins {arrival_ps [[$iterm getInst] getName]/CLK}]
      set offset [expr {[tcl::mathop::+ {*}$own] / double([llength $own]) - $register_mean}]
      puts [format "%s branch %d round %d: registers %.1f ps, branch %.1f to %.1f ps, offset %.1f ps" \
        [string totitle $family] $index $round $register_mean [tcl::mathfunc::min {*}$own] \
        [tcl::mathfunc::max {*}$own] $offset]
      if {$offset > $::env(EARLY_TARGET)} {
        break
      }
      delay_ahead_of core_clk_${family}_branch_${index}_buffer core_clk_${family}_branch_${index}_delay_$round 2.0
    }
    incr index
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
