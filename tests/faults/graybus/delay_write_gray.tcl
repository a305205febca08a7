# Puts a line of six delay cells in front of the synchroniser first stage of
# write_gray[0], so that its bit arrives well after the rest of the bus.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[regexp {^u_eb_read/g_write_sync\\?\[0\\?\]\.u_sync/stage1} [$inst getName]]} {
    set stage $inst
  }
}
if {![info exists stage]} {
  error "first stage of write_gray\[0\] not found"
}

set data [$stage findITerm D]
set net [$data getNet]
$data disconnect
set location [$stage getLocation]
for {set step 0} {$step < 6} {incr step} {
  set cell [odb::dbInst_create $block $master fault_delay_$step]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$step]
  [$cell findITerm Y] connect $net
}
$data connect $net
write_db $::env(FAULT_ODB)
