source [file dirname [info script]]/setup.tcl

open_stage $build/4_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# SCAN_CHAINS lists the clock of each chain of this level, in the order of
# scan_in and scan_out ("-" for a partition's chain). A clock's flops are cut
# into strips from west to east, one per chain, when its ports share an edge,
# and into bands from south to north when they face each other.
set plan {}
set index 0
foreach clock $::env(SCAN_CHAINS) {
  if {$clock ne "-"} {
    dict lappend plan $clock $index
  }
  incr index
}

set first_stages {}
set members {}
foreach inst [flops] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [instance_clock $inst]
  if {![dict exists $plan $clock]} {
    error "scan flop [$inst getName] is on clock '$clock', which has no chain"
  }
  dict lappend members $clock $inst
  if {[crossing_source $inst] ne "NULL"} {
    lappend first_stages $inst
  }
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flops behind one clock gate share a branch of the tree, and a chain that
# hops between branches meets their skew on every hop, which costs hold
# buffers. The flops of each gated clock therefore form one unit that the
# chain passes through in one go. Every other flop is a unit of its own.
proc units_of {insts} {
  set units {}
  foreach inst $insts {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [driver_of $clock_net]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend units [$clock_net getName] $inst
    } else {
      dict lappend units [$inst getName] $inst
    }
  }
  return [dict values $units]
}

proc unit_location {unit} {
  set xs {}
  set ys {}
  foreach inst $unit {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A unit of several flops is run through in the same serpentine order.
proc flatten {units} {
  set order {}
  foreach unit $units {
    if {[llength $unit] == 1} {
      lappend order [lindex $unit 0]
    } else {
      lappend order {*}[flatten [serpentine [lmap inst $unit {list $inst}] 0]]
    }
  }
  return $order
}

# Within a strip the chain runs down the western half and back up the eastern
# half, in bands of a few rows that alternate direction, so that it starts and
# ends near the scan ports on the north edge.
set band 2.16
proc serpentine {units downwards} {
  global band
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    set row [expr {int(floor($y / $band))}]
    if {$downwards} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc order_chain {insts} {
  set by_x [lsort -real -index 0 [lmap unit [units_of $insts] {list {*}[unit_location $unit] $unit}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 2}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 2}]
  return [flatten [concat [serpentine $west 1] [serpentine $east 0]]]
}

# Where scan enters on the west edge and leaves on the east edge, a chain
# takes a horizontal band and runs from west to east in columns that
# alternate direction.
proc order_across {insts} {
  global band
  set keyed {}
  foreach unit [units_of $insts] {
    lassign [unit_location $unit] x y
    set column [expr {int(floor($x / $band))}]
    set along [expr {($column % 2 == 0) ? $y : -$y}]
    lappend keyed [list $column $along $unit]
  }
  return [flatten [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]]
}

proc port_location {name} {
  global dbu
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CONNECTIONS
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output that the RTL ties low is cut from its tie cell and driven by the
# chain's last flop.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# STITCH
set report [open $build/reports/scan_chains.rpt w]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
dict for {clock chains} $plan {
  set across [expr {abs([lindex [port_location scan_in\[[lindex $chains 0]\]] 0] -
    [lindex [port_location scan_out\[[lindex $chains 0]\]] 0]) > $die_width / 2}]
  set axis [expr {$across ? 1 : 0}]
  if {$across} {
    set chains [lmap entry [lsort -real -index 1 [lmap chain $chains {
      list $chain [lindex [port_location scan_in\[$chain\]] 1]
    }]] {lindex $entry 0}]
  }
  set insts [lsort -real -index 1 [lmap inst [dict get $members $clock] {list $inst [lindex [location $inst] $axis]}]]
  set count [llength $insts]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  set start 0
  foreach chain $chains {
    set strip [lmap entry [lrange $insts $start [expr {$start + $per_chain - 1}]] {lindex $entry 0}]
    incr start $per_chain
    set order [expr {$across ? [order_across $strip] : [order_chain $strip]}]

    # The chain's last flop drives a port, so a synchroniser's first stage moves
    # back to the nearest place where an ordinary flop follows it.
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [lindex $order $swap] in $first_stages} {
      incr swap -1
    }
    if {[lindex $order $swap] in $first_stages} {
      error "chain $chain holds synchroniser first stages only"
    }
    set moved [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $moved

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }
    # The port gets a buffer of its own beside the last flop.
    set port_net [odb::dbNet_create $block scan_out_$chain]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_buffer]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    drive_port scan_out\[$chain\] $port_net
    puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "Scan chain $chain on $clock: [llength $order] flops"
  }
}

# PARTITION CHAINS
# At the top, chain c of partition K runs from scan_in[6K+c] to scan_out[6K+c].
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dsirx_trio"} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> trio
  for {set chain 0} {$chain < 6} {incr chain} {
    set port [expr {6 * $trio + $chain}]
    set scan_input [$inst findITerm scan_in\[$chain\]]
    set net [port_net scan_in\[$port\]]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    set scan_output [$inst findITerm scan_out\[$chain\]]
    if {[$scan_output getNet] eq "NULL"} {
      $scan_output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out_$chain]
    }
    if {[[[ord::get_db_block] findBTerm scan_out\[$port\]] getNet] ne [$scan_output getNet]} {
      drive_port scan_out\[$port\] [$scan_output getNet]
    }
    puts $report "chain $port partition [$inst getName] chain $chain"
  }
}
close $report

check_constraints
save_stage 4_scan_stitch
