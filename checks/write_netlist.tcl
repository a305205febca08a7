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
