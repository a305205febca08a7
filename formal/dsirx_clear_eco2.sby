[tasks]
prove
cover
fault

[options]
prove: mode prove
cover: mode cover
cover: depth 8
fault: mode prove
fault: expect fail
timeout 120

[engines]
prove: abc pdr
fault: abc --keep-going pdr
cover: smtbmc yices

[script]
read_slang dsirx_clock_gate.sv clock_gate_cell.sv dsirx_dcs_config.sv dsirx_status.sv dsirx_clear_eco2.sv
prep -top dsirx_clear_eco2

# Flops behind a clock gate become enable flops of the formal step. The run
# stops if a gated clock reaches anything but the clock pin of a plain flop.
select -set gated t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
select -assert-none t:ICGx1_ASAP7_75t_R %co1:+[GCLK] %co1 t:* %i t:ICGx1_ASAP7_75t_R @gated %u %d
techmap -map clock_gate_enable.v @gated
techmap -map clock_gate_enable.v t:ICGx1_ASAP7_75t_R

[files]
build/eco2/src/rtl/common/dsirx_clock_gate.sv
prove: build/eco2/src/rtl/top/dsirx_dcs_config.sv
cover: build/eco2/src/rtl/top/dsirx_dcs_config.sv
fault: build/formal_eco2/fault/rtl/top/dsirx_dcs_config.sv
build/eco2/src/rtl/top/dsirx_status.sv
formal/clock_gate_cell.sv
formal/clock_gate_enable.v
formal/dsirx_clear_eco2.sv
