Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who got only the requirements and the plan. Each finding below is a failing
case worked through the plan, and the plan was changed as stated. A second
reading of the plan added cases P1 to P4, and the review of the release 2.0
plan added S1 to S5 (second table). The last column names the test or run
that covers the case, or says that it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The deskew error threshold equalled the tolerated skew. At 48 entries and
       exactly 32 words of skew, capture phase and synchroniser latency let the
       top see 30 to 35 words, so about half of the random phases flushed a
       legal burst.
     - high
     - Skew up to ``EB_ENTRIES`` - 16 words is always accepted, and skew beyond
       ``EB_ENTRIES`` - 8 words always raises the error. The top decides with a
       wait timer of ((``EB_ENTRIES`` - 12) x 7) div 6 core cycles, centred in
       that band.
     - Bench runs ``workload`` (exactly ``EB_ENTRIES`` - 16 words, random
       phases) and ``skew`` (both edges of the band).
   * - R2
     - A reset of one domain tore a Gray pointer. ``rst_core_n`` in mid-burst
       moved the read pointer while the ``rclk`` side still synchronised the old
       value, so the write side saw a false fill of up to 95 entries and
       declared overflow.
     - high
     - A reset that touches an EB clears both its sides, through a synchroniser
       of the other domain. Pointers, their copies and the flags stay in reset
       until both domains are released.
     - Bench run ``resets`` (each reset alone in mid-traffic at several phases,
       an access in the first cycle after release, overflow status clear).
   * - R3
     - There was no exit from lockstep reading. A trio that ended its burst 200
       words early drained, the AND of ``eb_avail`` held every read, the other
       buffers overflowed and the next burst merged stale words.
     - high
     - End of burst and overflow travel to the top as tags and status, and the
       top aborts and flushes to the next burst start on an early end, a
       header mismatch, an overflow or an empty buffer against a full one.
     - Bench run ``early_end`` (200 and 12 words early, then a normal burst).
   * - R4
     - The start was decided by sync type alone. With scrambling off every sync
       is type 3, so a trio that lost its first sync locked on the next packet
       and stayed one packet ahead for the whole burst.
     - high
     - Each partition tags the first sync of a burst as the burst start, the top
       starts only on four burst-start heads, and headers are compared at every
       packet start.
     - Bench run ``sync`` (corrupted first sync on trio 2 in a burst that opens
       with a short packet).
   * - R5
     - The eight-cycle latency broke with read gaps. A byte that waited for the
       rest of its pixel pair across a one-cycle gap reached the SRAM after nine
       cycles in the earlier seven-edge pipeline.
     - high
     - The pipeline is five edges from the read, so a byte that waits one read
       across a gap of two cycles is written at edge 8.
     - Latency assertion in the line-buffer RTL, active in every bench run.
   * - R6
     - The read-enable loop had about 1.5 ps of margin once clock skew between
       partitions, OCV on unshared branches and setup were counted.
     - high
     - The budget counts setup, OCV and partition-to-partition skew. The four
       partition ``core_clk`` pins sit on symmetric branches within 30 ps. The
       fallback is a look-ahead flag and a registered enable.
     - Flat timing at SS across both levels. Not run yet: it needs both routed
       levels.
   * - R7
     - Front-end hold binds at SS, not FF. Capture delay sized at FF left about
       -120 ps of hold at SS on every capture input.
     - high
     - Hold is met at both corners, and the capture-input delay is sized at SS.
       ``rclk`` insertion is aimed at 250 ps.
     - Sign-off hold at SS in ``func`` on the ``fe*`` endpoints at both levels.
       The partition's run t1 met it (its one SS hold miss lies inside the
       EB). The top is not routed yet.
   * - R8
     - A last data word that ends in symbol 3 followed by the post word looks
       like a sync word one symbol early, so the trio relocked and never saw the
       post.
     - medium
     - Sync search over all 14 offsets runs only until the first sync. After
       lock, sync and post are recognised only on the locked boundary.
     - Bench run ``sync`` (data word ending in symbol 3 before the post).
   * - R9
     - RGB888 at the full link rate arrives faster than the read port can empty
       a line, so back-to-back lines need a slot still being read.
     - medium
     - The specification states an average RGB888 line period of at least 720
       cycles plus the read latency as an integration condition.
     - Bench run ``formats`` (RGB888 with blanking drops nothing, back to back
       drops from about the eleventh line).
   * - R10
     - Gray pointers read as word pointers step by two, change two bits and
       leave no spare lap.
     - medium
     - Both pointers count entries over 2 x ``EB_ENTRIES`` positions and the
       read side keeps its word select locally.
     - Every bench run with random ``rclk`` phases. A synchroniser model that
       takes old or new per bit is not in the bench, because the bench does not
       reach inside the design.
   * - R11
     - Setting ``EB_ENTRIES`` by cell count moves the tolerated skew.
     - medium
     - None needed: the skew and the band follow the parameter.
     - The bench derives skew and band from the parameter's default.
   * - P1
     - Resetting one trio drove an asynchronous reset edge into ``core_clk``
       logic that keeps running. ``eb_avail`` of that trio could go metastable
       and reach ``eb_rd_en`` of all four partitions.
     - high
     - Each side of an EB sees the other domain's reset through a plain
       two-stage synchroniser, so assertion and release are both synchronous
       in the domain that keeps running.
     - Crossing check of sign-off (reset scheme) and bench run ``resets``.
   * - P2
     - A trio that missed its first sync word locked on the sync before header
       copy 2. Its headers matched, so reading started four words out of step
       and a wrong line was written.
     - high
     - The four words of every common read must have the same kind, and sync
       words the same type, or the burst is aborted before any payload is used.
     - Bench run ``sync`` (trio 2 locks on the second sync of the packet).
   * - P3
     - With ``rst_core_n`` released between one trio's burst start and the
       others', a short burst was stored by three trios only and paired with the
       next burst of the fourth.
     - high
     - The wait timer runs from the first burst-start head, and on expiry every
       waiting burst start is discarded with its burst.
     - Bench run ``shortburst``.
   * - P4
     - The top's IR-drop check had no current for the four partitions, since a
       timing model carries no power.
     - medium
     - The top's sign-off takes each partition's power from the partition's
       own sign-off run, which is the default for a hardened block.
     - Top ``ir`` check of sign-off. Not run yet: it needs the routed levels.

