# The utilisation check's own script reads the database and prints its area
# line, so that both checks give the same figure.
source [file dirname [info script]]/utilisation.tcl

# FACTS
# One line per fact, in microns, closed by END so that a cut file is seen.
set facts [open $::env(FACTS) w]
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc put_box {keyword name box} {
  global facts
  puts $facts "$keyword $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
put_box CORE core [$block getCoreArea]
put_box DIE die [$block getDieArea]

proc is_logic {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

proc base_name {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}

proc passes_through {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV|ICG)} [base_name $master]]
}

# TRACING
# A pin's source is followed back through buffers, inverters and clock gates,
# and an output's loads forward through buffers and inverters. The cells
# passed are listed, so that the judge can tell a gated clock from a plain one.
proc source_of {iterm} {
  set net [$iterm getNet]
  set via {}
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list none - - - $via]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list port [$bterm getName] - - $via]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getIoType] in {OUTPUT INOUT}} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list none - - - $via]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![passes_through $master]} {
      return [list cell [$inst getName] [[$driver getMTerm] getName] [$master getName] $via]
    }
    lappend via [base_name $master]
    set input [$inst findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return [list cell [$inst getName] [[$driver getMTerm] getName] [$master getName] $via]
    }
    set net [$input getNet]
  }
  return [list loop - - - $via]
}

proc sinks_of {iterm} {
  set sinks {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend sinks [list port [$bterm getName] - -]
      }
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] ni {INPUT INOUT}} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB\d|INV|CKINV)} [base_name $master]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [list cell [$inst getName] [[$other getMTerm] getName] [$master getName]]
      }
    }
  }
  return $sinks
}

proc via_text {via} {
  return [expr {[llength $via] ? [join $via ,] : "-"}]
}

# CELLS
# Fill, taps, decap and other cells without a signal pin are counted by master
# only. Every other cell gets its box, and every register its clock source.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[is_logic $master]} {
    set class logic
  } else {
    dict incr physical "[$master getName] [$master getType]"
    continue
  }
  set box [$inst getBBox]
  puts $facts "CELL $name [$master getName] $class [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? 1 : 0}]\
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  if {$class eq "logic" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      puts $facts "REGISTER $name - none - - -"
    } else {
      set net [$clock getNet]
      lassign [source_of $clock] kind source pin source_master via
      puts $facts "REGISTER $name [expr {$net eq "NULL" ? "-" : [$net getName]}] $kind $source $pin [via_text $via]"
    }
  }
}
dict for {key count} $physical {
  puts $facts "PHYSICAL $key $count"
}

# SPARE PINS
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName] [$mterm getName]"
    if {$net eq "NULL"} {
      puts $facts "PIN $pin [$iterm getIoType] - 0"
    } else {
      puts $facts "PIN $pin [$iterm getIoType] [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]"
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [source_of $iterm] kind source source_pin master via
      puts $facts "SOURCE $pin $kind $source $source_pin $master [via_text $via]"
    } else {
      foreach sink [sinks_of $iterm] {
        puts $facts "SINK $pin [join $sink]"
      }
    }
  }
}
puts $facts END
close $facts
puts "FACTS $::env(FACTS)"
