source [file dirname [info script]]/setup.tcl

read_db $build/6_eco.odb

# FILL
# Every gap in the rows gets a filler of its neighbours' flavour, so that the
# wells, implants and rails run through. Decap cells are left out, because
# placed after routing they can break spacing to the wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose -report_file_name $build/reports/placement_final.rpt
source [file dirname [info script]]/check_supplies.tcl

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# SIGN-OFF TIMING OF THE FLOW
# Extracted parasitics, read for each corner, with the tree built.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $build/6_final.spef
}
report_clocks 6_final
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical_final.rpt
report_design_area
