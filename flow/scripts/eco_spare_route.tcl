source [file dirname [info script]]/setup.tcl

# A scratch session on the mapped DEF. Only the patch's nets are routed here,
# and only their wiring is taken back into the patched database. The DEF is
# read rather than the database because the router crashes while it replaces
# the access points stored in the base's database.
read_physical
read_def $build/eco2_map.def
set block [ord::get_db_block]
set patch_nets [split [string trim [exec cat $build/eco2_nets.txt]] "\n"]

# HELD NETS
# The detailed router rips up and reroutes neighbouring nets, clock trunks
# included, even when their wires are marked fixed. So every net outside the
# patch is made special, which the router never routes, and its wires are
# turned into routing obstructions, segment by segment and via by via. Kept
# as special wiring instead, they were held to the minimum spacing only, and
# the patch came out with M2 and M3 corner spacing violations against them.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  $net clearGuides
  if {[$net isSpecial] || [$net getName] in $patch_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {[$point x] + [$box xMin]}] \
              [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]
          }
        }
      } else {
        odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held with $held_shapes shapes; patch nets: [llength $patch_nets]"

# ROUTES
# The patch keeps to M2 up to ECO_TOP_LAYER, so that the layers above stay as
# they are.
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file $build/reports/eco2_congestion.rpt -verbose
detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer M3 \
  -output_drc $build/reports/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage eco2_route

# PATCH WIRING
# Each patch net's wire, opcode by opcode as the decoder gives it, for the
# final stage to encode into the patched database.
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]
set dump [open $build/eco2_wires.txt w]
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "patch net $name is not routed"
  }
  puts $dump "NET $name"
  $decoder begin $wire
  while {1} {
    set opcode [dict get $opcodes [$decoder next]]
    switch $opcode {
      PATH { puts $dump "PATH [[$decoder getLayer] getName] [$decoder getWireType]" }
      JUNCTION - SHORT - VWIRE {
        puts $dump "$opcode [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      POINT { puts $dump "POINT [$decoder getPoint] [$decoder getJunctionId]" }
      POINT_EXT { puts $dump "POINT_EXT [$decoder getPoint_ext] [$decoder getJunctionId]" }
      VIA { puts $dump "VIA [[$decoder getVia] getName] [$decoder getJunctionId]" }
      TECH_VIA { puts $dump "TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]" }
      RECT {
        # The decoder can't hand a patch's offsets to Tcl, so they are read
        # from the wire's own data: the opcode and the three after it.
        set first [$decoder getJunctionId]
        puts $dump "RECT [lmap index [list $first [incr first] [incr first] [incr first]] {$wire getData $index}]"
      }
      ITERM { puts $dump "ITERM [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]" }
      BTERM { puts $dump "BTERM [[$decoder getBTerm] getName]" }
      RULE { puts $dump "RULE [[$decoder getRule] getName]" }
      END_DECODE { puts $dump END; break }
    }
  }
}
close $dump
