include = "signoff/dsirx_trio.limits.toml"
design = "designs/dsirx_trio.json"

[files]
synth = "build/dsirx_trio/synth/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["flow/constraints/dsirx_trio.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dsirx_trio.sdc"]

# Partition port budgets, derived from the top's front-end window and
# read-enable loop.
[[timing.port]]
name = "fe*"
input_ns = [0.15, 1.05]
against = "pin"

[[timing.port]]
name = "eb_*"
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.82]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.82]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The SRAM stands in the top-level RTL that the bench runs the partition in.
[[macro]]
name = "fakeram_256x64"
