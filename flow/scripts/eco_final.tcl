source [file dirname [info script]]/setup.tcl

# The mapped database holds the base's cells, fill and wires and the spares'
# new connections. The patch nets' wiring comes from the scratch session.
# Going through DEF instead would change the held nets: read back from DEF,
# the wires at the SRAM pins extract without their last segment.
read_db $build/eco2_map.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PATCH WIRING
set encoder [odb::dbWireEncoder]
set dump [open $build/eco2_wires.txt]
set routed 0
while {[gets $dump line] >= 0} {
  set fields [split $line " "]
  set opcode [lindex $fields 0]
  switch $opcode {
    NET {
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "patch net [lindex $fields 1] is missing or already routed"
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
    }
    PATH { $encoder newPath [$tech findLayer [lindex $fields 1]] [lindex $fields 2] }
    JUNCTION - SHORT - VWIRE {
      set junction [dict get $junctions [lindex $fields 1]]
      switch $opcode {
        JUNCTION { $encoder newPath $junction [lindex $fields 3] }
        SHORT { $encoder newPathShort $junction [$tech findLayer [lindex $fields 2]] [lindex $fields 3] }
        VWIRE { $encoder newPathVirtualWire $junction [$tech findLayer [lindex $fields 2]] [lindex $fields 3] }
      }
    }
    POINT { dict set junctions [lindex $fields 3] [$encoder addPoint [lindex $fields 1] [lindex $fields 2]] }
    POINT_EXT {
      dict set junctions [lindex $fields 4] [$encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
    }
    VIA { dict set junctions [lindex $fields 2] [$encoder addVia [$block findVia [lindex $fields 1]]] }
    TECH_VIA { dict set junctions [lindex $fields 2] [$encoder addTechVia [$tech findVia [lindex $fields 1]]] }
    RECT { $encoder addRect {*}[lrange $fields 1 4] }
    ITERM { $encoder addITerm [[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]] }
    BTERM { $encoder addBTerm [$block findBTerm [lindex $fields 1]] }
    RULE { $encoder setRule [$block findNonDefaultRule [lindex $fields 1]] }
    END { $encoder end; incr routed }
    default { error "unknown line in the patch wiring: $line" }
  }
}
close $dump
puts "Patch nets routed: $routed"
foreach name [split [string trim [exec cat $build/eco2_nets.txt]] "\n"] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "patch net $name has no wire"
  }
}

check_placement -verbose -report_file_name $build/reports/placement_final.rpt
source [file dirname [info script]]/check_supplies.tcl

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# SIGN-OFF TIMING OF THE FLOW
# Extracted parasitics, read for each corner, with the tree built.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $build/6_final.spef
}
report_clocks 6_final
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical_final.rpt
foreach scene $corners {
  report_checks -scenes $scene -path_delay max -through [get_nets eco2_overflow_clear_n5] -fields {slew cap fanout} \
    -digits 1 > $build/reports/eco2_path_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -through [get_nets eco2_overflow_clear_n5] -fields {slew cap fanout} \
    -digits 1 > $build/reports/eco2_path_${scene}_hold.rpt
}
report_design_area
