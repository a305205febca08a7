Runs
====

Each row is a run that decided something. Slack is at SS with 5% derate and the
SDC's uncertainty. Before the clock tree, clocks are ideal and parasitics are
estimated from placement. Areas are the core's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - WNS rclk (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - s1
     - d2b361e
     - ``dsirx_trio``
     - synthesis, 48 entries
     - \-
     - \-
     - \-
     - not run
     - \-
     - \-
     - 10,765 cells
   * - p1
     - 095cb60
     - ``dsirx_trio``
     - detailed placement
     - -39.4
     - -1,171.7
     - +957.7
     - not run
     - 2 tiles at global placement
     - not run
     - 2,769
   * - p2
     - 095cb60
     - ``dsirx_top``
     - detailed placement
     - +82.4
     - 0
     - +727.3
     - not run
     - 128 tiles (0.11%) at global placement
     - not run
     - 37,750
   * - t1
     - a5e6701
     - ``dsirx_trio``
     - routed, GDS, first whole sign-off
     - +1.9
     - 0
     - +220.1
     - -1.8 (FF, rclk)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 2,880
   * - t2
     - 73330d2
     - ``dsirx_trio``
     - routed, GDS, sign-off PASS
     - +8.4
     - 0
     - +245.5
     - +5.0 (FF, rclk)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 2,882
   * - t3
     - 4502a64
     - ``dsirx_top``
     - routed, GDS, first whole sign-off
     - +50.9
     - 0
     - +469.1
     - -6.9 (FF, scan into partitions)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t4
     - 242de4d
     - ``dsirx_top``
     - routed, GDS, sign-off
     - +79.5
     - 0
     - +446.4
     - -9.8 (FF, scan into partitions)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t5
     - e2d5088
     - ``dsirx_top``
     - routed, GDS, sign-off
     - +66.2
     - 0
     - +457.0
     - -5.7 (FF, scan into partitions)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t6
     - 7d82864
     - ``dsirx_top``
     - routed, GDS, sign-off
     - +48.0
     - 0
     - +459.4
     - +2.1 (FF)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t7
     - 0118d3c
     - ``dsirx_top``
     - routed, GDS, sign-off (stopped after timing)
     - +62.9 (flow's report)
     - 0
     - +453.4 (flow's report)
     - -12.5 (FF, 24 endpoints)
     - 0 at global route
     - 0 (router)
     - 38,505
   * - t8
     - cf23e9a
     - both, from an empty build folder
     - ``make signoff``: routed, GDS, sign-off, own checks
     - +58.1
     - 0
     - +435.2
     - +4.7 (FF)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t9
     - 03c8368
     - ``dsirx_top``, on t8's build folder
     - ``make signoff``: routed, GDS, sign-off, own checks
     - +44.5
     - 0
     - +488.0
     - -1.0 (FF, one scan input)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t11
     - 1edd53d
     - both, from an empty build folder
     - ``make signoff``: routed, GDS, sign-off, own checks
     - +45.6 (output), +53.3
     - 0
     - +477.6 (flow's report)
     - +1.0 (FF, one scan input); flat -1.2 (own check)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505
   * - t12
     - 44f75ad
     - both, from an empty build folder
     - ``make signoff``: routed, GDS, sign-off PASS at both levels, own checks
       passed
     - +44.4 (output), +56.4
     - 0
     - +474.7 (flow's report)
     - +4.8 (FF)
     - 0 at global route
     - 0 (router), deck clean beside stock markers
     - 38,505

s1: first synthesis and the elastic-buffer size
-----------------------------------------------

The first synthesis of the partition at the default of 48 entries gave 10,765
cells (11,497 with buffers and ties), 2,707 of them registers. Runs at 32 and
52 entries on a slightly older RTL gave about 8,670 and 11,060 cells, so an
entry costs 100 to 125 cells and the range of the parameter cannot reach the
plan's 20,000. We set ``EB_ENTRIES`` to 52, the nearest value, and corrected
the planned sizes in the specification. The top's own logic came to 8,185
cells against the plan's 13,000.

p1: partition placed
--------------------

The partition was placed on its 74.304 x 37.260 um core at 57.7% utilisation,
64.5% after placement and repair. Every miss on ``core_clk`` is on the
partition's own 150 ps port legs, from an output register through the inverter
after QN (SDFHx1 has no Q) and the port buffer::

    u_eb_read/u_late/q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    92.2
    u_eb_read/u_late/_216_/Y (INVx2_ASAP7_75t_SL)            127.4
    output66/Y (BUFx6f_ASAP7_75t_SL)                         155.9
    eb_fill[0] (out)                                          159.4
    output external delay                                   -850.0
    slack (VIOLATED)                                          -39.4

The flat loop (l1 below) shows that the budget split, not the loop, binds.
The stage ran with the flow-mode SDC given an input delay on ``scan_en`` in a
working copy, because the committed SDC left the scan-enable pins unconstrained
and the flow stops on that. The Gray buses arrived within 162.5 ps with at most
48.3 ps of spread (placement estimate).

p2: top placed
--------------

The top was placed with p1's abstract and all nine SRAMs at 51.9% utilisation
(52.8% placed). ``core_clk`` met with 82.4 ps to spare and every ``rclkK``
with more than 700 ps. Global placement left 128 overflowed tiles, most likely
in the SRAM pin channels, which routing must watch. With the committed top SDC,
the path from ``u_dcs_config`` into each partition's ``cfg_scramble_en``
failed by up to 204 ps because the crossing was not bounded as one.

l1: read-enable loop, flat
--------------------------

Both placed netlists linked in one session, estimated parasitics, ideal clocks:
the worst loop runs from ``u_trio0``'s ``eb_avail`` register back into
``u_trio0``, 589.8 ps with 347.7 ps of slack (133 ps in the partition, 335 ps
across the top, 78 ps into the partition). The centre partitions arrive at
about 453 ps. Not checked yet: propagated clocks and extracted parasitics.

t1: partition routed and signed off once
----------------------------------------

The partition went through its clock trees, repair at SS and FF, global route,
detailed route, fill and GDS, and the whole sign-off ran once on it. Two
changes were needed on the way, both judged at global route. The read side's
fence kept other cells out, so its input logic piled up at the strip's ends and
global route overflowed 1,474 times on M2 and M4. A guide in place of the fence
brought that to none. Hold repair after global route stalled while rerouting the
clock nets on their non-default rule, and with the default rule the stage took
77 s. The read-enable budgets were also split as the plan splits the loop
(785 ps of input delay and 820 ps of output delay), because the first split
paid uncertainty and setup at both ends.

.. list-table::
   :header-rows: 1

   * - figure
     - p1 (placed)
     - t1 (routed, extracted)
   * - ``core_clk`` setup WNS at SS
     - -39.4 ps
     - +1.9 ps
   * - ``rclk`` setup WNS at SS
     - +957.7 ps
     - +220.1 ps
   * - hold WNS at FF
     - not run
     - -1.8 ps (5 endpoints)
   * - ``rclk`` insertion and skew at SS
     - ideal
     - 179 to 301 ps, 121.5 ps
   * - ``core_clk`` insertion and skew at SS
     - ideal
     - 77 to 100 ps, 23.2 ps
   * - cell area
     - 1,598 um2
     - 1,978 um2 (69%)

Sign-off ended in FAIL with 22 checks passed, among them equivalence, LVS,
DRC, routing, IR drop, power (2.68 mW), coverage and mutants. The misses::

    FAIL  slack        hold/func/FF: -0.001819 ns, u_header/entry[20]$_DFF_P_/QN to
                       u_eb_array/g_entry[11].data[20]$_DFF_P_/D; 5 of 5766 endpoints miss
    FAIL  electrical   slew/func/SS: 41 pins over; worst u_eb_array/place923/A 0.3529 ns (at most 0.32)
                       port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  crossings    unlisted/func: 4185 crossings with no [[crossing]] entry
    FAIL  gatesim      dsirx_unpack.sv:203: Assertion failed ... (from seed2, seed3, ones)

The crossings were then listed with their schemes, and ``--only crossings``
passes. The gate-level failures came from the bench, which released no reset
edge before the first clock edge, so the reset synchronisers kept their random
start values while an assertion already sampled. The bench now toggles every
reset port before the clocks start, and gate-level simulation passed 22 of 22.
Scan outputs now end in a buffer, repair keeps a 20% slew margin and the hold
margin at global route is 10 ps. A rerun with these has not completed in this
session.

The ``rclk`` skew of 121.5 ps misses the specification's 80 ps. The EB is
placed bit by bit, so every entry's clock gate drives registers across the
partition's whole width, and its gated registers arrive up to 120 ps after the
ungated ones. Moving each gate to the centre of its registers gained 10 ps.
Closing it needs larger gates or the EB placed entry by entry.

t2: partition routed again and signed off
-----------------------------------------

The partition was rebuilt from its netlist with the flow changes that t1 called
for (10 ps hold margin and 20% slew margin at global route, buffered scan
outputs) and one more. Every EB entry's clock gate was the wrapper's ICGx1,
which drove its branch's first buffer with an 88 ps slew, so the gated
branches spread over 35 ps at the gate outputs alone::

    u_eb_array/g_entry[32].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 88.2  delay 54.7  at 167.5
    clkbuf_0_u_eb_array/g_entry[32].entry_clk/Y                    slew 35.2  delay 35.3  at 202.7

The clock-tree stage now swaps every gate to ICGx3 in the flops' flavour, on
the same footprint. The ``rclk`` sinks then spread 29 ps after the tree instead
of 50. Detailed routing converged to no violation in six passes (17 minutes on
8 threads), and the whole sign-off passed.

.. list-table::
   :header-rows: 1

   * - figure
     - t1
     - t2
   * - ``core_clk`` setup WNS at SS
     - +1.9 ps
     - +8.4 ps
   * - hold WNS, worst corner
     - -1.8 ps (FF)
     - +5.0 ps (FF)
   * - slew over the limit
     - 41 pins
     - none
   * - ``rclk`` skew at SS (sign-off)
     - 121.5 ps
     - 51.1 ps
   * - ``rclk`` insertion at SS (own reading)
     - 179 to 301 ps
     - 196 to 251 ps, mean 208 ps
   * - IR drop
     - passed
     - 0.46%
   * - power (workload)
     - 2.68 mW
     - 2.69 mW
   * - cell area
     - 1,978 um2
     - 1,985 um2 (69.4%)
   * - sign-off
     - FAIL, 22 passed
     - PASS, 27 passed

The insertion range was read in OpenSTA on the flow's extracted parasitics,
and the skew and mean insertion are sign-off's.

The worst setup path at SS is a port leg, from the EB read register through
its port buffer into the 820 ps output budget::

    u_eb_read/u_late/q[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    0.1719
    output54/Y (BUFx2_ASAP7_75t_L)                           0.2367
    eb_data[13] (out)                                        0.2377
    output external delay                                   -0.8200
    slack (MET)                                              0.0084

The worst hold path at FF runs from the header unit into an EB entry, whose
gated branch arrives 43 ps after the header's register::

    u_header/entry[7]$_DFF_P_/CLK                             0.1014
    u_eb_array/g_entry[23].data[7]$_DFF_P_/D                  0.1607
    u_eb_array/g_entry[23].data[7]$_DFF_P_/CLK                0.1440
    slack (MET)                                               0.0050

The sign-off ran at commit 1d628e5 on this layout, the bench included. The
Gray buses met their limits at both corners (write pointer 229.6 ps of delay
and 73.9 ps of spread at SS, 118.2 and 38.5 ps at FF), SLVT cells are 25.8%
and the scan shift passed through all six chains. The picture is
``runs/dsirx_trio_routed.png``.

t3: top routed and signed off once
----------------------------------

The top was built from its netlist with t2's partition views. Hung on the
register tree's nearest leaves, the SRAM clock pins first arrived up to 422 ps
against a register mean near 300 ps, and the hold repair after global route
needed 1,357 buffers around the SRAM pins and could not legalise them
(DPL-0036). The SRAMs now have an H of their own from the ``core_clk`` pin,
balanced to the register mean by delay buffers (247 to 299 ps at the tree);
the hold repair then took 928 buffers, all placed. Detailed routing converged to
no violation in 19 minutes on 8 threads.

The whole sign-off then ran (commit 1d628e5 for the checks' own files). It
passed 23 checks, among them equivalence, LVS, DRC, routing, bench, gate-level
simulation, coverage, mutants and levels, and failed seven::

    FAIL  electrical   slew/func/SS: 21 pins over; worst clkbuf_leaf_10_core_clk_regs/A 0.3876 ns (at most 0.32)
                       port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[5], scan_out[18] ...
    FAIL  slack        hold/func/FF: -0.006909 ns, scan_in[10] to u_trio1/scan_in[4]; 6 of 3881 endpoints miss
    FAIL  crossings    unlisted/func: 14 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_trio3.rst_core_n ...
    FAIL  clocks       port_skew/func/SS/core_clk: 0.072625 ns (at most 0.05), u_line_buffer/u_reader/lb_valid
                       slew/func/TT: 97.991 ps (at most 60), u_line_buffer/u_unpack/word1[59]$_DFF_P_/CLK; 8 of 1503 pins over
    FAIL  sdc          input_delay/func: scan_in[0] ...: [0, 1.166] ns against the mean clock arrival (max at least 1.1665)
    FAIL  ir           drop/VDD: 2.8866 % (at most 2.5), at core_clk_sram_u_lb_line0_bank2_u_ram_buffer (122.796, 115.29)
                       drop/VSS: 5.7106 % (at most 2.5), at scan_out_24_buffer (340.767, 46.98)
    FAIL  record       no figures of dsirx_top in runs/signoff.csv

Setup met by 50.9 ps at SS. Power in the workload is 79.6 mW, of which the
SRAMs and partitions take 72.5 mW.

The causes, and what changed for the next run:

- The 400 ps clock slew was on one upper tree net, whose twelve leaves spread
  over 120 um and were routed on M4 to M7. Its driver was already a BUFx12f, and
  BUFx24 in its place gave 371 ps, so the wire binds. Each tree net whose loads
  spread over 100 um now gets a copy of its driver at the centre of its
  farther half.
- The scan chains are stitched after the port buffers go in, so the scan ports
  that meet a partition pin now get a buffer in the clock-tree stage, where the
  hold repair also sees them.
- The SDC's scan budgets used integer division (1,166 ps for half of 2,333).
- The VSS drop sat on one row: the core straps stopped a full placement halo
  above each partition, so the first row's VSS rail reached them only over 80 um
  of M2. The straps now stop half a halo away.
- The VDD drop is at the SRAM row, at the north edge, about 40 um from the
  nearest assumed VDD bump, where the SRAMs draw most of the top's current.
  Nothing was changed for it.
- The reset and scrambling crossings into the partitions are now listed; each
  partition synchronises them itself.

An ECO stage on the routed database was tried for the slew, hold and port
buffers before these changes. Its hold repair saw the moved clock loads
without parasitics and put in 411 buffers, and its detailed route ran with
over 100,000 violations at 30%, so it was stopped and the fixes were put into
the clock-tree stage instead.

t4: top with the fixes from t3
------------------------------

The top was built again with t3's fixes, with the tree builder's own repair of
long clock wires left out (its buffers sat in single branches and made the
latest leaves 85 ps later than the register mean), with each SRAM group
balanced to the SRAMs' mean, and with the M8 and M9 pairs every 6.48 um
instead of 10.8 um. Detailed routing converged to no violation in 16 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - t3
     - t4
   * - ``core_clk`` setup WNS at SS
     - +50.9 ps
     - +79.5 ps
   * - hold WNS at FF
     - -6.9 ps (6 endpoints)
     - -9.8 ps (3 endpoints)
   * - slew over the limit
     - 21 pins (clock tree and scan enable)
     - none
   * - clock pin slew at TT (at most 60 ps)
     - 98.0 ps
     - 76.9 ps
   * - ``core_clk`` skew, top registers (sign-off)
     - 120.7 ps
     - 77.1 ps
   * - ``core_clk`` insertion and skew, flat (own check)
     - 403.8 ps, 154.9 ps
     - 363.8 ps, 90.3 ps
   * - IR drop
     - 5.71%
     - 2.18%
   * - sign-off
     - FAIL, 23 passed
     - FAIL, 27 passed

Sign-off failed on two checks. The hold misses are the scan inputs into
partition 1, whose pins ask for 62 ps of hold from the partition's view; the
repair after global route left them with 7.9 ps, and the extracted wires took
17.7 ps more::

    scan_in[10] (in)                                  6.1
    hold4613/Y (BUFx2_ASAP7_75t_R)                   24.2
    wire4271/Y (BUFx12f_ASAP7_75t_R)                 72.4
    u_trio1/scan_in[4] (dsirx_trio)                  79.9
    u_trio1/rclk (dsirx_trio)                        27.9
    library hold time                                61.8
    slack (VIOLATED)                                 -9.8

The clock slew misses are ten registers on two leaves, one of which also
drove one of the tree builder's dummy loads (CKINVDCx11_ASAP7_75t_R)::

    FAIL  clocks  slew/func/TT: 76.886 ps (at most 60), u_line_buffer/u_unpack/word1[59]$_DFF_P_/CLK; 10 of 1503 pins over

The worst setup path at SS is the partition's scan output to its port, in
shift budgets held in func mode (half the period outside)::

    u_trio0/scan_out[5] (dsirx_trio)                 0.5070
    wire4041/Y (BUFx16f_ASAP7_75t_R)                 0.6962
    scan_out[5] (out)                                0.7063
    data required time                               0.7857
    slack (MET)                                      0.0795

The flat timing check (both netlists, both SPEFs) read a hold miss of 4.6 ps
at FF and 2.9 ps at SS from ``scan_in[25]`` into ``u_dcs_config``, which the
top's own sign-off does not see, because flat the mean ``core_clk`` arrival
that the port budget counts from includes the partitions' registers. The
read-enable loop had 274.0 ps of slack at SS and front-end hold 48.5 ps.

For the next run the hold margin at the top's global route goes from 5 to
10 ps, as in the partition, and the tree is built without dummy loads, which
at the tree took the tenth worst clock pin slew from 39 to 34 ps.

t5 and t6: hold margins at the top
----------------------------------

Run t5 took the hold margin at the top's global route from 5 to 10 ps and
built the tree without dummy loads. The clock pin slew fell from 76.9 to
68.2 ps at TT, still over 60 ps, and the scan inputs into partition 1 still
missed hold at FF (-5.7 ps, one endpoint), with 12.6 ps in hand at global
route. One data pin also came out 0.7 ps over its slew limit (an AO22x1
driving a single OR3 42 um away), and the setup slack was +66.2 ps at SS.

At the top, rclk times only the partitions' front-end and scan ports, so in
run t6 the flow's SDC gave rclk 20 ps more hold uncertainty than sign-off's,
and the repair kept that much more on those paths. Sign-off then met hold.
The clock pin slew rose again to 85.6 ps at TT, on the same registers: one
leaf drives twelve registers beside it and eight more 25 um away::

    clknet_leaf_21_core_clk_regs  clkbuf_leaf_21_core_clk_regs  at 156.3 97.2  DRIVER
      u_line_buffer/u_reader/read_stage1[4]$_SDFF_PN0_          at 164.6 97.2
      u_line_buffer/sram_write_data[155]$_DFF_P_                at 131.5 97.7
      u_line_buffer/u_unpack/word1[59]$_DFF_P_                  at 129.4 97.7

Sign-off of t6 failed on the clock slew, on one ``lb_valid`` port register
3.3 ps over its 50 ps of port skew, and on the same data pin as in t5, now
3.9 ps over::

    FAIL  electrical  slew/func/SS: 1 pins over; worst u_line_buffer/u_reader/_1413_/B 0.3239 ns (at most 0.32)
    FAIL  clocks      port_skew/func/SS/core_clk: 0.053278 ns (at most 0.05), u_line_buffer/u_reader/lb_valid$_SDFFE_PN0P_/CLK
                      slew/func/TT: 85.561 ps (at most 60), u_line_buffer/u_unpack/word1[59]$_DFF_P_/CLK; 13 of 1503 pins over

IR drop was 2.11%, power 79.2 mW, and DRC, LVS, equivalence, crossings and the
SDC checks passed. The project's own checks on t6 passed the four-state run,
the scan shift through all 27 chains, the Gray buses, the SLVT share (21.1%
over all levels) and utilisation. The flat ``core_clk`` insertion was 275.8 to
388.6 ps, a skew of 112.8 ps against 100 ps (90.3 ps in t4), and flat timing
met setup (+36.5 ps at SS) and the read-enable loop (945.8 ps of arrival,
+263.9 ps), but read -0.3 ps and -2.7 ps of hold at SS and FF on one scan
input into ``u_dcs_config``, which the top's own sign-off meets. The worst
setup path at SS and the worst hold path at FF::

    input external delay (from the core_clk mean)     0.8142
    scan_in[23] (in)                                  0.8280
    wire4224/Y (BUFx12f_ASAP7_75t_R)                  1.0039
    u_trio3/scan_in[5] (dsirx_trio)                   1.0510
    u_trio3/core_clk (dsirx_trio)                     1.1724
    library setup time                               -0.0434
    slack (MET)                                       0.0480

    scan_in[25] (in), input external delay 0          0.1747
    u_dcs_config/parameters[3]$_DFF_P_/SI             0.1979
    u_dcs_config/parameters[3]$_DFF_P_/CLK            0.1837
    library hold time                                 0.0040
    slack (MET)                                       0.0021

Run t6 was built and signed off in a second work tree with its own build
folder, while t5 was signed off in the first.

For the next run, the clock-tree stage also splits leaves whose registers
spread over 30 um, as it splits upper tree nets over 100 um.

t7: leaves split
----------------

Run t7 split the ten leaves whose registers spread over 30 um, each at the
centre of its farther half. The moved registers' clocks came earlier, and
after routing 24 register-to-register paths missed hold at FF, while two
upper tree nets went just over their slew limit::

    FAIL  electrical  slew/func/FF: 3 pins over; worst clkbuf_leaf_8_core_clk_regs/A 0.3214 ns (at most 0.32)
    FAIL  slack       hold/func/FF: -0.012491 ns, u_line_buffer/u_reader/read_stage1[8]$_SDFF_PN0_/QN to
                      u_line_buffer/u_reader/read_stage2[8]$_SDFF_PN0_/D; 24 of 3881 endpoints miss

The sign-off run was stopped once these were in, and the leaf splitting was
taken back, so the flow builds the tree as in t6. t6 is the top's best layout
and the one that the documents report.

g1 to g9: the top's clock tree judged at global route
------------------------------------------------------

The misses of t6 all came from the top's register tree, so its settings were
tried on t6's placement and judged at global route, with the global routes'
parasitics in the same session as the repair. Over t6's 1,503 registers the
arrivals there tracked the routed ones with a correlation of 0.97 and 7.2 ps
of spread around the line (routed offsets from the mean are 0.82 of those at
global route). The placement estimate that the tree is built on gave 0.86 and
11.6 ps, and up to 46 ps on the latest leaves, whose long tree wires it misses.

The tree builder clusters the registers, then lays an H-tree over the
clusters and stops splitting once a branch has 15 clusters or fewer. The
core's register strip is 229 x 49 um with most registers near its centre, so
with 52 clusters it stopped at two levels, and each of the four last nets
reached 13 cluster buffers over up to 115 x 25 um, with slews of 165 to
240 ps at the leaf buffers. Leaves that then ran along a row of flops on M2
and M3 gave the routed clock pin slews of 75 to 86 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change from the one before
     - flat skew SS / FF (ps)
     - clock pin slew SS (ps), pins over 60
     - worst port register offset (ps)
   * - t6
     - (as routed in t6, timed at global route)
     - 115.6 / 103.5
     - 105.3, 15
     - +66.2 (``lb_valid``)
   * - g1
     - leaves of at most 20 registers within 20 um
     - 120.8 / 99.0
     - 77.6, 23
     - +65.1
   * - g2
     - port registers on leaves of their own, balanced to the mean
     - 95.1 / 69.2
     - 96.6, 24
     - -32.6
   * - g3
     - leaves of 10 registers, which gives the H-tree three levels
     - 112.4 / 107.0
     - 72.6, 4
     - -30.2
   * - g4
     - BUFx16f tree buffers, wide tree nets no longer split
     - 113.8 / 105.3
     - 57.1, 0
     - +37.0
   * - g5
     - as g3 with BUFx12f alone
     - 132.6 / 108.7
     - 49.0, 0
     - -26.1
   * - g6
     - as g5, clusters assigned without the builder's balance (ratio 1.0)
     - 187.2 / 165.3
     - 73.8, 2
     - \-
   * - g7
     - g4 balanced again on the global routes, to 40 ps at SS
     - 61.4 / 84.0
     - 56.2, 0
     - -29.2 (FF)
   * - g8
     - g7 on a placement with repeaters every 40 um of wire
     - 50.3 / 65.3
     - 84.5, 4
     - +20.2
   * - g9
     - g7 with leaves within 10 um
     - legalisation failed (DPL-0036) among the balance buffers in the line
       buffer
     - \-
     - \-

In g7 the balance added 473 delay buffers (BUFx4f) in three rounds and took
the units of the tree from 299.6 to 409.9 ps at SS to 357.0 to 405.5 ps. Setup
at global route was +7.2 ps at SS, on a scan output of a partition, and hold
+8.1 ps at FF after repair. g8 cut every wire over 40 um at placement, which
would have repaired the one data pin over its slew limit in t6, but it took
2,040 repeaters and left four clock pins over 60 ps in the line buffer. The
flow takes g7. That data pin is repaired at global route instead, where the
slew margin of the top goes from 20% to 30%, since the pin's extracted slew
came out 25% above its estimate there.

t8: one make signoff from an empty build folder
-----------------------------------------------

Run t8 is ``make -j2 signoff THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of
commit ``cf23e9a`` with an empty build folder: synthesis, both levels to GDS,
the sign-off command at both levels and every own check, in 1 h 19 min. Two
earlier starts were stopped and their commits fixed: delay buffer names with
escaped characters broke the top's SPEF (``ccefad1``), and port branch
repeater nets named like their buffers made the SPEF's nodes read as pins
(``cf23e9a``). The hold margin of 15 ps and the slew margin of 50% at the
top's global route (``8e3aba1``) came from g7 routed, which had missed hold by
0.6 ps on a scan input and a slew limit by 9 ps on an SRAM output net.

.. list-table::
   :header-rows: 1

   * - stage
     - ``dsirx_trio`` (s)
     - ``dsirx_top`` (s)
   * - synthesis
     - 57
     - 21
   * - floorplan, scan swap, power grid
     - 30
     - 64
   * - global placement, scan stitch, detailed placement
     - 80
     - 130
   * - clock tree
     - 54
     - 181
   * - global route, balance and repair
     - 73
     - 262
   * - detailed route
     - 851
     - 1,052
   * - fill, extraction, final report
     - 41
     - 118
   * - timing views, one session a corner
     - 52
     - \-
   * - sign-off command
     - 445 (beside the top's layout)
     - 740
   * - own checks
     - \-
     - 950 (both levels)

The partition came out byte for byte as in t2 (its DEF and netlist are
identical), so its sign-off is t2's again: SIGNOFF PASS, 27 checks. The top
passed 27 checks and failed two:

* clocks, on the clock pin slew at TT: 73.5 ps against 60 ps on four
  registers of one leaf in the line buffer's reader, whose buffer reached
  registers 27 um away. The tree builder's cluster diameter is not the span of
  the registers, and in that dense row it let the leaf reach past 20 um.
* electrical and clocks, on their pending rows: the data pin slew and the port
  register skew that the rows listed both passed, and the sign-off command
  fails a row that nothing fails under.

Everything else that t6 missed passed: setup +58.1 ps at SS, hold +4.7 ps at
FF, port registers within 45.1 ps of the mean, no data pin over its slew
limit, IR drop 2.32% and power 81.0 mW. All seven own checks passed. The clock check
gave a flat ``core_clk`` insertion of 399.2 ps and a flat skew of 59.3 ps at SS
and 68.8 ps at FF, against 600 ps and 100 ps, and flat timing met setup
by 70.4 ps at SS and hold by 4.9 ps at FF (8.4 ps at SS), so both of the
project's own pending rows went.

The clock figures of t8, from the sign-off command and the own clock check:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst register clock pin slew (ps), limit 60 at TT
     - 77.1
     - 73.5
     - 72.3
   * - ``lb_*`` port registers, worst offset from the mean (ps), limit 50
     - +9.8
     - +11.7
     - +18.3
   * - ``cfg_*`` port registers
     - -17.7
     - -11.6
     - -12.3
   * - ``sts_*`` port registers
     - +6.6
     - -6.5
     - -15.2
   * - flat ``core_clk`` skew (ps), limit 100
     - 59.3
     - 62.9
     - 68.8
   * - flat ``core_clk`` insertion (ps), limit 600
     - 399.2
     - 308.1
     - 258.7

Flat at SS, the 2,504 ``core_clk`` sinks arrived at 339.9 to 399.2 ps (the
earliest an SRAM clock pin, the latest ``u_merge/in_data[51]``), the four
partitions' ``core_clk`` registers at 367.4 to 375.8 ps and their ``rclk``
registers, from each ``rclkK`` pin, at 186.1 to 241.6 ps. One weakness is not judged by either check: the clock pin
of the clock gate ``u_line_buffer/u_reader/u_output_gate/u_icg``, which gates
the 64 ``lb_data`` registers and takes ``lb_ready`` into its enable latch, sees
a slew of 143.9 ps at TT. Its leaf of the gate tree spans 90 um, and its
arrival is 86.5 ps before the mean at SS. The registers behind it meet both
limits.

For the next run, a leaf whose registers span more than 20 um is split into
groups within it, each with a copy of the leaf buffer, ahead of the balance
on the global routes. On t8's placement at global route that took the worst
register clock pin slew to 44 ps, with a flat skew of 46 ps at SS and 70 ps at
FF.

t9: leaves split, from t8's build folder
----------------------------------------

Run t9 is ``make -j2 signoff`` at commit ``03c8368`` in a clone whose build
folder was a copy of t8's. The content keys left synthesis, the whole
partition and the top up to its placement as t8 built them, and the top was
built again from its clock tree on (clock tree 193 s, global route 293 s,
detailed route 1,300 s, final 202 s). It was not an empty folder, so t8
remains the run that meets that condition. The partition's sign-off ran
again and passed.

Eighteen leaves that reached past 20 um were split, and the clock pins now
pass with room: every clock check passed, port registers came within 27.6 ps
of the mean, and the flat ``core_clk`` skew was 44 to 55 ps. Two other checks
failed instead::

    FAIL  slack  hold/func/FF: -0.001045 ns (at least 0), scan_in[25] to u_dcs_config/parameters[3]$_DFF_P_/SI;
                 1 of 3881 endpoints miss
    FAIL  ir     drop/VDD: 2.591 % (at most 2.5), 18.1 mV at balance_0_2_core_clk_sram_u_lb_line1_bank0_u_ram_buffer

The split leaves started out far apart, so the balance on the global routes
added 1,092 delay buffers (455 in t8) to bring 198 units from 304.3 to
476.8 ps at SS into 378.5 to 443.2 ps. Those buffers switch every cycle: clock
power rose from 3.3 to 4.6 mW, and the worst drop sits on a delay chain of the
SRAM clock at the north edge. The hold miss is the scan input that missed in
g7 and in t6. Its port budget counts from the register nearest the mean
arrival, and the flow reads the SDC before the balance moves that mean. The
capture register sits on a gated branch that the balance delayed to 40 ps
after the mean. An ECO that swaps the path's LVT buffer to RVT was written but
did not finish within its time-out and is not part of the flow.

Both misses have their cause in the balance on the global routes, which
still reads the port budgets of the tree before it. For the next run the SDC
should be read again once the balance is done, and the window widened from
40 to about 60 ps, which the flat skew limit allows, so that far fewer delay
buffers are needed.

b1 to b4: the balance as a stage of its own, on both corners
-------------------------------------------------------------

Experiments b1 to b4 started from t9's build folder and built the top again
from its clock tree (b1 from t9's tree), each in a clone of its own, and ran
the top's sign-off command and the own ``clocks`` and ``flattiming`` checks on
the result. They are experiments, not sign-off runs: their build folders were
not empty, and b2 to b4 ran with 6 or 8 threads beside one another.

.. list-table::
   :header-rows: 1

   * - run
     - change from the one before
     - balance / hold buffers
     - hold at FF (ps), global route / routed
     - setup at SS (ps), routed
     - IR drop
     - flat skew SS / FF (ps)
     - worst port register offset (ps)
   * - t9
     - (as routed)
     - 1,092 / 710
     - +10.2 / -1.0
     - +44.5
     - 2.59%
     - 44 / 55
     - 27.6
   * - b1
     - balance as a stage of its own, ahead of the global route with repair,
       which reads the SDC afresh; delay steps hoisted to the highest branch
       whose units all need them
     - 273 / 777
     - +1.1 / +1.2
     - +23.0
     - 2.23%
     - 106.6 / 97.4
     - 46.1 (SS)
   * - b2
     - clock gates' own leaves split like register leaves (new tree)
     - 204 / 387
     - +6.7 / +1.2
     - +50.6
     - 2.20%
     - 65.8 / 83.8
     - 51.4 (FF), over 50
   * - b3
     - b2 with a hold margin of 25 ps at global route
     - 204 / 1,601
     - +13.2 / stopped
     - \-
     - \-
     - \-
     - \-
   * - b4
     - b2 with the units counted at SS and FF, each taking the mean of the
       steps the two corners ask for
     - 352 / 431
     - +14.1 / +0.0, and -6.1 at SS
     - +47.9
     - 2.21%
     - 85.4 / not run
     - 41.2 (SS)
   * - b5
     - b4 with repeaters at most 80 um apart on long tree nets
     - 287 / 406
     - +14.8 / +0.95 (sign-off; +4.9 flow)
     - +53.3
     - 2.25%
     - 73.9 / 50.5
     - 26.1 (SS)

In b1 the hoisting turned t9's 1,072 delay steps of the first round into 219
buffers, and the worst drop fell from 2.59% to 2.23%. The units' spread at
global route stayed at about 55 ps, but t9's latest unit, a leaf on a tree
buffer whose net spans 185 um, came out about 90 ps earlier once its nets were
routed again in the second round, so the later rounds delayed it back and the
routed flat skew
at SS reached 106.6 ps, over the own check's 100 ps. Hold at FF was +1.2 ps,
between two ``u_dcs_config`` registers, in the flow and in sign-off alike.

The clock gates' tree in t9 had one leaf that reached four gates 133 um apart.
Split in b2, it took the latest unit of the first round from 476.8 to
425.8 ps at SS, the insertion by about 100 ps (routed, 279 to 392 ps), and the
hold buffers from 777 to 387. Setup at SS rose to +50.6 ps. b2 failed one
sign-off item: ``u_merge/in_data[63]`` stood 51.4 ps after the mean at FF
(limit 50), while at SS it stood within 32 ps. Timed routed, the units behind
``clkbuf_3_1_0_core_clk_regs``, a tree buffer whose net reaches twelve leaves
over 197 um, came 25 ps after the mean at SS and 52 ps after it at FF: their
delay is in the wire, which the fast corner doesn't shorten, while the delay
steps of the other units shrink to 0.6 of their SS delay. The input of the
last leaf on that net sees 287 ps of slew at SS (limit 320 for a data pin).

b3 raised the hold margin at global route from 15 to 25 ps, to leave more in
hand than the 5 to 14 ps that the hold slack lost from global route to the
routed layout. It took 1,601 hold buffers against 387 and still ended global
route at +13.2 ps, as the legalisation moved buffers in the SRAM pin channels;
it was stopped in detailed routing.

b4 counts every unit at SS and at FF, with a delay step of 17 ps at SS and
10 ps at FF and the window scaled alike (40 and 24 ps). At global route the
units then spread over 61 ps at SS and 36 ps at FF; b2's, balanced at SS
alone, spread over 52 ps at SS there and, routed, over 75 ps at FF. The port
registers came within 22.9 ps of the mean at FF (51.4 in b2), but b4 missed
hold at SS by 6.1 ps, from ``u_dcs_config/parameters[28]`` to the port
register ``cfg_scramble_en``, which had 16 ps or more at global route.
Routed, the launch register's gated branch arrived at 329 ps, about 30 ps
earlier than the global route had timed it, while the port leaf of the
capture register arrived at 427 ps. That branch hangs on the clock gates'
tree, whose net ``clknet_1_0__f_core_clk`` reaches its four loads over
186 um. A commit at b4's settings (``257672a``) had started a clean run, which
was stopped in the top's clock tree once b4 had missed.

b5 keeps b4's balance and drives every group of a tree net's loads that
stands more than 80 um from its buffer through repeaters at most 80 um apart.
Four nets qualified, among them the two that b2 and b4 had pointed at, and
eleven BUFx16f repeaters went in. The balance then needed 287 delay buffers.
The top gave SIGNOFF PASS (commit ``1edd53d`` plus the experiment's build
folder, so not a sign-off run): setup +53.3 ps at SS, hold +13.0 ps at SS and
+0.95 ps at FF, port registers within 26.1 ps of the mean, clock pin slew
14.4 ps at TT, IR drop 2.25%, power 81.0 mW. The own clock check gave a flat
skew of 73.9 ps at SS and 50.5 ps at FF, and flat timing met hold by 0.1 ps at
FF. The thin hold, in sign-off and flat, is scan_in[25] into
``u_dcs_config/parameters[3]``, which the flow had left with 15 ps at global
route: the flow picks the port budget's reference register over SS and FF
together, sign-off at each corner alone. The flow's SDC now repairs the scan
inputs on ``core_clk`` with 10 ps more hold in hand (commit ``44f75ad``).

t11: one make signoff at commit 1edd53d
---------------------------------------

Run t11 is ``make -j2 signoff THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of
commit ``1edd53d`` (b5's settings) with an empty build folder, in 1 h 20 min
(4,800 s). The partition's DEF and netlist, and the top's placement, came out
byte for byte as in t8, and the top from its clock tree on as in b5, to
0.1 ps. Both levels gave SIGNOFF PASS: the partition with 27 checks, the top
with 29. Six own checks passed and one failed::

    func  FF  setup WNS    209.4 ps TNS        0.0   hold WNS     -1.2 ps TNS       -1.2   clocks propagated
    FAIL flattiming

The flat miss is scan_in[25] into ``u_dcs_config/parameters[3]``, the path
that kept 0.96 ps at FF in the top's own sign-off. ``make signoff`` therefore
exited with status 2 (``not signed off: checks``). Commit ``44f75ad``, whose
flow SDC repairs that input with 10 ps more in hand, had been started as run
t12 before t11 ended.

t12: one make signoff at commit 44f75ad, signed off
---------------------------------------------------

Run t12 is ``make -j2 signoff THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of
commit ``44f75ad`` with an empty build folder: synthesis, both levels to GDS,
the sign-off command at both levels and all seven own checks, in 1 h 17 min
(4,650 s), with exit status 0::

    dsirx_trio: SIGNOFF PASS
    dsirx_top: SIGNOFF PASS
    signed off at both levels, and every own check passed

Half of its time ran beside run t11, whose top shared the cores until its own
checks ended. The partition's DEF and netlist and the top's placement are
byte for byte those of t8 and t11.

.. list-table::
   :header-rows: 1

   * - stage
     - ``dsirx_trio`` (s)
     - ``dsirx_top`` (s)
   * - synthesis
     - 60 (both levels)
     -
   * - floorplan, scan swap, power grid
     - 30
     - 75
   * - global placement, scan stitch, detailed placement
     - 117
     - 217
   * - clock tree
     - 60
     - 221
   * - clock balance on the global routes
     - \-
     - 77
   * - global route and repair
     - 77
     - 168
   * - detailed route
     - 880
     - 1,007
   * - fill, extraction, final report
     - 40
     - 124
   * - timing views, one session a corner
     - 49
     - \-
   * - sign-off command
     - 516 (beside the top's layout)
     - 617
   * - own checks
     - \-
     - 831 (both levels)

The top's tree: four long tree nets took eleven repeaters, the clock gates'
and registers' leaves that reached past 20 um were split, and the balance
took the 198 units from 300.6 to 438.6 ps at SS and 160.0 to 270.3 ps at FF
into 365.1 to 422.8 ps and 210.6 to 247.5 ps with 287 delay buffers in three
rounds. Repair at global route added 407 hold buffers.

Before and after, by the misses that runs t6 to t9 left at the top:

.. list-table::
   :header-rows: 1

   * - item, limit
     - t8 (``cf23e9a``)
     - t9 (``03c8368``)
     - t12 (``44f75ad``)
   * - register clock pin slew at TT, 60 ps
     - 73.5 ps, 4 pins over
     - met
     - 14.7 ps
   * - port register offset from the mean, 50 ps
     - 45.1 ps
     - 27.6 ps
     - 25.7 ps (SS), 16.8 ps (FF)
   * - flat ``core_clk`` skew, 100 ps (own check)
     - 59.3 ps SS, 68.8 ps FF
     - 44 to 55 ps
     - 73.2 ps SS, 52.5 ps FF
   * - hold at FF, sign-off
     - +4.7 ps
     - -1.0 ps
     - +4.8 ps
   * - flat hold at FF (own check)
     - +4.9 ps
     - not run
     - +4.6 ps
   * - data pin slew at SS, 320 ps
     - met
     - met
     - 258.2 ps
   * - static IR drop, 2.5%
     - 2.32%
     - 2.59%
     - 2.25%
   * - setup at SS, sign-off
     - +58.1 ps
     - +44.5 ps
     - +44.4 ps (output), +56.4 ps (register and input paths)
   * - clock power, top
     - 3.3 mW
     - 4.6 mW
     - 3.3 mW
   * - power, top with four partitions
     - 81.0 mW
     - 81.0 mW
     - 81.0 mW

No data pin failed its slew limit, so the ECO stage on the routed database
that the data pin slew of t6 had called for has nothing to mend, and no ECO
ran.

Worst paths in sign-off, functional mode (setup counts the register and input
paths; the outputs' own worst is listed apart in the report):

.. list-table::
   :header-rows: 1

   * - level, check, corner
     - slack (ps)
     - path
   * - ``dsirx_trio`` setup SS
     - +8.6
     - ``eb_rd_en`` to ``u_eb_read/u_late/q[10]``
   * - ``dsirx_trio`` setup FF
     - +79.2
     - ``eb_rd_en`` to ``u_eb_read/u_late/q[14]``
   * - ``dsirx_trio`` hold SS
     - +19.1
     - ``fe_state[25]`` to ``u_decode/state_q[25]``
   * - ``dsirx_trio`` hold FF
     - +5.0
     - ``u_header/entry[7]`` to ``u_eb_array/g_entry[23].data[7]``
   * - ``dsirx_top`` setup SS
     - +56.4
     - ``scan_in[23]`` to ``u_trio3/scan_in[5]``
   * - ``dsirx_top`` setup FF
     - +216.0
     - ``scan_in[23]`` to ``u_trio3/scan_in[5]``
   * - ``dsirx_top`` hold SS
     - +21.5
     - ``u_payload_crc/crc_error`` to ``u_status/sts_crc_errors[3]`` (scan input)
   * - ``dsirx_top`` hold FF
     - +4.8
     - ``scan_in[12]`` to ``u_trio2/scan_in[0]``

Clock figures of t12, from the sign-off command and the own clock check:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst register clock pin slew, top (ps), own check with the SDC's
       derates; limit 60 at TT (sign-off: 14.7 at TT)
     - 26.9
     - 19.3
     - 15.4
   * - worst clock gate clock pin slew, top (ps), own check
     - 14.4
     - 10.7
     - \-
   * - ``lb_*`` port registers, worst offset from the mean (ps), limit 50
     - 25.7
     - 5.5
     - 16.2
   * - ``cfg_*`` port registers
     - 11.9
     - 9.5
     - 16.8
   * - ``sts_*`` port registers
     - 22.8
     - 2.2
     - 10.7
   * - ``lb_data`` clock gate's clock pin, offset from the mean (ps), not judged
     - 80.5
     - 57.8
     - 45.4
   * - flat ``core_clk`` skew (ps), limit 100
     - 73.2
     - 57.8
     - 52.5
   * - flat ``core_clk`` insertion (ps), limit 600
     - 421.4
     - 318.7
     - 264.4

Flat at SS, the top's 1,503 registers arrive at 348.2 to 421.4 ps, the nine
SRAM clock pins at 390.0 to 398.8 ps and the four partitions' ``core_clk``
registers at 398.0 to 412.1 ps; their ``rclk`` registers, from each ``rclkK``
pin, at 186.1 to 241.6 ps. The partition alone: ``rclk`` insertion 250.9 ps
and skew 55.1 ps, ``core_clk`` insertion 100.0 ps, worst clock pin slew
59.4 ps at TT (limit 60). The clock gate of the 64 ``lb_data`` registers, whose
clock pin saw 143.9 ps of slew at TT in t8, now sees 10 ps or so like every
other gate; its clock pin arrives before the registers' mean, as every gate's
does, by the delay of the gate and its own branch.

The own checks gave: flat setup +51.1 ps at SS and flat hold +4.6 ps at FF
(between ``u_trio3/u_eb_read/sts_overflow`` and
``u_deskew/overflow_previous[3]``), read-enable loop +272.2 ps at SS, front-end
hold +48.5 ps at SS, the Gray buses within 73.9 ps of spread and 229.6 ps of
delay at SS (``runs/dsirx_graybus.rpt``), SLVT 20.89% over all levels, starting
utilisation 58.43% and 52.16%, every scan chain shifted (27 at the top, 6 in
the partition) and no unknown sample in the four-state run.

Weaknesses that no check fails: the top's hold at FF is +4.8 ps and the
partition's +5.0 ps, the flat hold +4.6 ps, and the partition's worst clock
pin slew is 59.4 ps at TT against 60 ps. The worst IR drop, 2.25%, stays in
the SRAM pin channel by the north edge, at the SRAM clock buffer of
``u_lb_line1_bank0`` and its hold buffers. The balance delays units by up to
about 60 ps at SS with BUFx4f chains, so the top's insertion (421.4 ps) is
about 20 ps longer than t8's.

From the same build folder, at commit ``44f75ad``, ``signoff run --release``
gave SIGNOFF PASS at both levels (the partition with 28 checks, the top with
30), and ``make maxskew`` passed 36 of 36 runs on the RTL and both routed
netlists. ``make handoff`` wrote every view, but its check failed one of 16
SDC comparisons: the top's functional SDC, written with the reference
registers chosen at SS, gave a worst setup slack at FF of 212.7 ps against the
project SDC's 216.0 ps (limit 1 ps). With the SDCs written per corner (commit
``f06da3d``) the check passed on the same databases, each SDC exactly. These
results make release 1.1 (``runs/release.txt``).
