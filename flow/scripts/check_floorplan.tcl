source [file dirname [info script]]/setup.tcl

read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# TARGETS
# The specification's floorplan and scan targets, by level.
if {$level eq "dsirx_trio"} {
  set target_utilisation 58
  set target_layer M5
  set aspect_range {1.8 2.2}
  set sides {
    south {fe_state* fe_active rst_rclk_n rclk}
    north {core_clk rst_core_n eb_* cfg_* sts_* scan_*}
  }
  set centred {rclk south core_clk north}
} else {
  set target_utilisation 52
  set target_layer M7
  set sides {
    south {fe* rclk* rst_rclk*}
    north {core_clk rst_core_n lb_* cfg_* sts_*}
    west {scan_en scan_in*}
    east {scan_out*}
  }
  set centred {core_clk north}
}
set chain_limit 800

# SETTINGS
if {$::env(CORE_UTILIZATION) != $target_utilisation} {
  miss "starting utilisation is set to $::env(CORE_UTILIZATION)%, the target is $target_utilisation%"
}
if {$::env(MAX_ROUTING_LAYER) ne $target_layer} {
  miss "signals route up to $::env(MAX_ROUTING_LAYER), the target is $target_layer"
}

# UTILISATION
# Cells, taps and macros over the core area.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set property [odb::dbDoubleProperty_find $block starting_utilisation]
set starting [expr {$property eq "NULL" ? 0.0 : [$property getValue]}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%% (at the floorplan %.1f%%)" \
  [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]] \
  [expr {100 * $used / $core_area}] $starting]
if {abs($starting - $target_utilisation) > 1.0} {
  miss "the floorplan started at [format %.1f $starting]% utilisation, the target is $target_utilisation%"
}
if {[info exists aspect_range]} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    miss "the core is [format %.2f $aspect] times as wide as high, the target is 2"
  }
}

# PIN SIDES
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $expected} {
    miss "port $name is on the $actual edge, its side is $expected"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[string range $layer 1 end] > [string range $target_layer 1 end]} {
      miss "port $name is on $layer, above $target_layer"
    }
  }
}
foreach {name side} $centred {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
  if {[microns $offset] > 2.0} {
    miss "$name stands [format %.1f [microns $offset]] um off the centre of the $side edge"
  }
}

# SUPPLY PINS AND LAYERS
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    miss "supply $net has no pin"
    continue
  }
  set pin_layers [lsort -unique [lmap box [[lindex [$bterm getBPins] 0] getBoxes] {[$box getTechLayer] getName}]]
  set expected [expr {$level eq "dsirx_trio" ? "M6" : "M9"}]
  if {$pin_layers ne $expected} {
    miss "supply $net has pins on $pin_layers, the plan puts them on $expected"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
        miss "signal net [$net getName] has a shape on M8 or M9, which carry power only"
      }
    }
  }
}

# ROWS AND KEEP-OUTS
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < 14.0} {
    miss "row [$row getName] is [format %.2f [microns [$box dx]]] um long, too short for a tap"
  }
}
if {[llength $macros] > 0} {
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set keep_outs {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x1 y1 x2 y2 name
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        miss "cell [$inst getName] stands in the keep-out of $name"
        break
      }
    }
  }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "macro [$macro getName] is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro [$macro getName] is not fixed"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    miss "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      miss "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

if {$level eq "dsirx_top"} {
  set partitions [lsort -dictionary -index 0 [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq "dsirx_trio" ? [list [$macro getName] $macro] : [continue]}
  }]]
  set srams [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? $macro : [continue]}}]
  if {[llength $partitions] != 4 || [llength $srams] != 9} {
    miss "found [llength $partitions] partitions and [llength $srams] SRAMs, the plan has 4 and 9"
  }

  # Partitions: a row along the south edge, trio 0 west, channels of 10 to 12 um.
  set previous ""
  foreach entry $partitions {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0"} {
      miss "partition [$macro getName] is placed [$macro getOrient]"
    }
    if {[microns [expr {[$box yMin] - [$core yMin]}]] > $::env(PORT_BAND) + 0.6} {
      miss "partition [$macro getName] stands off the south edge"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 10.0 - 0.5 || $channel > 12.0} {
        miss "the channel west of [$macro getName] is [format %.2f $channel] um"
      }
      if {[$box yMin] != [[$previous getBBox] yMin]} {
        miss "partition [$macro getName] is out of the row"
      }
    }
    set previous $macro
  }

  # SRAMs: against the north core edge, MY and R0 pairs facing across a pin
  # channel. A fakeram's pins are on its west edge in R0 and its east edge in MY.
  set paired 0
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ni {R0 MY}} {
      miss "SRAM [$sram getName] is placed [$sram getOrient]"
    }
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
      miss "SRAM [$sram getName] stands off the north core edge"
    }
    foreach other $srams {
      set other_box [$other getBBox]
      if {[$sram getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] &&
          [microns [expr {[$other_box xMin] - [$box xMax]}]] <= $::env(SRAM_CHANNEL) + 0.1} {
        incr paired 2
      }
    }
  }
  if {$paired < 8} {
    miss "only $paired SRAMs stand in facing pairs, the plan has 8"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port. Every flop but the reset synchronisers' is on exactly one
# chain of its own clock, no chain is longer than the limit, and none ends on
# a synchroniser's first stage.
proc chain_next {net out_net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $out_net} {
      return END
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" || ([$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]])} {
        return $inst
      }
      if {![$iterm isOutputSignal] && [regexp {^BUF} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set chain_clocks $::env(SCAN_CHAINS)
set on_chain {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set next [chain_next $in_net $out_net]
  if {$clock eq "-"} {
    if {$next eq "NULL" || $next eq "END" || ![[$next getMaster] isBlock]} {
      miss "scan_in\[$chain\] reaches no partition"
    }
    continue
  }
  set length 0
  set last ""
  while {$next ne "END"} {
    if {$next eq "NULL"} {
      miss "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[dict exists $on_chain $next]} {
      miss "flop [$next getName] is on two chains"
      break
    }
    dict set on_chain $next $chain
    if {[instance_clock $next] ne $clock} {
      miss "flop [$next getName] on chain $chain is clocked by [instance_clock $next], not $clock"
    }
    incr length
    set last $next
    set next [chain_next [[$next findITerm QN] getNet] $out_net]
  }
  puts "Scan chain $chain on $clock: $length flops"
  if {$length > $chain_limit} {
    miss "chain $chain holds $length flops, more than $chain_limit"
  }
  if {$last ne "" && [crossing_source $last] ne "NULL"} {
    miss "chain $chain ends on the synchroniser stage [$last getName]"
  }
}
foreach inst [flops] {
  if {![dict exists $on_chain $inst] && ![string match DFFASR* [[$inst getMaster] getName]]} {
    miss "flop [$inst getName] is on no chain"
  }
}

# CROSSING REGION
if {$level eq "dsirx_trio"} {
  set region [$block findRegion gray_crossing]
  if {$region eq "NULL"} {
    miss "the Gray crossing region is missing"
  } else {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [flops] {
      set source [crossing_source $inst]
      if {$source eq "NULL"} {
        continue
      }
      foreach member [list $inst $source] {
        set cell [$member getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] ||
            [$cell yMax] > [$box yMax]} {
          miss "crossing flop [$member getName] stands outside its region"
        }
      }
    }
  }
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: the placed design meets the floorplan and scan targets"
