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
