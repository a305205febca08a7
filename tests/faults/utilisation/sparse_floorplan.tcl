# Removes every second standard cell from a floorplan, so that its starting
# utilisation falls far below the target.
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells"
write_db $::env(FAULT_ODB)
