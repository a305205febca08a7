# Uses two spares of the top as a metal-only change would: a NOR2 of group 031
# on two register outputs drives a new net, repeated by the buffer of group
# 035. Each spare's flag is cleared for the change and set again, as the
# mapping script does. The maps beside this script describe the result.
read_db $::env(ODB)
set block [ord::get_db_block]

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc use_spare {name pins} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in [$block getName]"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [net_named $net]
  }
  $inst setDoNotTouch 1
}

foreach source {{cfg_brightness[0]} {cfg_brightness[1]}} {
  if {[$block findNet $source] eq "NULL"} {
    error "no net $source in [$block getName]"
  }
}
use_spare spare_g031_nor2_0 {A cfg_brightness[0] B cfg_brightness[1] Y eco_test_clear}
use_spare spare_g035_buf {A eco_test_clear Y eco_test_clear_1}
puts "used spare_g031_nor2_0 and spare_g035_buf of [$block getName]"
write_db $::env(FAULT_ODB)
