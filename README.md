# Dolores-DSIRX

Dolores-DSIRX is the four-trio MIPI C-PHY DSI-2 receiver of a mobile display
driver IC, built in the ASAP7 kit at a 1.0 GHz core clock. Each trio runs on its
own recovered clock in a hardened partition (`dsirx_trio`, placed four times)
that decodes wire states into words, aligns, maps, descrambles and checks them
and writes them into an elastic buffer. The top (`dsirx_top`) deskews the four
buffers, merges them into one 64-bit stream, checks the payload CRC, unpacks
RGB888, RGB101010 and compressed lines into a line buffer of nine 256x64 SRAMs,
and takes its configuration from DCS long writes in the stream.

![Top level, placed](runs/dsirx_top_place.png)

**Status: not signed off.** The RTL is frozen at commit `8b23586` and passes
its testbench at both levels with full coverage of the partition and 99.8% of
the top's lines. The partition is routed to GDS and has run the whole sign-off
once (run t1): 22 checks passed, and hold by 1.8 ps, slew and scan-port buffers
failed. The top is placed with the partition's abstract but not yet routed.
Every open item is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| per-trio throughput | 13.7 Gb/s | 13.716 Gb/s | bench `workload` |
| partition setup, `core_clk`, SS | met | +1.9 ps routed | t1 |
| partition setup, `rclk`, SS | met | +220.1 ps routed | t1 |
| partition hold, SS and FF | met | -0.6 ps SS, -1.8 ps FF (5 endpoints) | t1 |
| top setup, `core_clk`, placed | within 50 ps | +82.4 ps | p2 |
| read-enable loop, flat, placed | 1,000 ps | 589.8 ps arrival, +347.7 ps | l1 |
| `rclk` insertion and skew (partition pin) | 350 ps, 80 ps | 301 ps, 121.5 ps (missed) | t1 |
| `core_clk` insertion and skew, flat | 600 ps, 100 ps | partition 77 to 100 ps; top not routed | t1 |
| Gray bus spread, SS and FF | 150 ps | 108.5 ps (SS) | t1 |
| Gray bus launch to first stage | 700 ps | 263.2 ps (SS) | t1 |
| SLVT share | at most 35% | 27.3% partition, 0.2% top (placed) | p1, p2 |
| static IR drop, partition | 0.5% | passed in sign-off | t1 |
| static IR drop, top | 2.5% | not run yet | |
| partition DRC and LVS | clean | passed | t1 |
| partition starting utilisation | 58% | 57.7% | p1 |
| top starting utilisation | 52% | 51.9% | p2 |
| partition cells | 20,000 planned | 11,146 routed | t1 |

Runs are described in `runs/runs.rst`, and each figure comes from the commit
that the run table names. The verification figures are in `doc/verification.rst`.

Where a target has no sign-off check, the project's own scripts in `checks/`
measure it: flat clock insertion and skew, Gray bus spread and delay, flat timing
across the hierarchy, SLVT share, utilisation, a scan shift through every chain
and a four-state run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package and wrappers), `trio/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models of the deskew protocol |
| `flow/` | constraints, synthesis settings and the physical stages |
| `checks/` | the project's own checks (four-state, scan shift, Gray buses, clocks, flat timing, SLVT, utilisation) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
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
    make synth      synthesis of both levels
    make physical   floorplan to detailed placement of both levels
    make model      reference model self-test and Murphi models

The test command is `make test`.
