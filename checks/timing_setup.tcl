set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
if {[llength [info commands suppress_message]]} {
  source $platform/liberty_suppressions.tcl
}

# LIBERTY
# Synthesis picks from all three flavours. The SRAM has a typical view only,
# read at every corner as the flow does. One corner is loaded per session.
proc read_libraries {level} {
  global platform corner
  foreach vt {L R SL} {
    foreach view [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
    }
  }
  if {$level eq "dsirx_top"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  }
}

# CLOCK TREE
# A clock has a tree when no net between its port (or a partition's clock pin)
# and the first gate or register drives more than a cluster's worth of pins.
# Before the tree is built the port's own net reaches thousands of clock pins.
proc tree_cell {pin} {
  return [regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]
}

proc clock_fanout {name} {
  set largest 0
  set root [get_nets -quiet $name]
  if {[llength $root] != 1} {
    error "no clock net $name"
  }
  set pending [list $root]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {$name in $visited} {
      continue
    }
    lappend visited $name
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set largest [expr {max($largest, [llength $loads])}]
    foreach load $loads {
      if {[tree_cell $load]} {
        set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $largest
}

set cluster_limit 64
proc clock_trees {nets} {
  global cluster_limit
  set built {}
  foreach net $nets {
    set fanout [clock_fanout $net]
    puts "TREE $net largest_fanout $fanout"
    if {$fanout <= $cluster_limit} {
      lappend built $net
    }
  }
  return $built
}

# PARASITICS
# Extracted parasitics when a SPEF is given, otherwise the placement estimate
# with the platform's layer and wire values.
proc load_parasitics {spef {path ""}} {
  global platform
  if {$spef ne ""} {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    puts "PARASITICS extracted $spef $path"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
  }
}
