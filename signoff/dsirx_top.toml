include = "signoff/dsirx_top.limits.toml"
design = "designs/dsirx_top.json"

[files]
synth = "build/dsirx_top/synth/1_2_yosys.v"
odb = "build/dsirx_top/6_final.odb"
gds = "build/dsirx_top/6_final.gds"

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

# The top is fed from bumps on M9 at assumed positions, which the integration
# notes state. The points lie on the M9 straps under each 16 um pad. Written
# by flow/scripts/bump_sources.tcl from the top's power grid.
# Bumps (net, centre x and y in um): VDD 31.9 38.9, VSS 71.9 38.9, VDD 111.9 38.9, VSS 151.9 38.9, VDD 191.9 38.9, VSS 231.9 38.9, VDD 271.9 38.9, VSS 311.9 38.9, VSS 31.9 78.9, VDD 71.9 78.9, VSS 111.9 78.9, VDD 151.9 78.9, VSS 191.9 78.9, VDD 231.9 78.9, VSS 271.9 78.9, VDD 311.9 78.9
sources.VDD = [["M9", 39.760, 31.860], ["M9", 39.760, 38.860], ["M9", 39.760, 45.860], ["M9", 33.280, 31.860], ["M9", 33.280, 38.860], ["M9", 33.280, 45.860], ["M9", 26.800, 31.860], ["M9", 26.800, 38.860], ["M9", 26.800, 45.860], ["M9", 117.520, 31.860], ["M9", 117.520, 38.860], ["M9", 117.520, 45.860], ["M9", 111.040, 31.860], ["M9", 111.040, 38.860], ["M9", 111.040, 45.860], ["M9", 104.560, 31.860], ["M9", 104.560, 38.860], ["M9", 104.560, 45.860], ["M9", 195.280, 31.860], ["M9", 195.280, 38.860], ["M9", 195.280, 45.860], ["M9", 188.800, 31.860], ["M9", 188.800, 38.860], ["M9", 188.800, 45.860], ["M9", 279.520, 31.860], ["M9", 279.520, 38.860], ["M9", 279.520, 45.860], ["M9", 273.040, 31.860], ["M9", 273.040, 38.860], ["M9", 273.040, 45.860], ["M9", 266.560, 31.860], ["M9", 266.560, 38.860], ["M9", 266.560, 45.860], ["M9", 78.640, 71.860], ["M9", 78.640, 78.860], ["M9", 78.640, 85.860], ["M9", 72.160, 71.860], ["M9", 72.160, 78.860], ["M9", 72.160, 85.860], ["M9", 65.680, 71.860], ["M9", 65.680, 78.860], ["M9", 65.680, 85.860], ["M9", 156.400, 71.860], ["M9", 156.400, 78.860], ["M9", 156.400, 85.860], ["M9", 149.920, 71.860], ["M9", 149.920, 78.860], ["M9", 149.920, 85.860], ["M9", 234.160, 71.860], ["M9", 234.160, 78.860], ["M9", 234.160, 85.860], ["M9", 227.680, 71.860], ["M9", 227.680, 78.860], ["M9", 227.680, 85.860], ["M9", 318.400, 71.860], ["M9", 318.400, 78.860], ["M9", 318.400, 85.860], ["M9", 311.920, 71.860], ["M9", 311.920, 78.860], ["M9", 311.920, 85.860], ["M9", 305.440, 71.860], ["M9", 305.440, 78.860], ["M9", 305.440, 85.860]]
sources.VSS = [["M9", 75.440, 31.860], ["M9", 75.440, 38.860], ["M9", 75.440, 45.860], ["M9", 68.960, 31.860], ["M9", 68.960, 38.860], ["M9", 68.960, 45.860], ["M9", 159.680, 31.860], ["M9", 159.680, 38.860], ["M9", 159.680, 45.860], ["M9", 153.200, 31.860], ["M9", 153.200, 38.860], ["M9", 153.200, 45.860], ["M9", 146.720, 31.860], ["M9", 146.720, 38.860], ["M9", 146.720, 45.860], ["M9", 237.440, 31.860], ["M9", 237.440, 38.860], ["M9", 237.440, 45.860], ["M9", 230.960, 31.860], ["M9", 230.960, 38.860], ["M9", 230.960, 45.860], ["M9", 224.480, 31.860], ["M9", 224.480, 38.860], ["M9", 224.480, 45.860], ["M9", 315.200, 31.860], ["M9", 315.200, 38.860], ["M9", 315.200, 45.860], ["M9", 308.720, 31.860], ["M9", 308.720, 38.860], ["M9", 308.720, 45.860], ["M9", 36.560, 71.860], ["M9", 36.560, 78.860], ["M9", 36.560, 85.860], ["M9", 30.080, 71.860], ["M9", 30.080, 78.860], ["M9", 30.080, 85.860], ["M9", 114.320, 71.860], ["M9", 114.320, 78.860], ["M9", 114.320, 85.860], ["M9", 107.840, 71.860], ["M9", 107.840, 78.860], ["M9", 107.840, 85.860], ["M9", 198.560, 71.860], ["M9", 198.560, 78.860], ["M9", 198.560, 85.860], ["M9", 192.080, 71.860], ["M9", 192.080, 78.860], ["M9", 192.080, 85.860], ["M9", 185.600, 71.860], ["M9", 185.600, 78.860], ["M9", 185.600, 85.860], ["M9", 276.320, 71.860], ["M9", 276.320, 78.860], ["M9", 276.320, 85.860], ["M9", 269.840, 71.860], ["M9", 269.840, 78.860], ["M9", 269.840, 85.860]]

# CROSSINGS
# Inside each partition, the resets and the scrambling setting pass through
# the partition's own synchronisers, which its own sign-off checks. At the top
# they end on the partition's pins.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.rst_sync_n", "u_reset_sync.stage1"]
reason = "asynchronous reset port, released through the top's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rclk*_n"]
to = ["u_trio*.rst_core_n", "u_trio*.rst_rclk_n"]
reason = "asynchronous reset ports into each partition, which releases them through a two-stage reset synchroniser of each of its domains"

[[crossing]]
scheme = "static"
from = ["u_dcs_config.cfg_scramble_en"]
to = ["u_trio*.cfg_scramble_en"]
reason = "static DCS setting, changed only between bursts, taken into rclk by a synchroniser inside each partition"

# PLANTED FAULTS
# The status clear of releases 1.0 and 1.1, planted with no fuzz, so that a
# later change to the status block stops the build instead of planting it
# elsewhere.
[[fault]]
name = "old_clear"
build = "patch -p1 --batch --forward --fuzz=0 < tests/faults/bench/old_clear.patch"
fails = "bench"

# A read side that keeps up with 98.7% of the link rate. The EBs absorb the
# lag over the workload burst, so every line arrives and only the throughput
# figure shows it.
[[fault]]
name = "slow_read"
build = "patch -p1 --batch --forward --fuzz=0 < tests/faults/bench/slow_read.patch"
fails = "bench:run/test=workload"

# The abort on the level of a trio's overflow status, which the model check
# found to lose the next burst. The replay of its case in the skew run shows it.
[[fault]]
name = "overflow_level"
build = "patch -p1 --batch --forward --fuzz=0 < tests/faults/bench/overflow_level.patch"
fails = "bench:run/test=skew"
