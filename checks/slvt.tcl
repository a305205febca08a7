read_db $::env(ODB)

# CELLS BY FLAVOUR
# Every standard cell with a signal pin counts, so taps and fill are left out,
# and so are macros.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set logic 1
      break
    }
  }
  if {!$logic} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
}
puts "FLAVOURS $counts"
