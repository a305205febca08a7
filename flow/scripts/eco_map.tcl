source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_REACH) * $dbu}]

# GATE PATCH
# Lines of the hand-written patch: a gate to be made from a spare, or a load
# pin that moves to another net. Anything else stops the stage.
set gates {}
set loads {}
set patch [open $::env(ECO_GATES)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "$::env(ECO_GATES):$line_number: expected five tab-separated fields"
  }
  lassign $fields kind name cell near pins
  set connections {}
  foreach pair [split $pins " "] {
    if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $pair -> pin net]} {
      error "$::env(ECO_GATES):$line_number: bad pin '$pair'"
    }
    lappend connections $pin $net
  }
  switch $kind {
    gate {
      if {![regexp {^([0-9.]+),([0-9.]+)$} $near -> x y]} {
        error "$::env(ECO_GATES):$line_number: bad point '$near'"
      }
      lappend gates [list $name $cell [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $connections]
    }
    load {
      lappend loads [list $name $cell $connections]
    }
    default {
      error "$::env(ECO_GATES):$line_number: unknown kind '$kind'"
    }
  }
}
close $patch

# FREE SPARES
# A spare gate is free while every input sits on its group's ties and its
# output is open. Ties and registers are never mapped.
proc group_of {name} {
  regexp {^(spare_g[0-9]+)_} $name -> group
  return $group
}

proc is_free {inst} {
  set group [group_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_} $name] && ![regexp {_(tielo|tiehi|flop)$} $name] && [is_free $inst]} {
    lappend spares $inst
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
puts "Free spare gates: [llength $spares]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest free spare of the cell type to the gate's point, ties by name.
proc nearest_spare {cell x y} {
  global spares reach
  set best NULL
  set best_distance ""
  foreach inst $spares {
    if {![string match "${cell}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# CONNECTIONS
# Nets named eco2_* are made here. Every other net must exist in the base.
set patch_nets [dict create]
proc patch_net {name} {
  global block patch_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "net $name is not in the base"
    }
    set net [odb::dbNet_create $block $name]
    puts "  new net $name"
  }
  dict set patch_nets $name 1
  return $net
}

proc rewire {inst connections} {
  foreach {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::patch_nets [$old getName] 1
      $iterm disconnect
    }
    $iterm connect [patch_net $name]
  }
}

set map_rows {}
foreach gate $gates {
  lassign $gate name cell x y connections
  lassign [nearest_spare $cell $x $y] inst distance
  if {$inst eq "NULL"} {
    error "gate $name: no free $cell spare within $::env(ECO_REACH) um of ([expr {$x / double($dbu)}],\
      [expr {$y / double($dbu)}])"
  }
  set assigned [dict keys $connections]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getName] ni $assigned} {
      error "gate $name: pin [$mterm getName] of $cell has no net in the patch"
    }
  }

  # A spare is marked do-not-touch, and OpenROAD refuses to rewire such a
  # cell, so the flag is cleared for the change and set again.
  $inst setDoNotTouch 0
  rewire $inst $connections
  $inst setDoNotTouch 1
  set spares [lsearch -all -inline -not -exact $spares $inst]

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  lappend map_rows [join [list $name [[$inst getMaster] getName] [$inst getName] \
    [format %.3f [expr {$distance / double($dbu)}]] [join $pins " "]] "\t"]
  puts "  $name -> [$inst getName] ([format %.3f [expr {$distance / double($dbu)}]] um)"
}

foreach load $loads {
  lassign $load name cell connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "load $name is not in the base"
  }
  if {![string match "${cell}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
    error "load $name is a [[$inst getMaster] getName], not a $cell"
  }
  rewire $inst $connections
}

# PATCH NETS
# Every net whose pins changed loses its wires here and is routed again in
# the route stage. All other nets keep theirs.
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set nets [lsort [dict keys $patch_nets]]
set file [open $build/eco2_nets.txt w]
puts $file [join $nets "\n"]
close $file
puts "Patch nets: [llength $nets]"

# MAP
set map $build/reports/eco2_map.tsv
set file [open $map w]
puts $file "# Generated by flow/scripts/eco_map.tcl from eco/eco2_gates.tsv and the base's final database."
puts $file [join {gate cell spare distance_um pins} "\t"]
puts $file [join $map_rows "\n"]
close $file

save_stage eco2_map
write_def $build/eco2_map.def

if {[file exists $::env(ECO_MAP)] && [exec cat $::env(ECO_MAP)] ne [exec cat $map]} {
  error "the map differs from $::env(ECO_MAP): see $map"
}
