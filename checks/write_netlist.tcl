read_db $::env(ODB)

# Taps, fill and decap have no signal pin and no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set logic 1
    }
  }
  if {!$logic} {
    dict set physical $name 1
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
puts "NETLIST $::env(NETLIST) from $::env(ODB), left out: [dict keys $physical]"

# ESTIMATED PARASITICS
# Where no extracted SPEF exists yet, the placement estimate is written in its
# place, with the platform's layer and wire values.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source [file dirname [info script]]/timing_setup.tcl
  read_libraries $::env(LEVEL)
  if {$::env(LEVEL) eq "dsirx_top"} {
    read_liberty $::env(PARTITION_LIB)
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "SPEF $::env(SPEF) estimated from placement"
}
