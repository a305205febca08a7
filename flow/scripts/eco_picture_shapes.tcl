read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SHAPES
# One line per shape, "kind x1 y1 x2 y2" in microns, and "label x y text".
set file [open $::env(BUILD_DIR)/reports/eco2_picture_shapes.txt w]
proc put_box {kind box} {
  global file dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
put_box die [$block getDieArea]

# The map's spares and gates, read from the committed map.
set used {}
set stacked [dict create]
set patch_nets {}
foreach line [split [string trim [exec cat $::env(ECO_MAP)]] "\n"] {
  set fields [split $line "\t"]
  if {[string index $line 0] eq "#" || [lindex $fields 0] eq "gate"} {
    continue
  }
  lappend used [lindex $fields 2]
  dict set labels [lindex $fields 2] [lindex $fields 0]
  foreach pair [split [lindex $fields 4] " "] {
    lappend patch_nets [lindex [split $pair "="] 1]
  }
}
foreach name [split [string trim [exec cat $::env(BUILD_DIR)/eco2_nets.txt]] "\n"] {
  lappend patch_nets $name
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$name in $used} {
    set kind used
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    continue
  }
  put_box $kind [$inst getBBox]
  # Labels of gates in one group are stacked, so that they stay readable.
  if {$kind eq "used"} {
    set box [$inst getBBox]
    set group [lindex [split $name _] 1]
    dict incr stacked $group
    puts $file [format "label %.3f %.3f %s" [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMax] / $dbu + 1.5 + 3.0 * ([dict get $stacked $group] - 1)}] [dict get $labels $name]]
  }
}

# WIRES
# The patch's nets, the new ones apart from those whose pins changed.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [lsort -unique $patch_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set kind [expr {[string match eco2_* $name] ? "new_wire" : "rewired"}]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
          [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
      }
    }
  }
}
close $file
