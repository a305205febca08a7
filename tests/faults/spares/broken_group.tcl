# Plants one spare group at the core centre with a fault against each rule:
# a NAND2 short, an SLVT inverter, a buffer of high drive, an open gate input,
# a gate left movable, and a register with D open, QN unconnected and its
# clock taken behind a clock gate.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= ([$core yMin] + [$core yMax]) / 2 && ($y eq "" || $row_y < $y)} {
    set y $row_y
    set orient [$row getOrient]
  }
}

set gated NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gated eq "NULL"} {
  error "no clock gate in [$block getName]"
}

set low [odb::dbNet_create $block spare_g000_low]
set high [odb::dbNet_create $block spare_g000_high]
foreach {role master tie} {
  tielo TIELOx1_ASAP7_75t_L - tiehi TIEHIx1_ASAP7_75t_L - nand2_0 NAND2x1_ASAP7_75t_L low
  nor2_0 NOR2x1_ASAP7_75t_L high nor2_1 NOR2x1_ASAP7_75t_L high inv_0 INVx2_ASAP7_75t_L low
  inv_1 INVx2_ASAP7_75t_SL low buf BUFx12f_ASAP7_75t_L low aoi22 AOI22x1_ASAP7_75t_L low
  oai22 OAI22x1_ASAP7_75t_L high xor2 XOR2x1_ASAP7_75t_L low flop SDFHx1_ASAP7_75t_L -
} {
  set inst [odb::dbInst_create $block [$db findMaster $master] spare_g000_$role]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {$role eq "aoi22" ? "PLACED" : "FIRM"}]
  incr x [[$inst getMaster] getWidth]
  switch $role {
    tielo { [$inst findITerm L] connect $low }
    tiehi { [$inst findITerm H] connect $high }
    flop { [$inst findITerm CLK] connect $gated }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && !($role eq "nor2_0" && [[$iterm getMTerm] getName] eq "B")} {
          $iterm connect [expr {$tie eq "high" ? $high : $low}]
        }
      }
    }
  }
}
puts "planted group spare_g000 at [$block getName]"
write_db $::env(FAULT_ODB)
