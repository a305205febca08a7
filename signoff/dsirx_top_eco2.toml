include = "signoff/dsirx_top.limits.toml"
design = "eco/dsirx_top_eco2.json"

# LAYOUT
# The base's routed top with ECO 2 made in metal on its spares, and the
# patched RTL's synthesis, which the equivalence check compares it with.
[files]
synth = "build/dsirx_top_eco2/synth/1_2_yosys.v"
odb = "build/dsirx_top_eco2/6_final.odb"
gds = "build/dsirx_top_eco2/6_final.gds"

# FROZEN LAYOUT AND ECO GOALS
# ECO 2 is made in metal alone: the base's cells, fill included, stay where
# they are, and only the patch's nets are routed again, on M2 and M3. M1 to
# M4 are not held: a VIA12's M1 enclosure can reach past the end of a cell's
# pin, and the old wires of three patch nets ran on M4.
[frozen]
start = "build/dsirx_top/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch's own nets, counted from the map: eight new nets (the repeated
# clear among them), four source nets that gain a load, the old clear leaf
# that loses the sticky bits, and seven group tie nets.
[[goal]]
figure = "nets_rerouted"
max = 20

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

# FUNCTION
# The design is the frozen RTL with the patches of eco/, in build/eco2/src
# (make eco2-sources). Mutants are drawn in the DCS block and the status
# block, which are all that ECO 2 changes besides one net of the top, and in
# the top's own connections, which cannot be kept. Every other block is
# simulated as written, with the modules inside it.

[[mutants.keep]]
module = "dsirx_clock_gate"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_reset_sync"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_sram_256x64"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_deskew"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_merge"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_payload_crc"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_line_buffer"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

[[mutants.keep]]
module = "dsirx_trio"
reason = "unchanged by ECO 2, and judged with the whole design at the sign-off of the base top and the partition"

# PLANTED FAULTS
# The release 2.0 rule, in which only bit 0 clears the sticky bits, planted in
# the patched copy with no fuzz.
[[fault]]
name = "eco2_old_clear"
build = "rm -rf build/eco2/src && make --no-print-directory eco2-sources && patch -p1 -d build/eco2/src --batch --forward --fuzz=0 < tests/faults/eco2/old_clear.patch"
fails = "bench"
