source [file dirname [info script]]/setup.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHAPES
# One line per shape, "kind x1 y1 x2 y2" in microns, for the picture.
proc put_box {file kind box} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set file [open $build/reports/picture_shapes.txt w]
put_box $file die [$block getDieArea]
put_box $file core [$block getCoreArea]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    put_box $file fence $box
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind member
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  put_box $file $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $file [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}] $box
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6 M7 M8 M9}} {
        put_box $file strap_$layer $box
      }
    }
  }
}
close $file
