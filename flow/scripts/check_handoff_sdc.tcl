# SESSION
# A fresh session that reads only the hand-off netlist, SPEF, views and SDC
# of one level, with the kit's cells. CONSTRAINTS=project reads the project
# SDC instead, as sign-off does, for the reference slacks. An SDC is evaluated
# at global level and may set any variable, so the settings are taken from
# the environment again after it.
proc settings {} {
  foreach {name key} {platform PLATFORM_DIR handoff HANDOFF level LEVEL mode HANDOFF_MODE corner CORNER
                      constraints CONSTRAINTS} {
    set ::$name $::env($key)
  }
  set ::spef $::env(HANDOFF)/$::env(LEVEL).spef
}

settings
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {L R SL} {
  foreach view [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
if {$level eq "dsirx_top"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_lef $handoff/dsirx_trio.lef
  read_liberty $handoff/dsirx_trio_$corner.lib
}

# NETLIST
read_verilog $handoff/$level.v
link_design $level

# PROJECT CONSTRAINTS
# The project SDC asks for the mean clock arrival, which needs the parasitics
# first and then again after its loads are set.
if {$constraints eq "project"} {
  set sdc flow/constraints/$level.sdc
  read_spef $spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  settings
  set problems {}
}

# HAND-OFF CONSTRAINTS
# The hand-off SDC must stand alone. It is read with source disabled and
# without the sign-off helper, and any message fails it, as does a line that
# names a file or the environment.
if {$constraints eq "handoff"} {
  rename source source_disabled
  proc source {args} {
    error "sources [lindex $args end]"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(HANDOFF)/$::env(LEVEL)_$::env(HANDOFF_MODE)_$::env(CORNER).sdc} message]
  set log [sta::redirect_string_end]
  rename source {}
  rename source_disabled source
  settings
  set sdc $handoff/${level}_${mode}_$::env(CORNER).sdc
  set problems {}

  puts -nonewline $log
  if {$failed} {
    lappend problems "read_sdc $sdc: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend problems "read_sdc $sdc: [string trim $line]"
    }
  }

  set file [open $sdc]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    if {![string match "#*" $line] && [regexp {/opt/|\.tcl|flow/|env\(|source\s} $line]} {
      lappend problems "$sdc:$number names a file or the environment: [string trim $line]"
    }
  }
  close $file

  sta::redirect_string_begin
  read_spef $spef
  set log [sta::redirect_string_end]
  puts -nonewline $log
  foreach line [split $log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend problems "read_spef $spef: [string trim $line]"
    }
  }
}

# Sign-off times recovery, removal and clock gating too.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CHECK SETUP
# An input or an endpoint that only a set_max_delay bounds (an asynchronous
# input, a static setting or a crossing) counts as constrained, as in the flow.
proc object {name} {
  set port [get_ports -quiet $name]
  expr {[llength $port] ? $port : [get_pins $name]}
}

proc bounded {side name} {
  set paths [find_timing_paths -$side [object $name] -group_path_count 1]
  expr {[llength $paths] > 0 && [[lindex $paths 0] is_path_delay]}
}

# In shift mode scan_en holds every clock gate's test enable at 1, and the
# kit's ICG view then passes no rising edge in OpenSTA. A scan input or output
# fed only from registers behind such a gate is therefore untimed in this
# session, whatever the SDC, and is counted apart.
proc held_gate {clock_pin} {
  set pin $clock_pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_property [$driver instance] ref_name]
    if {[string match ICG* $cell]} {
      set gate [get_full_name [$driver instance]]
      return [expr {[sta::pin_sim_logic_value [get_pins $gate/SE]] eq "1" ||
                    [sta::pin_sim_logic_value [get_pins $gate/ENA]] eq "1"}]
    }
    if {![regexp {^(BUF|INV)} $cell]} {
      return 0
    }
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
}

proc behind_held_gates {name} {
  set starts [get_fanin -to [object $name] -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[$start is_top_level_port] || ![held_gate $start]} {
      return 0
    }
  }
  return 1
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set side ""
set bounded 0
set held 0
foreach line [split $report "\n"] {
  if {[regexp {input ports? missing set_input_delay} $line]} {
    set side from
  } elseif {[regexp {unconstrained endpoints?} $line]} {
    set side to
  } elseif {$side ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[bounded $side $name]} {
      incr bounded
    } elseif {$side eq "to" && [behind_held_gates $name]} {
      incr held
    } else {
      lappend problems "check_setup: $name has no constraint"
    }
  } elseif {[string trim $line] ne ""} {
    set side ""
    lappend problems "check_setup: [string trim $line]"
  }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set name ${level}_${mode}_$corner
set results $handoff/check
file mkdir $results
set out [open $results/$name.$constraints w]
puts $out [format "setup %.3f hold %.3f" $setup $hold]
close $out

# The hand-off SDC must time the design as the project SDC does.
if {$constraints eq "handoff"} {
  set reference $results/$name.project
  if {![file exists $reference]} {
    lappend problems "no reference slacks in $reference"
  } else {
    set file [open $reference]
    lassign [read $file] - project_setup - project_hold
    close $file
    foreach {check value expected} [list setup $setup $project_setup hold $hold $project_hold] {
      if {abs($value - $expected) > 1.0} {
        lappend problems [format "worst %s slack %.3f ps against %.3f ps with the project SDC" $check $value $expected]
      }
    }
  }
}

# SUMMARY
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
set out [open $results/$name.$constraints.rpt w]
foreach problem $problems {
  puts $out $problem
}
puts $out [format "%s %s %s %s %s SDC: worst setup %.3f ps, hold %.3f ps; unconstrained: %d bounded by set_max_delay, %d behind held clock gates; %d problems" \
  $status $level $mode $corner $constraints $setup $hold $bounded $held [llength $problems]]
close $out
puts [exec cat $results/$name.$constraints.rpt]
if {[llength $problems]} {
  exit 1
}
