name,figure,value
dsirx_top,bench_trio_gbps,13.718
dsirx_top,cell_area_um2,1797.82
dsirx_top,core_area_um2,38505.2
dsirx_top,die_area_um2,40480.6
dsirx_top,excepted_endpoints,36
dsirx_top,exceptions,7
dsirx_top,hold_slack_ns,0.007412
dsirx_top,max_delays_ns,0.7
dsirx_top,period_ns,1
dsirx_top,power_mw,81.0302
dsirx_top,setup_slack_ns,0.064105
dsirx_top,synth_cells,8489
dsirx_top,timed_endpoints,8404
dsirx_top,wire_length_um,189274
dsirx_top_eco2,bench_trio_gbps,13.718
dsirx_top_eco2,cell_area_um2,1797.82
dsirx_top_eco2,core_area_um2,38505.2
dsirx_top_eco2,die_area_um2,40480.6
dsirx_top_eco2,excepted_endpoints,36
dsirx_top_eco2,exceptions,7
dsirx_top_eco2,hold_slack_ns,0.007411
dsirx_top_eco2,max_delays_ns,0.7
dsirx_top_eco2,period_ns,1
dsirx_top_eco2,power_mw,81.031
dsirx_top_eco2,setup_slack_ns,0.063856
dsirx_top_eco2,synth_cells,8488
dsirx_top_eco2,timed_endpoints,8404
dsirx_top_eco2,wire_length_um,189789
dsirx_trio,bench_trio_gbps,13.718
dsirx_trio,cell_area_um2,2018.34
dsirx_trio,core_area_um2,2881.94
dsirx_trio,die_area_um2,3131.78
dsirx_trio,excepted_endpoints,416
dsirx_trio,exceptions,11
dsirx_trio,hold_slack_ns,0.004671
dsirx_trio,max_delays_ns,0.7
dsirx_trio,period_ns,1
dsirx_trio,power_mw,2.71802
dsirx_trio,setup_slack_ns,0.011259
dsirx_trio,synth_cells,11893
dsirx_trio,timed_endpoints,11676
dsirx_trio,wire_length_um,103294
