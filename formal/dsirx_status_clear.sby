[tasks]
prove
cover
fault

[options]
prove: mode prove
cover: mode cover
cover: depth 4
fault: mode prove
fault: expect fail
timeout 60

[engines]
prove: abc pdr
fault: abc --keep-going pdr
cover: smtbmc yices

[script]
read_slang dsirx_status.sv dsirx_status_clear.sv
prep -top dsirx_status_clear

[files]
prove: rtl/top/dsirx_status.sv
cover: rtl/top/dsirx_status.sv
fault: build/formal/fault/rtl/top/dsirx_status.sv
formal/dsirx_status_clear.sv
