# Dolores-DSIRX

Dolores-DSIRX is the four-trio MIPI C-PHY DSI-2 receiver of a mobile display
driver IC, built in the ASAP7 kit at a 1.0 GHz core clock. Each trio runs on its
own recovered clock in a hardened partition (`dsirx_trio`, placed four times)
that decodes wire states into words, aligns, maps, descrambles and checks them
and writes them into an elastic buffer. The top (`dsirx_top`) deskews the four
buffers, merges them into one 64-bit stream, checks the payload CRC, unpacks
RGB888, RGB101010 and compressed lines into a line buffer of nine 256x64 SRAMs,
and takes its configuration from DCS long writes in the stream.

![Top level, routed](runs/dsirx_top_routed.png)

**Status: not signed off.** The RTL is frozen at commit `8b23586`. Both levels
are routed to GDS and have run the whole sign-off. The partition passes it
(SIGNOFF PASS, run t2). The top's latest sign-off (run t6) passes 27 checks,
among them equivalence, LVS, DRC, crossings, IR drop and setup and hold at every corner, and fails two by a few picoseconds:
electrical (one data pin's slew 3.9 ps over its limit) and clocks (one port
register's skew 3.3 ps over, and the clock slew of 13 registers at TT,
85.6 ps against 60 ps).
Every open item is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| per-trio throughput | 13.7 Gb/s | 13.716 Gb/s | bench `workload` |
| partition setup and hold, SS and FF | met | +8.4 ps setup (SS), +5.0 ps hold (FF) | t2 |
| top setup and hold, SS and FF | met | +48.0 ps setup (SS), +2.1 ps hold (FF) | t6 |
| read-enable loop, flat, extracted | 1,000 ps | 945.8 ps arrival, +263.9 ps (SS) | t6 |
| front-end hold at SS, flat | met | +48.5 ps | t6 |
| flat timing, both levels, SS and FF | met | setup +36.5 ps (SS); hold -0.3 ps (SS) and -2.7 ps (FF) on one scan input (missed) | t6 |
| `rclk` insertion and skew (partition pin) | 350 ps, 80 ps | 250.9 ps, 55.1 ps | t2 |
| `core_clk` insertion and skew, flat | 600 ps, 100 ps | 388.6 ps, 112.8 ps (skew missed; 90.3 ps in t4) | t6 |
| Gray bus spread, SS and FF | 150 ps | 73.9 ps (SS), 38.5 ps (FF) | t2 |
| Gray bus launch to first stage | 700 ps | 229.6 ps (SS), 118.2 ps (FF) | t2 |
| SLVT share | at most 35% | 25.8% partition, 0.02% top, 21.1% all levels | t2, t6 |
| static IR drop, partition | 0.5% | 0.46% | t2 |
| static IR drop, top | 2.5% | 2.11% | t6 |
| partition DRC and LVS | clean | passed | t2 |
| top DRC and LVS | clean | passed | t6 |
| partition starting utilisation | 58% | 58.4% | t2 |
| clock pin slew, top, TT | 60 ps | 85.6 ps (missed; best 68.2 ps in t5) | t6 |
| port register skew, top | 50 ps | 53.3 ps (missed) | t6 |
| data pin slew, top | 320 ps | 323.9 ps on one pin (missed) | t6 |
| top starting utilisation | 52% | 52.2% | t6 |
| cells, all levels | 93,000 planned | 51,983 | t2, t6 |

Runs are described in `runs/runs.rst`, and each figure comes from the commit
that the run table names. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates. The verification figures are in `doc/verification.rst`.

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
    make signoff    every level to GDS, sign-off at both levels and the own checks
    make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of both levels

The test command is `make test`. `make signoff` takes about an hour and a
half on 8 threads and runs outside CI.
