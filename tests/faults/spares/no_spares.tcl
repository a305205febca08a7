# Removes every spare cell and its tie nets, as in a layout from before the
# spare stage.
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed spare cells"
write_db $::env(FAULT_ODB)
