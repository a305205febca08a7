read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SHAPES
# One line per shape, "kind x1 y1 x2 y2" in microns, and "label x y text" for
# the group numbers.
set file [open $::env(SHAPES) w]
proc put_box {kind x1 y1 x2 y2} {
  global file dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] \
    [expr {$y2 / $dbu}]]
}
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  put_box $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[regexp {^spare_g(\d{3})_} [$inst getName] -> number]} {
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $name]} {
      set kind spare_tie
    } elseif {[$master isSequential]} {
      set kind spare_flop
      dict set groups $number flop 1
    } else {
      set kind spare_gate
    }
    if {[dict exists $groups $number box]} {
      lassign [dict get $groups $number box] x1 y1 x2 y2
      dict set groups $number box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set groups $number box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  put_box $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# GROUP OUTLINES
# Each outline is drawn half a micron outside its cells, so that it stays
# visible over the neighbouring logic.
set margin [expr {round(0.5 * $dbu)}]
dict for {number group} $groups {
  lassign [dict get $group box] x1 y1 x2 y2
  set kind [expr {[dict exists $group flop] ? "group_flop" : "group"}]
  put_box $kind [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  puts $file [format "label %.3f %.3f %s" [expr {$x1 / $dbu}] [expr {($y2 + 2 * $margin) / $dbu}] $number]
}
close $file
puts "SHAPES $::env(SHAPES): [dict size $groups] spare groups"
