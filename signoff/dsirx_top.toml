include = "signoff/dsirx_top.limits.toml"
design = "designs/dsirx_top.json"

[files]
synth = "build/dsirx_top/synth/1_2_yosys.v"

# The partition's hand-off views, written from its routed database.
[[macro]]
name = "dsirx_trio"
lef = "build/dsirx_trio/views/dsirx_trio.lef"
gds = "build/dsirx_trio/6_final.gds"
lib = { slow = "build/dsirx_trio/views/dsirx_trio_SS.lib", typical = "build/dsirx_trio/views/dsirx_trio_TT.lib", fast = "build/dsirx_trio/views/dsirx_trio_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/dsirx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dsirx_top.sdc"]

# Shift mode keeps the functional port budgets against its 10 ns clocks.
[[timing.port]]
name = "fe*"
modes = ["shift"]
input_ns = [0.15, 1.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "lb_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 5.0

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 5.0

# Clocks, resets and scan ports.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
