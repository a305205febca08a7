[tasks]
prove
cover
fault

[options]
prove: mode prove
cover: mode cover
cover: depth 26
fault: mode prove
fault: expect fail
timeout 120

[engines]
prove: abc pdr
fault: abc --keep-going pdr
cover: smtbmc yices

[script]
read_slang dsirx_pkg.sv dsirx_clock_gate.sv clock_gate_cell.sv dsirx_deskew.sv dsirx_merge.sv dsirx_payload_crc.sv dsirx_dcs_config.sv dsirx_line_buffer.sv dsirx_unpack.sv dsirx_lb_writer.sv dsirx_lb_reader.sv dsirx_status_events.sv
prep -top dsirx_status_events
# The RTL's own assertions rest on the read gaps and the reader, which the
# bench supplies, so only the harness's are kept. The reader's slot flags are
# free, which covers every behaviour of the read port.
chformal -remove t:$check a:src=dsirx_status_events.sv* %d
cutpoint w:u_line_buffer.read_busy

# Flops behind a clock gate become enable flops of the formal step. The run
# stops if a gated clock reaches anything but the clock pin of a plain flop.
select -set gated t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
select -assert-none t:ICGx1_ASAP7_75t_R %co1:+[GCLK] %co1 t:* %i t:ICGx1_ASAP7_75t_R @gated %u %d
techmap -map clock_gate_enable.v @gated
techmap -map clock_gate_enable.v t:ICGx1_ASAP7_75t_R

[files]
rtl/common/dsirx_pkg.sv
rtl/common/dsirx_clock_gate.sv
rtl/top/dsirx_deskew.sv
rtl/top/dsirx_merge.sv
prove: rtl/top/dsirx_payload_crc.sv
cover: rtl/top/dsirx_payload_crc.sv
fault: build/formal/early_clear/rtl/top/dsirx_payload_crc.sv
rtl/top/dsirx_dcs_config.sv
rtl/top/dsirx_line_buffer.sv
rtl/top/dsirx_unpack.sv
rtl/top/dsirx_lb_writer.sv
rtl/top/dsirx_lb_reader.sv
formal/clock_gate_cell.sv
formal/clock_gate_enable.v
formal/dsirx_status_events.sv
