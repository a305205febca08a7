source [file dirname [info script]]/setup.tcl

open_built_stage $build/5_cts.odb -placement

# CLOCK BALANCE ON GLOBAL ROUTES
# Timed on the global routes, the core_clk arrivals track the routed ones
# closely, while the placement estimate that the tree was built on misses
# the long tree wires. A unit of the tree is a register leaf, an SRAM's
# buffer or a partition pair's trunk buffer; partitions count with the
# insertion delay of their own view. Units that arrive more than
# CLOCK_WINDOW before the latest unit get delay buffers ahead of their
# driver. Both corners count, because the units behind long tree wires are
# wire-bound: in experiment b2 (runs) such units stood 25 ps after the mean
# at SS and 52 ps after it at FF, where the cells are 40% faster and the
# wires are not. A delay step (CLOCK_DELAY_STEP at SS, CLOCK_DELAY_STEP_FF
# at FF) and the window scale alike, and each unit takes the mean of the
# steps that the two corners ask for.
# This is a stage of its own, at the top only, because the SDC's port
# budgets count from the register nearest the mean arrival, which the
# balance moves, and OpenSTA can't replace an input delay that has a
# reference pin: the global route stage that follows reads the SDC afresh
# on the balanced tree, as sign-off does.
route_globally $build/reports/congestion_balance.rpt
report_stage 5_balance_pre

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_cell [$db findMaster BUFx4f_ASAP7_75t_L]
set balance_corners {SS FF}
set step [dict create SS $::env(CLOCK_DELAY_STEP) FF $::env(CLOCK_DELAY_STEP_FF)]
set window [dict create SS $::env(CLOCK_WINDOW) \
  FF [expr {$::env(CLOCK_WINDOW) * $::env(CLOCK_DELAY_STEP_FF) / double($::env(CLOCK_DELAY_STEP))}]]
set partition_latency {}
foreach corner $balance_corners {
  set latency_file [open $::env(TRIO_VIEWS)/dsirx_trio_$corner.latency]
  dict set partition_latency $corner [dict get [read $latency_file] core_clk]
  close $latency_file
}

# Each unit is the instance that drives the sinks, with their mean arrival
# at each corner: {name {SS time FF time}}.
proc balance_units {} {
  global block partition_latency balance_corners
  set sinks {}
  set macro_pins {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x64 {
        lappend macro_pins [list [get_pins [$inst getName]/clk] 0]
      }
      dsirx_trio {
        lappend macro_pins [list [get_pins [$inst getName]/core_clk] 1]
      }
    }
  }
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach entry $macro_pins {
    lassign $entry pin partition
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set corners [dict get $times core_clk]
    if {$partition} {
      set corners [dict map {corner time} $corners {
        expr {$time + [sta::time_ui_sta [dict get $partition_latency $corner]]}
      }]
    }
    dict set arrivals $pin $corners
  }
  dict for {pin corners} $arrivals {
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    set name [[$driver getInst] getName]
    foreach corner $balance_corners {
      dict lappend sinks $name $corner [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [dict map {name times} $sinks {
    set means {}
    foreach corner $balance_corners {
      set values [lmap {key value} $times {expr {$key eq $corner ? $value : [continue]}}]
      dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set means
  }]
}

proc delay_ahead_of {inst_name count round} {
  global block delay_cell dbu core_middle
  set inst [$block findInst $inst_name]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  # The chain stands in the rows beside its driver, on the side towards the
  # core's middle, so that drivers by the SRAM row don't stack it in the
  # channel's top row.
  lassign [$inst getLocation] x y
  set step [expr {$y > $core_middle ? -1 : 1}]
  for {set index 0} {$index < $count} {incr index} {
    set feed [$input getNet]
    # The name is written into the SPEF, where an escaped character of the
    # driver's name would break it, so every separator becomes an underscore.
    set name balance_${round}_${index}_[regsub -all {[^A-Za-z0-9_]+} $inst_name _]
    set net [odb::dbNet_create $block ${name}_net]
    $input disconnect
    $input connect $net
    set cell [odb::dbInst_create $block $delay_cell $name]
    $cell setLocation $x [expr {$y + $step * round(($index + 1) * 0.27 * $dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    set input [$cell findITerm A]
  }
}
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

# THE TREE ABOVE THE UNITS
# Every clock buffer and clock gate between the core_clk pin and the units,
# with the units below it. Only these cells are followed: registers, SRAMs
# and partitions end a branch.
proc clock_children {inst} {
  set children {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend children [[$iterm getInst] getName]
      }
    }
  }
  return $children
}
proc units_below {name units} {
  global block below children
  set found [expr {[dict exists $units $name] ? [list $name] : {}}]
  dict set children $name [clock_children [$block findInst $name]]
  foreach child [dict get $children $name] {
    lappend found {*}[units_below $child $units]
  }
  dict set below $name $found
  return $found
}

# Each unit needs its own number of delay steps to reach the target. A
# branch whose units all need at least k steps gets k ahead of its own
# buffer, and its units k fewer: from the root down, the delay stands as high
# in the tree as the units allow. With one delay chain for each unit, 198
# units took 1,092 buffers at the top, and the chains ahead of the SRAMs'
# buffers drew the worst supply drop of the die.
proc hoist {name round} {
  global needed below children
  set own [dict get $below $name]
  if {![llength $own]} {
    return 0
  }
  set count [tcl::mathfunc::min {*}[lmap unit $own {dict get $needed $unit}]]
  set added 0
  if {$count > 0} {
    delay_ahead_of $name $count $round
    foreach unit $own {
      dict incr needed $unit [expr {-$count}]
    }
    set added $count
  }
  foreach child [dict get $children $name] {
    incr added [hoist $child $round]
  }
  return $added
}

set core_clk_net [[$block findBTerm core_clk] getNet]
for {set round 0} {$round < 3} {incr round} {
  set units [balance_units]
  set ranges {}
  set needed [dict map {name arrivals} $units {expr 0.0}]
  foreach corner $balance_corners {
    set times [lmap {name arrivals} $units {dict get $arrivals $corner}]
    set latest [tcl::mathfunc::max {*}$times]
    lappend ranges [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$times] $latest]
    set target [expr {$latest - [dict get $window $corner]}]
    dict for {name arrivals} $units {
      dict set needed $name [expr {[dict get $needed $name] +
        ($target - [dict get $arrivals $corner]) / [dict get $step $corner] / [llength $balance_corners]}]
    }
  }
  set needed [dict map {name count} $needed {expr {max(0, int(round($count)))}}]
  set steps [tcl::mathop::+ {*}[dict values $needed]]
  set below {}
  set children {}
  set roots {}
  foreach iterm [$core_clk_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set root [[$iterm getInst] getName]
      units_below $root $units
      lappend roots $root
    }
  }
  set missing [lmap unit [dict keys $units] {expr {[dict exists $below $unit] ? [continue] : $unit}}]
  if {[llength $missing]} {
    error "clock balance: units not reached from the core_clk pin: $missing"
  }
  global_route -start_incremental
  set added 0
  foreach root $roots {
    incr added [hoist $root $round]
  }
  puts [format "Clock balance round %d: %d units, %s, %d steps, %d delay buffers added" \
    $round [dict size $units] [join $ranges ", "] $steps $added]
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_balance_$round.rpt
  estimate_parasitics -global_routing
  if {$added == 0} {
    break
  }
}

report_clocks 5_balance
save_stage 5_balance