Release 2.0 plan
----------------

The plan for release 2.0 (spare cells at both levels, with release 1.2's
status clear in the RTL) was read by one reviewer who had no part in it,
against the requirements, the specification, the run records and the
sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare registers on no scan chain fail the floorplan and scan check,
       which allows only reset synchronisers off chain, and a plain flip-flop
       used later by a metal-only change can never join a chain.
     - high
     - Spare registers are the level's SDFHx1 with D tied, stitched by
       location on their own clock's chains.
     - ``check-floorplan`` (run t19) and the own scan shift check (runs t19
       and t20) at both levels, with the spare registers in the chains.
   * - S2
     - Groups placed before global placement with a movable status are pulled
       together by their tie nets, so the spread is lost.
     - high
     - Groups are placed after global placement on a fixed pattern, legalised
       once and held fixed (``FIRM``) through every later placement.
     - Own check ``spares`` on the final database of each level: count, mix
       and spread (runs t19 and t20).
   * - S3
     - Spare registers in register-free rows need leaves of their own on long
       branches, against the flat skew and partition clock pin slew margins,
       and the frozen tree of a later ECO can't be rebalanced.
     - high
     - A spare register is placed only where at least four registers of the
       level's ungated functional clock lie within 10 um, and groups elsewhere
       carry gates only. The clock figures count the spare registers.
     - Sign-off ``clocks`` and the own clock check at both levels with the
       spares in (runs t19 and t20). Experiment d1 showed the case: a spare
       beside a lone register made a late leaf that set the whole top's
       clock balance.
   * - S4
     - A stage that adds, removes and legalises cells ahead of fill is not
       metal-only, so a later change would show hundreds of changes against
       the base.
     - high
     - The base's final database, fill included, is saved and rebuilt the
       same. A spare-rewiring stage belongs to the metal-only change.
     - Stage digests of two clean builds, ``6_final`` included: t21 and t22
       (release 2.0.1) the same at every stage and equal to
       ``runs/digests_t19.txt``. At release 2.0, t19 and t20 differed in one
       register's orientation at the top's ``4_place``, from the placer's
       mirroring pass, which the placement stage now replaces.
   * - S5
     - Sign-off judges constant outputs and unread inputs only at the
       design's ports, so an entry that names the spares matches no finding
       and fails as unused.
     - medium
     - No sign-off entry is written for the spares ahead of time, only where a
       check reports them.
     - Sign-off at both levels (t19): no check reported the spares, and no
       entry names them.

ECO 2 plan
----------

The plan for ECO 2 (a metal-only change on release 2.0.1's spares) was read
by one reviewer who had no part in it, against the requirements, the
specification, the ECO 1 records, the spare-cell scripts and checks, the
formal harnesses and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The router moves neighbouring nets and clock trunks whatever their wire
       type (ECO 1 rerouted 926 nets for 559 with changed pins), so a goal of
       nets rerouted at the patch's own nets fails, the held layers change,
       and clock wires move under +6 ps of hold at FF with no repair allowed.
     - high
     - In a scratch session every net whose pins do not change is made
       special and its wires become routing obstructions, shape by shape
       (kept as special wiring, they gave corner spacing violations in
       trials e3 and e4), only the patch's nets are routed, and
       their wiring is taken back into the patched database. The goal is the
       counted list of the patch's nets (20).
     - Sign-off of ``dsirx_top_eco2``: ``frozen`` with ``base_layers``,
       ``clock_tree`` and the held layers, and the goal ``nets_rerouted``
       (runs t23 and t24).
   * - E2
     - The own spares check fails any spare gate input off its group's ties
       and any spare output with a load, so the ECO top fails ``make
       signoff`` on every used spare.
     - high
     - The check reads the committed map, judges the mapped spares as the map
       connects them and gives count, mix and spread for the free ones.
     - Own check ``spares`` on the ECO top (runs t23 and t24), and its
       self-test cases on a map that disagrees with the layout and on a
       spare off its ties that no map names.
   * - E3
     - Spare gates and ties are marked do-not-touch, and OpenROAD refuses to
       connect or disconnect a pin of such a cell, so the mapping script
       stops at its first step.
     - medium
     - The mapping script clears the flag on each spare that the map uses,
       rewires it and sets it again.
     - The ``eco2_map`` stage in the release runs t23 and t24, and the
       spares check, which fails a used spare without the flag.
   * - E4
     - The formal harness of the clear reads ``dsirx_status`` alone, while
       parameter bits 1:0 are decoded in ``dsirx_dcs_config``, so the old rule
       planted there passes the proof, and the flat top netlist has no
       ``dsirx_status`` to bind a netlist proof to.
     - medium
     - The proof reads ``dsirx_dcs_config`` and ``dsirx_status`` together with
       the decoder's inputs free, one assertion per row of the clear's table.
       The old rule planted in ``dsirx_dcs_config`` fails exactly the row 10
       assertion. The netlist rests on equivalence with the patched
       synthesis.
     - ``make formal-eco2`` and ``make formal-eco2-fault`` in CI, and sign-off
       ``equiv`` of ``dsirx_top_eco2`` (runs t23 and t24).
