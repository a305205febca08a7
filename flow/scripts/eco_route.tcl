source [file dirname [info script]]/setup.tcl

# EXTRACTION
# Extraction reorders the wires it reads and drops the router's patches, so
# the routed database is extracted in a session of its own. That session
# reads its commands from standard input and goes on after an error, so only
# a new, non-empty SPEF counts.
proc extract_in_own_session {odb spef} {
  global platform
  file delete $spef
  exec [info nameofexecutable] -no_init -threads $::env(THREADS) << "
    read_db $odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
  " >@ stdout 2>@ stderr
  if {![file exists $spef] || [file size $spef] == 0} {
    error "ECO: extraction of $odb wrote no SPEF"
  }
}

proc read_extracted {spef} {
  global corners
  foreach scene $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $spef
  }
}

# Endpoints with negative slack, over every corner, for max or min delay.
proc failing_endpoints {delay} {
  global corners
  set count 0
  foreach scene $corners {
    set scenes [expr {[llength $corners] > 1 ? [list -scenes $scene] : {}}]
    foreach path [find_timing_paths {*}$scenes -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      if {[$path slack] < 0} {
        incr count
      }
    }
  }
  return $count
}

# START
# Placement estimates come first and the extracted parasitics are read over
# them, so that repair estimates only the nets that it changes.
extract_in_own_session $build/6_route.odb $build/6_route.spef
read_db $build/6_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_clock_wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_extracted $build/6_route.spef
report_stage 6_eco_start

set hold_misses [failing_endpoints min]
set setup_misses [failing_endpoints max]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "ECO: $hold_misses hold and $setup_misses setup endpoints fail,\
  $slew_misses pins over their slew and $capacitance_misses over their capacitance limit"

# A routed database without misses is passed on as it is.
if {$hold_misses == 0 && $setup_misses == 0 && $slew_misses == 0 && $capacitance_misses == 0} {
  file copy -force $build/6_route.odb $build/6_eco.odb
  # The copy keeps the routed database's date, which would leave the stage
  # out of date for make.
  file mtime $build/6_eco.odb [clock seconds]
  puts "ECO: nothing to repair"
  exit
}

# SNAPSHOT
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

set start_cells [cell_states]
set start_nets [net_states]

# REPAIR
# Buffers and sizing only. Buffer removal and cloning would rewire more of
# the routed design than the misses need. Slew is repaired first, with a
# margin, because the routed wire of a wide select net can come out longer
# than global routing estimated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*}
if {$slew_misses > 0 || $capacitance_misses > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
set checks [concat [expr {$hold_misses > 0 ? "-hold" : ""}] [expr {$setup_misses > 0 ? "-setup" : ""}]]
if {$checks ne ""} {
  repair_timing {*}$checks -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}

# LEGALISATION
# Every cell that repair left as it was is locked, so that only new and
# resized cells move, and then gets its own status back (spares stay FIRM).
foreach name [lsort [dict keys $start_cells]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced] && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach name [lsort [dict keys $start_cells]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] end]
  }
}
check_placement -verbose -report_file_name $build/reports/placement_eco.rpt

# CHANGES
set end_cells [cell_states]
set added {}
set changed {}
foreach name [lsort [dict keys $end_cells]] {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lrange [dict get $end_cells $name] 0 3] ne [lrange [dict get $start_cells $name] 0 3]} {
    lappend changed $name
  }
}
set removed [lmap name [lsort [dict keys $start_cells]] {expr {[dict exists $end_cells $name] ? [continue] : $name}}]
foreach name [concat $changed $removed] {
  if {[string match spare_* $name] || [lindex [dict get $start_cells $name] end] ne "PLACED"} {
    error "ECO: repair changed the fixed cell $name"
  }
}

# The nets whose pins changed, and every net of a new, resized or moved cell.
set end_nets [net_states]
set touched {}
dict for {name pins} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched $name
  }
}
foreach name [concat $added $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]

# A clock net, or one into a clock pin, is the tree's and must not be routed
# again.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "ECO: repair changed the clock net $name"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      error "ECO: repair changed the clock net $name"
    }
  }
}
puts "ECO: [llength $added] cells added, [llength $changed] resized or moved, [llength $removed] removed,\
  [llength $touched] nets to route again"

# WIRES
proc unroute {names} {
  global block
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute $touched
global_connect

# ROUTE
# The global router routes only the nets without wires, over the usage of
# the others, and the detailed router keeps the other wires. Its access to a
# pin next to a new cell can fail (DRT-1231) on a net that repair did not
# touch; that net loses its wires too and both routers run again. tee runs
# its command without substitution, so the command is built as a list.
set route_log $build/logs/6_eco_detailed_route.log
for {set attempt 1} {1} {incr attempt} {
  route_globally $build/reports/congestion_eco.rpt
  set failed [catch {
    tee -file $route_log [list detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer M3 \
      -output_drc $build/reports/route_drc_eco.rpt -droute_end_iter 64 -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set log [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
    error $message
  }
  set blocked {}
  foreach {line pin} $pins {
    set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $terminal] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $terminal] getNet]
    }
    lappend blocked [$net getName]
  }
  set blocked [lsort -unique $blocked]
  puts "ECO: pins without access on [llength $blocked] nets, routing them again: $blocked"
  unroute $blocked
  set touched [lsort -unique [concat $touched $blocked]]
}

# VIOLATIONS
# The router's last count and its marker file must both read zero.
set log [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $log]]
close $log
set report [open $build/reports/route_drc_eco.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {[llength $counts] == 0} {
  error "ECO: no violation count in $route_log"
}
if {[lindex $counts end] != 0 || $markers != 0} {
  error "ECO: [lindex $counts end] detailed-route violations left, $markers in the marker file"
}
puts "ECO: detailed route left no violations"
check_antennas -report_file $build/reports/antennas_eco.rpt

set report [open $build/reports/eco_route_changes.rpt w]
foreach {title names states} [list added $added $end_cells changed $changed $end_cells removed $removed $start_cells] {
  puts $report "$title [llength $names]"
  foreach name $names {
    puts $report "  $name [lindex [dict get $states $name] 0]"
  }
}
puts $report "rerouted [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
close $report

save_stage 6_eco

# TIMING AFTER THE ECO
# Extracted in this session, now that the database is saved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
read_extracted $build/6_eco.spef
report_clocks 6_eco
report_stage 6_eco
