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
