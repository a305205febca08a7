include = "signoff/dsirx_trio.limits.toml"
design = "designs/dsirx_trio.json"

[files]
synth = "build/dsirx_trio/synth/1_2_yosys.v"
odb = "build/dsirx_trio/6_final.odb"
gds = "build/dsirx_trio/6_final.gds"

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

# Scan chains are stitched after placement. The RTL ties the scan outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power from the sustained workload, all four trios at the full rate, inside
# the burst and clear of reset and the idle tail.
[power]
workload = "test=workload"
from_ns = 1000
to_ns = 5000

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["cfg_scramble_en"]
to = ["u_descrambler.u_scramble_sync.stage1"]
reason = "static setting from the top's configuration registers, taken into rclk at the start of a burst"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.read_gray", "u_eb_write.write_gray", "u_eb_write.overflow"]
reason = "EB pointers in a Gray code that changes one bit a step, and the sticky overflow flag"

[[crossing]]
scheme = "reset"
from = ["rst_rclk_n", "rst_core_n"]
reason = "asynchronous reset ports, each released through a two-stage reset synchroniser of its domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stretch", "u_reset.u_core_to_rclk.q", "u_reset.u_rclk_reset_sync.rst_sync_n", "u_reset.u_rclk_to_core.q"]
reason = "a reset of either domain reaches the other side of the EB through a synchroniser of that side, and its release is echoed back"

[[crossing]]
scheme = "qualified"
from = ["u_eb_array.g_entry[*].data"]
to = ["u_eb_read.ring"]
reason = "EB words are written on rclk and read on core_clk only after the write pointer that covers them has passed its synchronisers"
