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

create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 70 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE SETTINGS
# Functional mode holds the scan multiplexers and the clock gates' test enables
# on their functional inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds scan_en high and both resets released, so that every chain
# shifts through scan flops only.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_core_n rst_rclk_n}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# The timing views are written with undriven clock ports, because
# write_timing_model adds the clock driver's delay to every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk rclk}]
}

source /opt/signoff/sdc.tcl

# FRONT END
# The front end launches on rclk and its window is given at the pin, so the
# partition's rclk insertion counts against it.
set front_end [get_ports {fe_state[*] fe_active}]
set_input_delay -clock rclk -min 150 $front_end
set_input_delay -clock rclk -max 1050 $front_end

# CORE SIDE
# The read-enable loop closes in one core_clk cycle across the top: 150 ps from
# a partition register to its pin, 400 ps over the top and 150 ps from the pin
# to a partition register. Uncertainty and setup are paid once for the whole
# loop, out of what the 700 ps leave, so the partition's inputs keep 150 ps
# after both and its outputs 150 ps after the uncertainty. The delays count
# from the mean arrival.
set core_outside [at_mean_arrival core_clk]
set core_outputs [get_ports {eb_* sts_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 785 [get_ports eb_rd_en]
set_input_delay {*}$core_outside -min 0 [get_ports eb_rd_en]
set_output_delay {*}$core_outside -max 820 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# SCAN
# Chains 0 to 4 shift on rclk, chain 5 on core_clk. Half of the period is left
# outside in every mode.
set rclk_outside [at_mean_arrival rclk]
for {set chain 0} {$chain < 6} {incr chain} {
  if {$chain < 5} {
    set outside $rclk_outside
    set half [expr {$rclk_period / 2}]
  } else {
    set outside $core_outside
    set half [expr {$core_period / 2}]
  }
  set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# SCAN ENABLE
# The flow leaves scan_en free, so its nets to the scan multiplexers and the
# clock gates' test enables get a delay on each clock for repair. It is a
# static tester signal that never changes within a shift or capture, so its
# paths from one clock to registers of the other are false.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$rclk_outside -max [expr {$rclk_period / 2}] -add_delay [get_ports scan_en]
  set_input_delay {*}$rclk_outside -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks rclk]
  set_false_path -from [get_clocks rclk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# RESETS
# Both reset ports are asynchronous and reach only the clear pins of reset
# synchronisers. They are bounded like a crossing, with no hold check.
set reset_ports [get_ports {rst_core_n rst_rclk_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS
# Every crossing between rclk and core_clk enters the first stage of a dsirx_sync
# wrapper, the register stage1 without an asynchronous clear (the reset
# synchronisers have one). cfg_scramble_en is a static setting that enters such
# a stage straight from its pin, so it has no input delay. Each is bounded to
# 700 ps from launch, clock latency aside, with no hold check.
set sync_first [get_cells -hierarchical -filter "ref_name !~ DFFASR*" */stage1*]
set sync_data [get_pins -of_objects $sync_first -filter "lib_pin_name == D"]
set_max_delay 700 -ignore_clock_latency -to $sync_data
set_false_path -hold -to $sync_data

# The input itself has no clock, so the bound also starts at the pin.
set_max_delay 700 -ignore_clock_latency -from [get_ports cfg_scramble_en]
set_false_path -hold -from [get_ports cfg_scramble_en]

# The EB storage is written on rclk and read on core_clk by the fetch registers,
# without a synchroniser: an entry is read only after its write pointer has
# passed the synchronisers. It is bounded like them.
set eb_storage {}
foreach register [all_registers -cells] {
  if {[string match u_eb_array/* [get_full_name $register]]} {
    lappend eb_storage $register
  }
}
set_max_delay 700 -ignore_clock_latency -from $eb_storage -to [get_clocks core_clk]
set_false_path -hold -from $eb_storage -to [get_clocks core_clk]
