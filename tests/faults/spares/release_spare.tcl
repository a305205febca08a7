# Leaves the buffer of group 035 movable and without its do-not-touch flag
# after its use, as if the mapping script had stopped before setting it again.
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_g035_buf]
if {$inst eq "NULL"} {
  error "no spare spare_g035_buf in [$block getName]"
}
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
puts "released spare_g035_buf of [$block getName]"
write_db $::env(FAULT_ODB)
