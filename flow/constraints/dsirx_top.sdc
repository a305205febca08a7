# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without one, at the
# functional periods and with scan_en free, so that repair also sees the shift
# paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
set core_period 1000
set rclk_period 2333
if {$mode eq "shift"} {
  set core_period 10000
  set rclk_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach trio {0 1 2 3} {
  create_clock -name rclk$trio -period $rclk_period [get_ports rclk$trio]
  set_clock_uncertainty -setup 70 [get_clocks rclk$trio]
  set_clock_uncertainty -hold 8 [get_clocks rclk$trio]
}

# At the top, rclk times only the front-end and scan ports into and out of
# the partitions. The flow repairs their hold with 20 ps more in hand, because
# the routed scan inputs came out 18 ps faster than the global route's
# estimate and missed hold at FF.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 28 [get_clocks rclk*]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer SRAM has a typical view only, so its delays get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE SETTINGS
# Functional mode holds the scan multiplexers and the clock gates' test enables
# on their functional inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds scan_en high and every reset released, so that every chain
# shifts through scan flops only.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_core_n rst_rclk*_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONT END
# Each front end launches on its own rclk and its window is given at the pins,
# so the rclk insertion counts against it. In shift mode the capture registers
# take their scan inputs, and the front end is timed from the mean arrival like
# every other port.
foreach trio {0 1 2 3} {
  set front_end [get_ports "fe${trio}_state\[*\] fe${trio}_active"]
  if {$mode eq "shift"} {
    set launch [at_mean_arrival rclk$trio]
  } else {
    set launch [list -clock rclk$trio]
  }
  set_input_delay {*}$launch -min 150 $front_end
  set_input_delay {*}$launch -max 1050 $front_end
}

# LINE-BUFFER READ PORT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports lb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports lb_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {lb_valid lb_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {lb_valid lb_data[*]}]

# CONFIGURATION AND STATUS
set_output_delay {*}$core_outside -max 550 [get_ports {cfg_* sts_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_* sts_*}]

# SCAN
# Chain 6K+c belongs to partition K, on rclkK for c = 0 to 4 and on core_clk
# for c = 5. Chains 24 to 26 are the top's own, on core_clk. Half of the
# period is left outside in every mode. The flow repairs the scan inputs on
# core_clk with 10 ps more hold in hand: their budget counts from the
# register nearest the mean, which the flow picks over SS and FF together and
# sign-off at each corner alone, and scan_in[25] kept only 0.9 to 1.2 ps at FF
# in sign-off after 15 ps at global route (experiments b2 and b5).
for {set chain 0} {$chain < 27} {incr chain} {
  set trio [expr {$chain / 6}]
  if {$chain < 24 && $chain % 6 < 5} {
    set outside [at_mean_arrival rclk$trio]
    set half [expr {$rclk_period / 2.0}]
    set early 0
  } else {
    set outside $core_outside
    set half [expr {$core_period / 2.0}]
    set early [expr {$mode eq "flow" ? -10 : 0}]
  }
  set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min $early [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# SCAN ENABLE
# The flow leaves scan_en free, so its nets to the scan multiplexers, the clock
# gates' test enables and the partitions get a delay on each clock for repair.
# It is a static tester signal that never changes within a shift or capture, so
# its paths from one clock to registers of another are false. It settles
# cycles before the first edge after a switch, so a tenth of the period is
# left outside. Half, as on scan_in, failed every clock gate's test enable,
# whose clock pin sits near the root of the tree.
if {$mode eq "flow"} {
  set scan_clocks [list core_clk rclk0 rclk1 rclk2 rclk3]
  foreach clock $scan_clocks {
    set period [expr {$clock eq "core_clk" ? $core_period : $rclk_period}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {$period / 10}] -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
  }
  foreach launch $scan_clocks {
    foreach capture $scan_clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
      }
    }
  }
}

# CONFIGURATION CROSSING
# cfg_scramble_en is a static setting from a core_clk register that each
# partition takes into its own rclk domain through a synchroniser, at the start
# of a burst. It is bounded like the partitions' crossings, with no hold check.
set scramble_pins [get_pins u_trio*/cfg_scramble_en]
set_max_delay 700 -ignore_clock_latency -to $scramble_pins
set_false_path -hold -to $scramble_pins

# RESETS
# The reset ports are asynchronous. rst_core_n reaches the clear pins of the
# top's reset synchroniser and, like each rst_rclkK_n, a partition that
# synchronises it itself. Both are bounded like a crossing, with no hold check.
set reset_ports [get_ports {rst_core_n rst_rclk*_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
