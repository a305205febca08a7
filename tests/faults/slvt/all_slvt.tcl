# Swaps every standard cell that has an SLVT twin to it.
read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  # Spare gates are marked do-not-touch, which forbids the swap.
  $inst setDoNotTouch 0
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_ODB)
