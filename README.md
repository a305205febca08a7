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

**Status: not signed off.** Both levels are placed on their floorplans. Clock
trees, routing and the complete sign-off run are in progress, and every open
item is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| per-trio throughput | 13.7 Gb/s | 13.716 Gb/s | bench `workload` |
| partition setup, placed, `core_clk` | within 50 ps of the period | -39.4 ps | p1 |
| partition setup, placed, `rclk` | within 117 ps | +957.7 ps | p1 |
| top setup, placed, `core_clk` | within 50 ps | +82.4 ps | p2 |
| read-enable loop, flat, placed | 1,000 ps | 589.8 ps arrival, +347.7 ps | l1 |
| Gray bus spread | 150 ps | 48.3 ps (placed, estimate) | p1 |
| Gray bus launch to first stage | 700 ps | 162.5 ps (placed, estimate) | p1 |
| partition starting utilisation | 58% | 57.7% | p1 |
| top starting utilisation | 52% | 51.9% | p2 |
| partition cells | 20,000 planned | about 11,300 | s1 |
| setup and hold, routed, both corners | met | not run yet | |
| clock insertion and skew | 600/100 ps core, 350/80 ps rclk | not run yet | |
| static IR drop | 0.5% partition, 2.5% top | not run yet | |
| SLVT share | at most 35% | not run yet | |

Runs are described in `runs/runs.rst`. Figures come from the commits the run
table names.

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
