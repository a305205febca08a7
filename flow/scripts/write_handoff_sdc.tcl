source [file dirname [info script]]/setup.tcl

# RESOLVED CONSTRAINTS
# The project SDC is read as sign-off reads it, on the routed database with
# its parasitics and the tree built, so that every port delay given against
# the mean clock arrival names its reference register. write_sdc then gives
# the same constraints without the helper that found them.
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF)
# One file a corner: the register nearest the mean is not the same one at
# every corner, and at FF the top's SS choice moved a port budget by 3.3 ps.
set sdc $handoff/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $sdc.body

# HEADER
# The SDC is in the cells' units, so it states them, and a session whose
# first library has other units warns instead of misreading every number.
set body [open $sdc.body]
set text [read $body]
close $body
file delete $sdc.body
set out [open $sdc w]
puts $out "# $level, $mode mode, $corner corner, for the routed layout with its clock tree built."
puts $out "# Written by flow/scripts/write_handoff_sdc.tcl from $::env(SDC_FILE)."
puts $out "# Port delays given against the registers' mean clock arrival name the"
puts $out "# register nearest that mean at $corner as their -reference_pin."
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
