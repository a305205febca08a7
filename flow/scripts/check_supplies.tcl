# SUPPLY CHECK
# Every supply pin sits on its net and each net's grid reaches every cell.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
