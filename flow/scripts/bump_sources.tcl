# Writes the top's power.sources for sign-off: the assumed bump map, and for
# each bump the points where its rail's M9 straps pass under the pad.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# BUMP MAP
# 16 um pads on a 40 um grid over the core, in as many rows as fit, with VDD
# and VSS alternating along each row and from row to row.
set pad 16.0
set pitch 40.0
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(floor($core_width / $pitch))}]
set rows [expr {int(floor($core_height / $pitch))}]
set x0 [expr {$core_x1 + ($core_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {$core_y1 + ($core_height - ($rows - 1) * $pitch) / 2}]

proc straps {net} {
  global block dbu
  set result {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend result [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $result
}
set straps_of [dict create VDD [straps VDD] VSS [straps VSS]]

set points [dict create VDD {} VSS {}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    lappend bumps [format "%s %.1f %.1f" $net $x $y]
    foreach strap [dict get $straps_of $net] {
      lassign $strap strap_x strap_y1 strap_y2
      if {abs($strap_x - $x) > $pad / 2} {
        continue
      }
      foreach offset [list [expr {-$pad / 2 + 1}] 0.0 [expr {$pad / 2 - 1}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y > $strap_y1 && $point_y < $strap_y2} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}

set output [open $::env(OUT) w]
puts $output "# Bumps (net, centre x and y in um): [join $bumps {, }]"
foreach net {VDD VSS} {
  puts $output "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $output
puts [exec cat $::env(OUT)]
