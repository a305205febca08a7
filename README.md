# Dolores-DSIRX

Dolores-DSIRX is the four-trio MIPI C-PHY DSI-2 receiver of a mobile display
driver IC, built in the ASAP7 kit at a 1.0 GHz core clock. Each trio runs on its
own recovered clock in a hardened partition (`dsirx_trio`, placed four times)
that decodes wire states into words, aligns, maps, descrambles and checks them
and writes them into an elastic buffer. The top (`dsirx_top`) deskews the four
buffers, merges them into one 64-bit stream, checks the payload CRC, unpacks
RGB888, RGB101010 and compressed lines into a line buffer of nine 256x64 SRAMs,
and takes its configuration from DCS long writes in the stream.

<img src="runs/dsirx_top_routed.png" alt="Top level, routed (run t26)" width="640">

**Status: signed off, release 2.2 (tag `v2.2`).** Its RTL is frozen at
`eb54098` (specification, RTL freeze), and its layout was built by run t26,
a clean build of `afe4cec`. The partition, the base top and the top with
ECO 2 give SIGNOFF PASS, with 8 of 8 own checks on both tops, and
`signoff run --release` gives SIGNOFF PASS on all three (Releases; the `rtl`
check's two verdicts on the same inputs are under Known weaknesses). The
hand-off views, both maximum-skew runs and the Gray-bus report are t26's,
and so are the figures below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| per-trio throughput | 13.7 Gb/s | 13.718 Gb/s | bench `workload`, from the edges at which `sts_lines_written` counts lines 1 and 6; sign-off of run t26 |
| partition setup and hold, SS and FF | met | +11.3 ps setup (SS), +4.7 ps hold (FF) | t26 |
| top setup and hold, SS and FF | met | +64.1 ps setup (SS), +7.4 ps hold (FF) | t26 |
| read-enable loop, flat, extracted | 1,000 ps | +323.3 ps (SS) | t26 |
| front-end hold at SS, flat | met | +49.9 ps | t26 |
| flat timing, both levels, SS and FF | met | setup +60.4 ps (SS), hold +6.1 ps (FF) | t26 |
| `rclk` insertion and skew (partition pin) | 350 ps, 80 ps | 264.2 ps, 63.8 ps | t26 |
| `core_clk` insertion and skew, flat | 600 ps, 100 ps | 409.3 ps; 80.0 ps (SS), 56.1 ps (FF) | t26 |
| Gray bus spread, SS and FF, each instance | 150 ps | 37.1 ps (SS), 18.4 ps (FF) | t26, `runs/dsirx_graybus.rpt` |
| Gray bus launch to first stage | 700 ps | 203.2 ps (SS), 102.2 ps (FF) | t26, `runs/dsirx_graybus.rpt` |
| SLVT share | at most 35% | 24.4% partition, 0.3% top, 19.6% all levels | t26 |
| static IR drop, partition | 0.5% | 0.35% | t26 |
| static IR drop, top | 2.5% | 2.00% | t26 |
| DRC and LVS, both levels | clean | passed | t26 |
| partition starting utilisation | 58% | 58.4% | t26 |
| clock pin slew, TT | 60 ps | top 19.8 ps, partition 56.5 ps | t26 |
| port register skew, top | 50 ps | 47.2 ps (SS), 8.2 ps (FF) | t26 |
| data pin slew, SS | 320 ps | top 294.9 ps, partition 315.0 ps | t26 |
| top starting utilisation | 52% | 52.2% | t26 |
| die area, partition and top | 3,160 um2, 40,900 um2 | 3,131.8 um2, 40,480.6 um2 | t26 |
| spare cells, partition | at least 1% of placed cells | 215 in 20 groups (15 registers), 1.68% | t26 |
| spare spread, partition | 15 um | 13.9 um | t26 |
| spare cells, top | at least 2% of its own placed cells | 633 in 62 groups (13 registers), 4.90% | t26 |
| spare spread, top | 25 um | 22.9 um | t26 |
| final utilisation with and without spares | | partition 70.5% and 69.6%, top 53.9% and 53.7% | t26 |
| power, top with four partitions | | 81.0 mW | t26 |
| maximum skew, 36 words, 12 seeds | every line intact | 36 of 36 runs passed, `runs/maxskew.txt` | t26 netlists |
| maximum skew with ECO 2, 36 words, 12 seeds | every line intact | 36 of 36 runs passed, `runs/maxskew_eco2.txt` | t26 netlists, patched RTL |
| cells, all levels | 93,000 planned | 51,954 (4 x 11,138 + 7,402 logic cells, spares aside) | t26 |

Runs are described in `runs/runs.rst`, and each figure comes from the commit
that the run table names. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates. The verification figures are in
`doc/verification.rst`. `runs/signoff.csv` holds the figures that the
sign-off command recorded in run t26. The clock figures count the spare
registers. The partition's worst clock pin slew at TT is 56.5 ps of its
60 ps in t26, at `u_eb_array/g_entry[10].data[30]`, on a gated leaf of the
elastic buffer, and its worst data pin slew at SS is 315.0 ps of 320 ps, so
both limits are near. The two pull against each other: splitting every wide
gated leaf in two, tried on t14's placement, took the clock pin to 36.4 ps
but pushed 27 EB data pins over the 320 ps limit (`runs/runs.rst`, c1). At
the top, the clock gate of the 64 `lb_data` registers
(`u_line_buffer/u_reader/u_output_gate/u_icg`) is clocked 68.7 ps before the
mean of the top's registers at SS; it is not a port register, so the own
check reports it without judging it, and the registers behind it are within
the port skew above.

Where a target has no sign-off check, the project's own scripts in `checks/`
measure it: flat clock insertion and skew, Gray bus spread and delay, flat timing
across the hierarchy, SLVT share, utilisation, the spare groups' count, mix and
spread, a scan shift through every chain and a four-state run.

## Spare cells

Both levels carry spare groups for later metal-only changes. Each group holds
two NAND2, two NOR2, two inverters, a BUFx4, an AOI22, an OAI22 and an XOR2,
all LVT, with their inputs on the group's own tie pair and their outputs
open, and a scan register (SDFHx1, D tied) where at least four registers of
the level's ungated functional clock lie within 10 um. The flow places the
groups after global placement on a staggered pattern (stage `4_spares`,
`flow/scripts/spares.tcl`), fixed, and stitches the spare registers into
their clock's scan chains. The specification's section Spare cells gives the
rules, and the own check `spares` measures them on the final databases.

| level | groups | spare cells | spare registers | share of placed cells | spread | utilisation with, without spares |
|---|---|---|---|---|---|---|
| `dsirx_trio` | 20 | 215 | 15 | 1.68% of 12,778 (at least 1%) | 13.9 um (at most 15) | 70.5%, 69.6% |
| `dsirx_top` | 62 | 633 | 13 | 4.90% of 12,926 (at least 2%) | 22.9 um (at most 25) | 53.9%, 53.7% |

Figures from the own check `spares` on the final databases of run t26.
Placed cells are the level's own cells with a signal pin, ties and spares
included. Every group has the full mix, and every spare gate and tie is
fixed and marked do-not-touch.

<img src="runs/dsirx_trio_spares.png" alt="Partition with its spare groups (run t26)" width="480">
<img src="runs/dsirx_top_spares.png" alt="Top with its spare groups (run t26)" width="640">

## ECO 1 (release 1.2)

Release 1.2 shipped the frozen top's routed database with ECO 1, a scripted
functional ECO that copied the status block's new cones into the routed
database (specification, ECO 1). Release 2.0 has the change in its RTL, so the
ECO's configuration and patches are no longer in the repository. Release 1.2
is rebuilt from its tag: `git checkout v1.2`, then `make -j2 signoff` and
`make handoff` as its README says. The ECO stage's scripts
(`flow/scripts/eco_cones.py`, `flow/scripts/eco_top.tcl`) stay for a later
functional change.

## ECO 2 (releases 2.1 and 2.2)

ECO 2 gives the status clear (DCS 0xB1) a second bit: a write with bits 1:0
= 10 clears the sticky `sts_overflow` bits and leaves the error counters
counting (interface specification, Status clear). It is made in metal alone
on the base's routed top: release 2.1 made it on release 2.0.1's layout,
release 2.2 on the base laid out again in run t26. Every cell of the base
stays where it is, fill included, and the partition does not change. The RTL
change is a set of patches in `eco/` that make applies to a copy of the
RTL, bench and model, so HEAD builds the base first and then the top with
ECO 2 (specification, ECO 2 and ECO 2 layout). On t26's base the map stage
chose the same spares as on release 2.0.1's, and the map equals the
committed one.

The gate patch (`eco/eco2_gates.tsv`) is written by hand in the spare
groups' cell types. Stage `eco2_map` maps it onto the nearest free spares and
checks the map against the committed `eco/dsirx_top_eco2.map`. Stage
`eco2_route` routes only the 20 nets whose pins changed, on M2 and M3, with
every other net held. Stage `6_final` of `build/dsirx_top_eco2` takes their
wiring into the mapped database. Repair, resizing and legalisation do not
run.

| gate | cell | spare | distance (um) | nets |
|---|---|---|---|---|
| `write_select` | NOR2x1 | `spare_g043_nor2_0` | 7.2 | `u_dcs_config/_473_` (write, inverted), `u_dcs_config/_011_` (select 8, inverted) to `eco2_write_select` |
| `clear_bits` | NAND2x1 | `spare_g043_nand2_0` | 13.7 | `u_dcs_config/_152_`, `_151_` (parameter bits 24 and 25, inverted) to `eco2_clear_bits` |
| `overflow_clear` | NAND2x1 | `spare_g043_nand2_1` | 3.7 | `eco2_write_select`, `eco2_clear_bits` to `eco2_overflow_clear_n0` |
| `repeat_1` to `repeat_5` | BUFx4 | `spare_g044_buf`, `g046`, `g048`, `g049`, `g050` | 0.4 to 1.2 | `eco2_overflow_clear_n0` to `n5`, across the SRAM row |
| loads | | | | pin A2 of `u_status/_517_`, `_519_`, `_521_`, `_826_` (the sticky bits' AO21) moves to `eco2_overflow_clear_n5` |

<img src="runs/dsirx_top_eco2_patch.png" alt="ECO 2: used spares and the patch's wires (run t26)" width="640">

The picture shows the patched area: the used spares in green, the new nets in
red and the source, load and tie nets that were rerouted in orange, over the
SRAMs in blue. It is written by `make eco2-reports`
(`flow/scripts/eco_picture_shapes.tcl`, `flow/scripts/eco_picture.py`).

| ECO 2 figure | goal | run t26 |
|---|---|---|
| cells added, removed, moved, resized (sign-off `frozen`) | 0 each | 0 each |
| nets rerouted (sign-off `frozen`) | at most the patch's own nets, 20 | 20 |
| held layers and views (`[frozen]`: base layers, ports, pins, pin order, outline, clock tree; V4 to V9 and Pad) | unchanged | 18 of 18 held |
| equivalence with the patched RTL's synthesis (sign-off `equiv`) | equivalent | passed |
| new path, setup at SS and hold at FF (`reports/eco2_path_*`) | met | +203.9 ps, +270.3 ps |
| top, sign-off setup at SS and hold at FF | met | +63.856 ps, +7.411 ps (base +64.105, +7.412) |
| spares check on the ECO top | map agrees with the layout | 8 of 8 mapped spares agree; 625 free spare cells, 4.84% of 12,926 placed; spread 22.92 um |
| changed masks (`runs/dsirx_top_eco2_layers.rpt`) | the fewest that the patch needs; M1 and M6 and above kept | M1, V1, M2, V2, M3, and V3 and M4 (removals only); M5 and above and every layer below M1 unchanged |

M1 changes by 29 added and 15 removed shapes, 0.005 um2 and 0.003 um2 in all:
a VIA12's M1 enclosure reaches past the end of a cell pin where the router
puts the via near that end, and the removed tie wires had such enclosures too.
That aim of the specification (ECO 2 layout) is not met; see Known weaknesses. V3 and M4
change only where old wires of patch nets were removed (10 V3 and 4 M4
shapes).

## Known weaknesses

- ECO 2 changes M1 (29 shapes added, 15 removed in t26), where the aim was to keep it:
  a VIA12's M1 enclosure reaches past a pin's end where the router puts the
  via near that end. The patch's routing was not given a rule that keeps vias
  within the pins' M1 shapes, and no such run was tried.
- The ECO's mutant draw leaves two survivors (`doc/verification.rst`, ECO 2
  results): bit 4 of `sts_header_errors`' saturation constant, which only the
  long run `make eco2-saturation` outside CI catches, and an address bit of
  one line-buffer bank, remapped alike for reads and writes, which no port
  shows.
- The spares check compares the map's cells, nets and flags with the layout,
  not the distances that the map records.
- The own check `flattiming` writes its timing reports into
  `build/dsirx_top/reports` for the ECO top too, so a later run on the base
  top overwrites them; its figures go to `build/checks_eco2`.
- The ECO stage cannot start its routing session from the base's database
  (the detailed router crashes while it replaces the stored access points),
  so it starts from the DEF and splices the patch's wires into the database.
- `make eco2-maxskew` writes no commit on its header line, since it runs on
  the patched copy of the sources, which is not a git checkout
  (`runs/maxskew_eco2.txt` names it in a line added above).
- The sign-off command's `rtl` check gave two verdicts on the same inputs:
  in the first release run of the top with ECO 2, beside other runs, it
  paired 6 registers of `u_merge` with none and failed 179 of 1,513
  registers; in `make signoff`, the `--record` run, a run of that check
  alone and the second release run it passed. Its cause was not found.
- Release 2.2 was built once from an empty build folder (run t26); no second
  clean build of its commit was run, so its stage digests
  (`runs/digests_t26.txt`) have not been shown to repeat.
- In t26 several figures stand near their limits: the partition's clock pin
  slew at TT (56.5 of 60 ps), its data pin slew at SS (315.0 of 320 ps), the
  flat `core_clk` skew at SS (80.0 of 100 ps) and the port registers' offset
  at SS (47.2 of 50 ps). The `lb_data` clock gate is clocked 68.7 ps before
  the mean, which no check judges.
- Two mutants of the partition's header unit survive the draw of t26 and were
  not traced in a simulation (`doc/verification.rst`, Results).
- The replay of the model-check case `missed_first_sync` passes with the
  merge's gate on the registered abort removed, so its own case does not
  guard that fix; the `early_end`, `sync` and `dcs` runs fail on it
  (`doc/verification.rst`, Model-check cases).
- CI took 1 h 47 min in a dry run on a clean clone of `972b026` with an
  empty home folder and two sign-off cores, beside the release runs.

## Releases

| release | commit | sign-off run | verdict | open |
|---|---|---|---|---|
| 2.2 (tag `v2.2`) | the tag (layout built from `afe4cec`, tops signed off at `972b026`) | t26 | SIGNOFF PASS on the partition, the base top and the top with ECO 2, ECO goals met (0 cells added, removed, moved or resized; 20 nets rerouted), all eight own checks passed on both tops; release verdicts PASS on all three (the ECO top's at its second run); hand-off check exact; maximum skew 36 of 36 on the base and with ECO 2 (`runs/release.txt`) | the `rtl` check's differing verdicts; M1 changed (see Known weaknesses); one clean build only |
| 2.1 (tag `v2.1`) | `51df291` | t23 (t24 the same at every stage; base stages equal to t19) | SIGNOFF PASS on the partition, the base top and the top with ECO 2, ECO goals met (0 cells added, removed, moved or resized; 20 nets rerouted), all eight own checks passed on both tops; release verdicts PASS on all three; hand-off check exact; maximum skew with ECO 2 36 of 36 (`runs/release.txt`); changed masks M1, V1, M2, V2, M3, V3, M4 (`runs/dsirx_top_eco2_layers.rpt`) | M1 changed (see Known weaknesses) |
| 2.0.1 (tag `v2.0.1`) | `c2ef297` | t21 (t22 the same at every stage, and both equal to t19) | SIGNOFF PASS at both levels, all eight own checks passed; release verdicts PASS at both levels; hand-off check exact; maximum skew 36 of 36 (`runs/release.txt`) | none |
| 2.0 (tag `v2.0`) | `c17e24a` | t19 (t20 the same but one register's orientation at the top's `4_place`) | SIGNOFF PASS at both levels, all eight own checks passed; release verdicts PASS at both levels; hand-off check exact; maximum skew 36 of 36 (`runs/release.txt`) | the top's `4_place` differs by one register's orientation between two clean builds |
| 1.2 (tag `v1.2`) | `1611de5` | t14 | SIGNOFF PASS on the partition, the frozen top and the top with ECO 1, every own check passed on both tops; release verdicts PASS on all three (`runs/release.txt`) | none |
| 1.1 (tag `v1.1`) | `44f75ad` | t12 | SIGNOFF PASS at both levels, every own check passed; release verdicts PASS at both levels (`runs/release.txt`) | its hand-off check failed one SDC at FF by 3.3 ps; hand-off SDCs per corner from `f06da3d` |
| 1.0 (tag `v1.0`) | `cf23e9a` | t8 | partition SIGNOFF PASS; top SIGNOFF FAIL; release verdicts in `runs/release.txt` | clock pin slew at TT on four registers of the top; two pending rows that no longer fail |

Each release was built with `make signoff`, `make handoff` and `signoff run
--release` on every configuration, from a clean checkout of its commit. Release
2.2's layout was built from a clean checkout of `afe4cec`; the tops' sign-off
was run again, and the release runs and hand-off made, in the same clone at
`972b026`; the commits after it change only documents and run records.
Release 1.2 shipped the top with ECO 1; its frozen top was signed off in the
same run and was the database that ECO 1 started from. Releases 2.1 and 2.2
ship the top with ECO 2; in each, the base top was signed off in the same run
and is the database that ECO 2 started from. Release 2.2's final databases
(run t26, `runs/digests_t26.txt`), fill included, are the base that a
metal-only change starts from; release 2.0.1's (equal to release 2.0's and to
release 2.1's base) are rebuilt from its tag.

## Hand-off views

`make handoff` writes the views of the partition and of the top with ECO 2
into `build/handoff` from the final databases of run t26 (release 2.2), and
then runs `make handoff-check`. It rebuilds
no database, so the views are those of the layout that sign-off read. The top's
files keep the name `dsirx_top`, since ECO 2 changes no port. `SHA256SUMS`
lists every file.

| view | `dsirx_trio` | `dsirx_top` (with ECO 2) | corners | layout of run (partition, top) |
|---|---|---|---|---|
| GDS | `dsirx_trio.gds` | `dsirx_top.gds` | | t26, t26 |
| LEF abstract | `dsirx_trio.lef` | `dsirx_top.lef` | | t26, t26 |
| Liberty | `dsirx_trio_SS.lib`, `dsirx_trio_TT.lib`, `dsirx_trio_FF.lib` | `dsirx_top_SS.lib`, `dsirx_top_TT.lib`, `dsirx_top_FF.lib` (estimate) | SS, TT, FF, one file each | t26, t26 |
| netlist | `dsirx_trio.v` | `dsirx_top.v` | | t26, t26 |
| SPEF | `dsirx_trio.spef` | `dsirx_top.spef` | one extraction for every corner | t26, t26 |
| SDC, functional mode | `dsirx_trio_func_SS.sdc`, `_TT`, `_FF` | `dsirx_top_func_SS.sdc`, `_TT`, `_FF` | one file each, reference registers chosen at that corner | t26, t26 |
| SDC, scan shift mode | `dsirx_trio_shift_SS.sdc`, `_TT`, `_FF` | `dsirx_top_shift_SS.sdc`, `_TT`, `_FF` | one file each, reference registers chosen at that corner | t26, t26 |

Each Liberty view is written by `write_timing_model` in a session that loads
its own corner only, from the routed database and its extracted parasitics,
with the clock tree built and the flow's 5% derates. The clock ports have no
driving cell there, because the tool would add the driver's delay to every
arc. The top's view reads the partition's view of the same corner. The
partition's LEF and Liberty are the views that the top was built with.

The top's Liberty is an estimate where it rests on the line-buffer SRAMs
(`fakeram_256x64`), which have a typical view only and are used at every
corner with a 10% derate. No port arc of the top passes through an SRAM, but
the SRAM clock pins load the `core_clk` tree, so the `core_clk` arrival of
registers on shared branches depends in part on that view. Each of the three
files says so in its header.

Each SDC stands alone. We write it with `write_sdc` after the project SDC has
been read with the clock tree built, so it names no file and needs no helper
script. Times are in ps and loads in fF, as its `set_units` line states, and
the clocks are propagated. Port delays that the constraints give against the
registers' mean clock arrival name the register nearest that mean at the
file's corner as their `-reference_pin`, so there is one SDC for each mode and
corner. For flat timing, the partition's netlist and SPEF are
read once for each of the four copies (`read_spef -path u_trio0` and so on).

`make handoff-check` reads each SDC in a fresh OpenROAD session against the
hand-off netlist, SPEF and partition views alone, at SS and FF. It fails on
any message while the SDC is read, on a line that names a file or the
environment, on any `check_setup` finding other than inputs and endpoints that
a `set_max_delay` bounds, and on a worst setup or hold slack more than 1 ps
from what the project SDC gives in the same kind of session. On the
databases of runs t19 and t21, of t23 and of t26 with the top with ECO 2,
every SDC passed, and each gave the project SDC's worst setup and hold slack exactly
(`runs/release.txt`).

In scan shift mode, `scan_en` holds every clock gate's test enable high, and
the kit's ICG view then passes no rising edge in OpenSTA. The registers behind
a gate launch nothing in the check, so the scan inputs and outputs that they
feed are untimed there (2,080 endpoints in the partition, 728 in the top) and
are counted apart. Sign-off times them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `trio/`, `top/`, frozen at release 2.0 |
| `eco/` | ECO 2: patches of the RTL, bench and model, the gate patch and the committed map of its spares |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models of the deskew protocol |
| `flow/` | constraints, synthesis settings and the physical stages |
| `checks/` | the project's own checks (four-state, scan shift, Gray buses, clocks, flat timing, SLVT, utilisation, spare cells) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `formal/` | the formal proofs of the status clear, of the events that can meet it, and of ECO 2's clear |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | test cases and planted faults |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator,
Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

## Use

    make test       the checks that CI runs
    make bench      the testbench at both levels under sign-off
    make formal-status  the formal proof of the status clear (and formal-status-fault, its planted fault)
    make formal-events  the formal proof of the events at a status clear (and formal-events-fault)
    make formal-eco2    the formal proof of ECO 2's clear on the patched RTL (and formal-eco2-fault)
    make ci-eco2-function  bench, coverage, mutants and planted fault of ECO 2 under sign-off
    make synth      synthesis of both levels
    make physical   floorplan to detailed placement of both levels
    make model      reference model self-test and Murphi models
    make signoff    every level to GDS and ECO 2, sign-off of all three and the own checks on both tops
    make eco2-reports  ECO 2 alone on the base's final top, with its layer comparison and pictures
    make eco2-map-fault  the map stage on a gate patch that no spare can serve, which must stop it
    make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the partition and the top with ECO 2
    make handoff-check  each hand-off SDC read in a fresh session
    make digests    the digest of every stage database, to compare a rebuild with runs/digests_t26.txt
    make maxskew    the maximum-skew workload on the RTL and the base's routed netlists
    make eco2-maxskew  the same on the patched RTL, the partition and the top with ECO 2
    make saturation-clear  a saturated counter at a clearing edge, on RTL (eco2-saturation on the patched RTL)

The test command is `make test`, which took 1 h 47 min in a dry run of CI on a
clean clone of `972b026` with an empty home folder and two sign-off cores,
beside the release runs (14 of 14 steps passed). `make -j2 signoff
THREADS=8 SIGNOFF_CORES=8` took 2 h 52 min in run t26 (1 h 51 min in t23,
beside a second build; 1 h 43 min in t21 before ECO 2), and runs outside CI, as
do the hand-off views and the long bench runs. `make signoff` fails unless
the partition, the base top and the top with ECO 2 give SIGNOFF PASS and every
own check passes on both tops.
