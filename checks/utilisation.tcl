read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# AREA BY KIND
# Cells, taps and macros count against the core, fill does not.
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}

set property [odb::dbDoubleProperty_find $block starting_utilisation]
set stored [expr {$property eq "NULL" ? "none" : [format %.2f [$property getValue]]}]
puts [format "AREA core %.2f cells %.2f taps %.2f macros %.2f utilisation %.2f stored %s" \
  $core_area $cells $taps $macros [expr {100.0 * ($cells + $taps + $macros) / $core_area}] $stored]
