source [file dirname [info script]]/setup.tcl

read_db $build/5_grt.odb
read_guides $build/5_grt.guide

# DETAILED ROUTE
# The router keeps to the global router's layers, with vias into the pins
# from M2 and M3.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer M3 \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antennas_route.rpt

save_stage 6_route
