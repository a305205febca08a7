source [file dirname [info script]]/setup.tcl

open_stage $build/2_scan_swap.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top logic gets the partition's lower grid: followpins on M1 and M2 and
# straps on M5 and M6. M7 straps pick up the partitions' M6 pins and the SRAM
# grid, and the M8 and M9 mesh over the whole die feeds them from the bumps.
# The via pitches keep the V6 and V8 arrays at the deck's cut spacing. The M8
# and M9 pairs stand every 6.48 um: at 10.8 um the SRAM row, which draws most
# of the top's current at the far side of the bump rows, dropped 2.9%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.48 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.48 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Every fakeram supply pin is an M4 rail across the macro. The M5 and M6 straps
# cross it over the whole macro and join the M7 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# PARTITION GRID
# The core straps stop half a placement halo from each partition. With the
# full halo they stopped short of the first row above it, whose VSS rail then
# fed its cells over 80 um of M2 (5.7% drop at the east end).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells dsirx_trio -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file dirname [info script]]/check_supplies.tcl
save_stage 3_pdn
