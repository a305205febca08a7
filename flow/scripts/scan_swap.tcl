source [file dirname [info script]]/setup.tcl

open_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every rising-edge flop without an asynchronous pin becomes the scan flop of
# its drive strength and flavour. The reset synchronisers use flops with an
# asynchronous clear, which have no scan twin, so they stay as they are.
# SDFH has QN only: a flop with Q gets an inverter behind its QN.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept {}
foreach inst [flops] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set group [$inst getGroup]
  if {[$inst findITerm QN] ne "NULL"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    incr inverted
  }
  odb::dbInst_destroy $inst

  # The scan input follows the data input until the chains are stitched.
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $inverted with an output inverter, [llength $kept] kept"
foreach entry $kept {
  puts "  kept $entry"
}
foreach entry $kept {
  if {![string match *DFFASRHQN* $entry]} {
    error "flop without a scan twin: $entry"
  }
}

check_constraints
save_stage 2_scan_swap
