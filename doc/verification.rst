Verification
============

The design is verified at the top level by one self-checking testbench, which
was written from the specification and the interface alone and treats the
design as a black box at its ports. It contains its own C-PHY transmitter (packet
framing, scrambler, mapping, wire-state coding, preamble and post word), one per
trio on its own ``rclk`` with a random phase, and a checker that holds every line
read from ``lb_data`` to the expected 720 words, every ``cfg_*`` value with its
``cfg_update`` pulse and every ``sts_*`` counter at each quiet point. The skew
and the deskew band are derived from ``EB_ENTRIES``. The partition is verified
where it stands, through the same bench with ``dsirx_trio`` as ``dut.u_trio0``
to ``dut.u_trio3``.

A Python reference model (``model/dsirx_model.py``) encodes and decodes the same
streams. Its self-test round-trips random bursts at all 14 word offsets and
checks the mapping, the header CRC example, the deskew band and the status rule
at a clearing edge. Traces of the
bench's workload, formats, header, DCS, sync and early-end streams were run
through the model, and every expected line and register matched.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - all trios at the full rate, random phases, ``EB_ENTRIES`` - 16 words of
       skew, RGB101010 back to back, every line intact; prints the throughput.
       ``+earliest=K`` and ``+latest=K`` name the trios at the two ends of the
       skew, which are otherwise drawn at random
   * - ``resets``
     - each reset alone in mid-traffic at several phases, the line being
       written dropped, later lines intact, and a burst that rises at the first
       ``rclk`` edge after the release received
   * - ``skew``
     - exactly ``EB_ENTRIES`` - 16 words over several phases accepted, skew
       beyond ``EB_ENTRIES`` - 8 words raising a deskew error with no line
       written, 1,100 short bursts whose start words differ in sync type, and
       the replay of every model-check case (below)
   * - ``early_end``
     - a trio ending its burst 200 and 12 words early, and ends inside headers
       and after empty packets, followed by intact bursts
   * - ``sync``
     - a corrupted first sync word, a trio locking on the sync before header
       copy 2, a data word ending in symbol 3 before the post word, and
       bursts of a first sync word and the fall of ``fe_active``, the sync
       word ending at each of the 14 states of the last active cycle, on all
       four trios (one header error each) and on three (one deskew error each)
   * - ``header_crc``
     - header copy errors on one copy and on both, payload CRC errors, and 1,100
       short bursts that end inside a header
   * - ``formats``
     - RGB888 with blanking and back to back, RGB101010, compressed lines
   * - ``dcs``
     - every register of the interface, status clear, short, long and bad
       writes, scrambling switched on with all sync types, the latency window
       of every register write at the ports, status clears that meet header
       and deskew errors around their own edge, and ``rst_core_n`` at the edge
       of a header error
   * - ``backpressure``
     - random ``lb_ready``, and EB overflow under a slowed ``core_clk``, in
       lockstep and on one trio alone whose EB is never read, each held to the
       overflow bound of the specification, and a status clear at the edge of
       an overflow
   * - ``shortburst``
     - a short burst that one trio misses across a ``rst_core_n`` release,
       ``rst_core_n`` pulses of 0.5 to 6 ns in the sync search and just after
       the lock, each dropping its burst whole, and a burst first sampled at
       the first ``rclk`` edge after a pulse
   * - ``phases``
     - further random clock phases and launch delays
   * - ``saturation``
     - short compressed lines with a wrong CRC, which a low ``lb_ready`` keeps
       out of the full line buffer, taking ``sts_crc_errors`` and
       ``sts_lines_dropped`` to 0xFFFF, then a status clear with a header error
       at its edge

The eight-cycle bound from read to SRAM write is held by assertions in the
line-buffer RTL, which are active in every run.

The throughput figure is taken from the receiver's own progress, as far as the
ports show it. The top counts a line in ``sts_lines_written`` when it reads the
word that closes the line's packet, which is the next line's first sync word or
the post word. The bench notes the ``core_clk`` edge of each count, and the
figure is 16 bits times the words a trio carries between the closing words of
lines 1 and 6 (3,420 words), over the time between those two edges. Every trio
carries the same words between them, so one figure holds for all four. The run
fails below the specification's 13.7 Gb/s.

A read side that is slower than the link but within what the EBs absorb
still delivers every line of the workload burst, so the run's line checks
cannot show it. Each EB holds 104 words, of which the skew takes 36, and over
the 4,105 words of the burst a read side at about 98.5% of the link rate stays
within the other 68. Over seeds 1 to 12 the figure is 13.714 to 13.718 Gb/s,
and the CI runs of both levels at commit ``e356953`` gave 13.718 Gb/s.

Model-check cases
-----------------

Each counterexample of the model check is a case in ``tests/cases``, and the
``skew`` run replays all of them on the RTL at the design's ``EB_ENTRIES`` of
52. ``tb/replay_cases.py`` runs each case through the reference model
(``--case``) and writes ``tb/dsirx_tb_cases.sv``, a package that holds the
model's wire states for every ``rclk`` cycle of the four trios, the lines it
expects and its final ``cfg_*``, ``sts_*`` and ``cfg_update`` count. The
package is committed. CI runs ``tb/replay_cases.py --check``, which fails when
the package differs from what the cases and the model give now, and the
generator refuses a case written for another entry count.

For each case the bench resets every domain, stops the four ``rclk`` at the
same edge so that they run in one phase, and then drives the model's states,
each at a random launch delay inside the front-end window. A skew of 36 words
in a case is then 36 words at the ports. The bench's own line, register and
counter checks hold the result to the model's at the quiet point after the
case. Before it starts, the bench checks that every trio idles for at least
``EB_ENTRIES`` words between two bursts of the case. A case may name a slower
``core_clk`` (``overflow_next_burst`` runs at 1.5 ns), which the bench keeps
until every trio of the case's overflow shows it in ``sts_overflow``.

.. list-table::
   :header-rows: 1

   * - case
     - what the replay shows
   * - ``burst_spacing_missing_trio``
     - trio 2 misses a short burst, and the next burst, 26 idle cycles later,
       is applied on all four trios with one deskew error counted
   * - ``missed_first_sync``
     - trio 2 locks on the sync of header copy 2 in two bursts, which count two
       deskew errors and write neither the DCS write nor the line, and the third
       burst's line arrives
   * - ``overflow_next_burst``
     - every EB overflows in a line, and the next burst, with trio 3 ten words
       late, writes ``cfg_brightness``
   * - ``post_after_fe_active``
     - bursts whose post word is aligned one cycle after ``fe_active`` falls
       end normally, with no error and the DCS write applied
   * - ``skew_band_edges``
     - a trio 36 words late is accepted, a trio 46 words late counts two
       deskew errors, and the line of the next burst arrives

The RTL parses a common read by the kind of trio 0's word. The word of the
cycle in which an abort is decided can close a packet only when trio 0 reads a
sync or end word there, and a missed first sync never gives that, because the
early trio reaches payload while the others read the sync of header copy 2.
The replay of ``missed_first_sync`` therefore passes with the merge's gate on
the registered abort removed. That fault fails the ``early_end``, ``sync`` and
``dcs`` runs.

DCS write latency
-----------------

The ``dcs`` run holds every register write to the window of the interface
document, counted from the ``rclk`` edge that launches the last wire state of
the closing word on the trio that launches it last. The window follows from the
pipeline:

- the entry that holds the closing word reaches the EB at the ninth ``rclk``
  edge after the launch of its second word, which is the closing word itself or
  the word after it;
- the write pointer passes the two synchroniser stages and the prefetch, so the
  head register shows the word at the fifth ``core_clk`` edge after that, and
  the top reads it at the sixth (the seventh for the second word of an entry);
- the register changes four edges after the read.

Over 37 seeds of the ``dcs`` run (518 writes) the latency ran from 30.007 ns to
33.311 ns, against the window of 29.997 ns to 34.330 ns.

Core reset around a burst start
-------------------------------

The ``shortburst`` run holds the burst-start rule (specification, Burst and
Resets) over the whole range of pulse widths. Every pulse of ``rst_core_n``
below falls inside a burst whose ``fe_active`` was sampled high at least two
``rclk`` edges before the release, so nothing of that burst may be written,
and the burst after it must arrive whole with every counter at zero. Each
pulse starts at a delay after an edge of the trio that has that edge last.

.. list-table::
   :header-rows: 1

   * - case
     - pulse start
     - widths
     - pulses
   * - sync search, 80-symbol preamble
     - 5.5 to 14.5 ns after the edge that launches ``fe_active`` high
     - 0.5 to 6.0 ns in steps of 0.5 ns
     - 12
   * - sync search, just after an ``rclk`` edge of each trio in turn
     - as above
     - 0.50 to 0.96 ns
     - 12
   * - just after the lock, preamble of 22 to 27 symbols
     - 2.0 to 5.5 ns after the edge that launches the last wire state of the
       first sync word
     - 0.5 to 6.0 ns in steps of 0.5 ns
     - 12

Each start is drawn within its own twelfth of the range, and the slices are
paired with the widths in a shuffled order, so every seed covers both ranges.
The pulses of the second row can lie between two samples of a trio's
``rclk``. Six more pulses of 0.5 to 6.0 ns come on an idle link, and every
trio launches ``fe_active`` at its last ``rclk`` edge before the release. That
burst is first sampled at the first edge after the release and must arrive.

The bench sees the partitions only through the top's ports. A burst that
survives the reset on some trios shows as a deskew error, and one that
survives on all four as a line that must not arrive.

Status clear at a counted event
-------------------------------

A status clear keeps the events counted at its own edge (interface
specification, Status clear). The RTL holds this rule from release 2.0.
Release 1.2 had it through ECO 1 on the frozen top, and releases 1.0 and 1.1
lost those events.

The bench checks the rule at the ports. Under a ``core_clk`` of 1.5 ns every
EB holds words and the top reads one word each cycle, so an event caused by a
word a given number of reads after the sync that closes a write of 0xB1 is
counted at a fixed edge from that write's ``cfg_update`` edge. A header error
from a post word two words after the closing sync is counted at that edge, and
so is a deskew error from a post word on one trio alone three words after it.
The bench samples the counter at the falling edges before, at and after the
``cfg_update`` edge.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - expected
   * - ``dcs``
     - a write of 0xB1 with bit 0 = 0 and a header error at its edge
     - the count before plus one at that edge, which shows at the ports that
       the event and the write share one edge
   * - ``dcs``
     - a status clear with a header error one edge before, at and one edge
       after its own edge
     - zero, one and zero at the clearing edge, and zero, one and one an edge
       later
   * - ``dcs``
     - a status clear with a deskew error one edge before, at and one edge
       after its own edge
     - as for the header error
   * - ``dcs``
     - ``rst_core_n`` asserted at an edge at which a header error is counted,
       beside the same burst without the reset
     - every ``sts_*`` output zero after the first edge of the reset, and the
       count at that edge without it
   * - ``backpressure``
     - an EB overflow at the clearing edge; the write is moved by the edges it
       missed by, from a first write with bit 0 = 0
     - that trio's ``sts_overflow`` bit stays set, the others clear
   * - ``saturation``
     - ``sts_crc_errors`` and ``sts_lines_dropped`` at 0xFFFF, then a clear
       with a header error at its edge
     - both read zero and ``sts_header_errors`` reads one
   * - ``header_crc``, ``skew``
     - 1,100 short header-error and deskew-error bursts
     - the two counters reach 1,100, so that a stuck bit up to bit 10 is seen

Only header errors, deskew errors and overflows can meet a clearing edge. A
clear acts four edges after the read that closes its DCS write, and the lines
written, dropped and lost and the CRC errors of the packets around it are
counted at least six edges away from the clearing edge. ``sts_lines_dropped``
never counts two events in one cycle. ``make formal-events`` proves both
statements on the deskew, merge, payload CRC, DCS and line-buffer blocks with
the partition read sides free (Formal proof of the events at a status clear,
below), so the double count of ``sts_lines_dropped`` at a clearing edge has no
bench case. The rule itself, that count included, is proved on
``dsirx_status`` by ``make formal-status`` (Formal proof of the status clear,
below).

A counter at 0xFFFF that counts at the clearing edge needs 65,535 bursts, so
it is shown by ``make saturation-clear`` outside CI (see Runs outside CI).

The old clear is a planted fault of the top's sign-off configuration
(``tests/faults/bench/old_clear.patch``, fault ``old_clear``), which the
``faults`` check applies to a copy of the project and which the bench must
fail.

At release 1.2 these cases ran on copies of the frozen RTL, bench and model
patched by ECO 1, under the ECO's own sign-off configuration, which drew its
mutants in ``dsirx_status`` and the top's own connections alone. Its function
checks at commit ``1611de5``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, patched RTL
     - 12 runs passed, 27.4 s of simulation together (limit 40 s)
   * - coverage
     - 849 of 849 lines, 350 of 350 branches
   * - mutants, drawn in ``dsirx_status`` and the top's own connections
     - 27 of 30 caught (bar 26), 20 of 20 in control logic (bar 14)
   * - planted fault: the clear of release 1.1 in the patched RTL
     - caught by ``dcs`` (6 errors)
   * - the new bench on the RTL of release 1.1
     - ``dcs``, ``backpressure`` and ``saturation`` fail, the other nine pass

Its three survivors were:

- one bit of the saturation constant of a counter that no CI run saturates
  (lines written, header errors or deskew errors), which stays a known
  weakness (see Survivors and known weaknesses);
- one SRAM address bit inverted on one bank in the top's connections, which
  remaps reads and writes alike;
- ``word_last`` of the payload CRC held high in the top's connections, where
  only the verdict of a packet's last word is used.

Formal proof of the status clear
--------------------------------

``make formal-status`` proves the clear rule on ``dsirx_status`` alone with
SymbiYosys, and CI runs it. Every input is free and the registers start from
any value. Every state of the block can be reached from reset through its
inputs, so the proof holds in every reachable state, including the double
count of ``sts_lines_dropped`` at a clearing edge, which no bench case can
reach. Each property compares the outputs after an edge with the inputs and
outputs before it.

.. list-table::
   :header-rows: 1

   * - at the edge
     - after the edge
   * - ``rst_n`` low, with or without a clear
     - every counter zero, ``sts_overflow`` zero, ``sts_busy`` low
   * - a clear with ``rst_n`` high
     - each counter equals the events of that edge (0, 1 or 2), and
       ``sts_overflow`` equals ``overflow_rise``
   * - a clear with ``line_dropped`` and ``line_lost``
     - ``sts_lines_dropped`` reads 2
   * - no clear
     - each counter adds its events and holds at 0xFFFF, and ``sts_overflow``
       keeps its bits and takes the new ones

ABC's PDR engine gives an unbounded proof of all 20 assertions (frame 2,
0.14 s). Covers run on smtbmc with Yices to a depth of 4 and reach a count
above 2 cleared with two drops, a saturated ``sts_lines_dropped`` cleared
with two drops, a saturated ``sts_header_errors`` cleared with one event,
saturation without a clear, reset over a clear and an overflow at the
clearing edge. Each task has a 60 s limit, and the goal fails unless the
proof and the covers both end PASS. ``make formal-status-fault`` runs the
same proof on the clear of release 1.1 (``tests/faults/bench/old_clear.patch``)
and passes only if exactly the seven assertions of a clearing edge fail,
which they do. CI runs both.

Formal proof of the events at a status clear
--------------------------------------------

``make formal-events`` proves with SymbiYosys which events can reach
``dsirx_status`` at a clearing edge. The harness
(``formal/dsirx_status_events.sv``) connects ``dsirx_deskew``,
``dsirx_merge``, ``dsirx_payload_crc``, ``dsirx_dcs_config`` and
``dsirx_line_buffer`` as the top does, and the properties are stated on the
signals that the top connects to the inputs of ``dsirx_status``. We assume
the following:

- the partition read sides (``eb_avail``, ``eb_data``, ``eb_tag``,
  ``eb_fill``, ``eb_reset`` and ``eb_overflow`` of all four trios) are free
  in every cycle, so any word stream, any gap between reads and any reset or
  overflow of a trio is included;
- the synchronised core reset is asserted in the first cycle and free after
  it, and registers without a reset start from any value;
- the reader's slot flags (``read_busy``) are free, which covers every use
  of ``lb_ready``;
- ``scan_en`` is 0, and a flop behind a clock gate loads at an edge only when
  the gate's enable was set before it, which is what the ICGx1 cell does.
  The script turns these flops (the merge's header copies and the DCS
  parameter register) into enable flops (``formal/clock_gate_enable.v``) and
  stops if a gated clock reaches any other pin;
- the assertions inside the unpack, writer, reader and line buffer are left
  out, because they rest on the bound on read gaps and on the reader, which
  the bench supplies.

Each property is checked in every cycle after the first. A read is a cycle
with ``common_read`` high, and a marker is a word whose tag in trio 0 is not
data.

.. list-table::
   :header-rows: 1

   * - assertion
     - statement
   * - ``clear_four_edges``
     - ``clear`` is high only four cycles after a read of a marker
   * - ``clear_without_*``
     - ``line_written``, ``line_dropped``, ``line_lost`` and ``crc_error``
       are each low whenever ``clear`` is high
   * - ``drops_apart``
     - ``line_dropped`` and ``line_lost`` are never high together
   * - ``*_before_clear``, ``*_after_clear``
     - the distances below, in cycles between the event and ``clear``

.. list-table::
   :header-rows: 1

   * - event
     - at least this many edges before a clearing edge
     - at least this many edges after it
   * - ``line_written``
     - 9
     - 9
   * - ``line_dropped``
     - 9
     - 8
   * - ``line_lost``
     - 11
     - 6
   * - ``crc_error``
     - 8
     - 9

The distances follow from the pipeline. ``clear``, ``line_written`` and
``line_dropped`` are high four cycles after the read that causes them,
``crc_error`` five and ``line_lost`` two. A DCS write closes at least nine
reads after the sync word that opens it (header copy, second sync, header
copy, one payload word), and the header check of the next packet comes seven
reads after the closing word at the earliest. A burst abort right after that
check gives the nearest event, a lost line six edges after the clearing edge.

ABC's PDR engine gives an unbounded proof of all 14 assertions on an AIGER
model of 536 latches. It converged at frames 18 to 22 over our runs, in 3 s to
4 s of PDR, and the task takes 5 s. Covers run on smtbmc with Yices to a depth
of 26 cycles and reach every distance of the table exactly, and a header
error, a deskew error and an overflow at a clearing edge, in 7 s. Each task
has a 120 s limit, and the goal fails unless the proof and the covers both end
PASS.

``make formal-events-fault`` runs the same proof with the DCS write one edge
early (``tests/faults/formal/early_clear.patch``) and passes only if exactly
six assertions fail, which they do in 5 s: ``clear_four_edges``, the four
distances before a clear and ``crc_after_clear``. The last shows the harm of
the fault, because the early write takes the CRC verdict of the packet before
and the packet's own CRC error is counted two edges after the clear. CI runs
both goals.

ECO 2: a clear of the sticky bits alone
---------------------------------------

From release 2.1 bit 1 of the status clear's parameter clears ``sts_overflow``
and leaves the counters counting (specification, ECO 2). The bench, the model
and the proof of the change run on the patched copy in ``build/eco2/src``
(``make eco2-sources``), under ``signoff/dsirx_top_eco2.toml``. ``make
ci-eco2-function`` runs lock, design, bench, coverage, mutants and faults on
it, and CI runs it as the step ``eco2-function``.

The bench's new cases sit in the ``dcs`` and ``backpressure`` runs, so the
bench keeps its twelve runs. Every write of 0xB1 in the bench now gives its
whole parameter byte, and the checker tracks a clear of the counters and a
clear of the sticky bits apart.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - expected
   * - ``dcs``
     - a clear with parameter 0x02 between two lines of one burst
     - both lines counted in ``sts_lines_written``
   * - ``dcs``
     - a clear with parameter 0x02 and a header error one edge before, at and
       one edge after its own edge, from a count of one or more
     - the count goes up by one at the event's edge and is never cleared
   * - ``dcs``
     - the same with a deskew error
     - as for the header error
   * - ``backpressure``
     - after four EB overflows (every sticky bit set, counters above zero), a
       write of 0xB1 with 0xFC
     - nothing changes, ``cfg_update`` pulses once
   * - ``backpressure``
     - then a write of 0xB1 with no parameter byte (word count 1), whose next
       byte is the CRC's low byte 0x85 with bit 0 set
     - nothing changes, no ``cfg_update`` pulse
   * - ``backpressure``
     - then a write of 0xB1 with 0xFE
     - ``sts_overflow`` reads zero, every counter keeps its value
   * - ``backpressure``
     - a clear with 0x02 moved against an EB overflow until their edges meet,
       then the same with 0x01
     - that trio's sticky bit set after the clearing edge, the others clear;
       the deskew error of the overflow counted after 0x02 and cleared by
       0x01 when it comes before the edge
   * - ``backpressure``
     - after four more overflows, a write of 0xB1 with 0x03
     - every ``sts_*`` counter and sticky bit zero

The reference model takes the rule in one place (``clear_rule``), and its
self-test runs every row with parameters 0x00 to 0x03 and 0xFC to 0xFF, once
on the status step alone and once through a DCS write in the top model with
sticky bits set before the burst, together with a write of 0xB1 with no
parameter byte. ``make eco2-model-self-test`` runs it, and CI runs it too.

Formal proof of the ECO 2 clear
-------------------------------

``make formal-eco2`` proves the table of the clear on ``dsirx_dcs_config``
and ``dsirx_status`` of the patched copy, connected as the top connects them
(``formal/dsirx_clear_eco2.sv``). The DCS decoder's inputs (``dcs_first``,
``word_data``, ``word_count`` and ``write``) and the status events are free in
every cycle. The core reset is asserted in the first cycle and free after it,
and ``scan_en`` is 0. The parameter register behind its clock gate becomes an
enable flop, as in ``make formal-events``.

The harness keeps its own copy of the last DCS command and of bits 1:0 of its
first parameter byte, taken from the interface. A clearing edge is an edge at
which ``write`` is high after a command 0xB1. A write with fewer than two
payload bytes counts as row 00, because it changes nothing. There is one
assertion for each row, and each holds all five counters and ``sts_overflow``
after the clearing edge:

.. list-table::
   :header-rows: 1

   * - assertion
     - bits 1:0
     - counters after the edge
     - ``sts_overflow`` after the edge
   * - ``row_x1``
     - x1
     - the events of that edge
     - the overflows of that edge
   * - ``row_10``
     - 10
     - the count before plus the events of that edge, held at 0xFFFF
     - the overflows of that edge
   * - ``row_00``
     - 00, or no parameter byte
     - as for 10
     - the bits before, with the overflows of that edge added

ABC's PDR engine proves all three assertions at frame 4, in 0.6 s, on an AIGER
model of 389 latches. Covers run on smtbmc with Yices to a depth of 8 and reach
in four or five steps each row from counters above one and two sticky bits
set, with an event and a new overflow at the clearing edge, and a write with
no parameter byte whose next byte has bits 1:0 = 11. Each task has a 120 s
limit, and the goal fails unless the proof and the covers both end PASS.

``make formal-eco2-fault`` runs the same proof with the release 2.0 rule in
``dsirx_dcs_config`` (``tests/faults/eco2/old_clear.patch``) and passes only
if ``row_10`` fails and no other assertion does. It fails ``row_10`` alone in
1 s. CI runs both goals.

ECO 2 results
-------------

Figures from ``make ci-eco2-function`` (``SIGNOFF_CORES=4``) on the patched
copy of release 2.0.1's sources. The run took 9 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, patched RTL
     - 12 runs passed, 39.4 s of simulation together (limit 40 s), of which
       ``saturation`` took 25.1 s, ``backpressure`` 2.2 s and ``dcs`` 0.6 s
   * - coverage
     - 849 of 849 lines, 350 of 350 branches
   * - mutants, drawn in ``dsirx_dcs_config``, ``dsirx_status`` and the top's
       own connections
     - 28 of 30 caught (bar 26), 20 of 20 in control logic (bar 14)
   * - planted fault ``eco2_old_clear``: the release 2.0 rule in the patched
       RTL
     - caught by ``backpressure`` (2 errors, ``sts_overflow`` = 1111 after the
       write of 0xB1 with 0xFE, expected 0000)

Of the 50 mutants, 25 lie in ``dsirx_dcs_config``, 16 in ``dsirx_status`` and
9 in the top's connections. The command cannot keep the top, so its
connections are drawn too. The mutant that holds ``overflow_clear`` high in
``dsirx_status`` is caught by ``backpressure``. Two survive:

- Bit 4 of the saturation constant of ``sts_header_errors`` inverted. It
  changes the counter only at 0xFFFF, which no CI run reaches (Survivors and
  known weaknesses). ``make eco2-saturation`` runs the long run
  ``saturation_clear`` on the patched copy, outside CI. It passed, with
  ``sts_header_errors`` at 0xFFFF before the clear and 0x0001 at it, in 99 s
  of simulation after a build of about 9 minutes beside other jobs. On a copy
  with this mutant it fails, with 0xFFF3 before the clear.
- Bit 1 of the address of ``u_lb_line1_bank2`` inverted in the top's
  connections. Reads and writes of that bank are remapped alike, so no port
  can show it.

In run t26 (release 2.2, the ECO on the base laid out again and the bench of
``afe4cec``), the whole sign-off of ``dsirx_top_eco2`` gave 12 of 12 bench
runs in 27.3 s of simulation, 856 of 856 lines and 351 of 351 branches, 28 of
30 mutants (20 of 20 in control logic) with the same two survivors, and
``eco2_old_clear`` caught by ``backpressure`` (2 errors).

Results
-------

Release 2.2. Figures from the whole sign-off of run t26 on the sources of
commit ``afe4cec`` (the mended partition, the new ``sync`` and ``shortburst``
cases, the throughput from the line counts and the replay of the
model-check cases); the top's from its sign-off run again on the same
databases at ``972b026``, which changed only the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsirx_top``
     - ``dsirx_trio``
   * - bench runs passed
     - 12 of 12, 27.0 s of simulation
     - 11 of 11, 11.1 s
   * - line coverage
     - 856 of 856
     - 350 of 350
   * - branch coverage
     - 351 of 351
     - 128 of 128
   * - mutants caught, all modules
     - 30 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 16 of 20
   * - planted faults caught (top)
     - ``old_clear`` by ``dcs`` (6 errors), ``slow_read`` by ``workload``
       (13.538 Gb/s a trio), ``overflow_level`` by ``skew`` (3 errors)
     - \-

The top's three survivors are the read side's hold override, the
descrambler's data test and the core-reset stretch's constant, each one of
those listed below. The partition's six are the header unit's entry start
stuck at 1, the stretch's constant, the descrambler's data test, the read
release one cycle shorter, and two that are new in this draw, both in the
header unit: ``in_tag_a[3]`` stuck at 0 in the data test of word A, which
takes an end word (kind 2) of word A for data, and ``index_a != 2'd3`` stuck
at 1, which lets the header index wrap from 3 to 0 after the header. Read from
the RTL, the second changes only the header-good bit of payload words, which
the top does not read (see below). The first changes the index after an end
word, which the next sync word resets, and sets an end word's tag bit 0 only
where that word meets index 2 with data equal to the running header CRC,
which no bench case makes. Neither was traced in a simulation, so both stand
as weaknesses of the bench.

Release 2.0. Figures from ``make ci-function`` (``signoff run`` of lock, design, bench,
coverage and mutants at both levels, on 4 cores) on the sources of commit
``48717bb`` (the RTL and bench of release 2.0), with the status clear in the
RTL and the cases above in the bench. The whole sign-off of run t19 gave the
same coverage and mutant figures at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsirx_top``
     - ``dsirx_trio``
   * - bench runs passed
     - 12 of 12, 41.9 s of simulation
     - 11 of 11, 13.3 s
   * - line coverage
     - 849 of 849
     - 343 of 343
   * - branch coverage
     - 350 of 350
     - 127 of 127
   * - mutants caught, all modules
     - 29 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 16 of 20

The top's twelve runs took 41.9 s together, and the sign-off command noted
that this is above the 40 s it advises, because gate-level runs and mutants
repeat every run. The ``saturation`` run alone takes 21 s to 27 s of that.
The same runs took 34.1 s in a bench-only run of the same sources and 27.4 s
at commit ``1611de5``, so the total follows the load on the machine more than
the bench. Every survivor at both levels is one of those listed below.

Before the ``saturation`` run joined the CI list, the lines and branches not
covered were the saturation of the status counters. At commit ``1d628e5`` the
top gave 11 of 11 runs in 5.5 s, 843 of 845 lines, 347 of 348 branches and the
same mutant figures as now (29 of 30, 17 of 20). The partition gave 11 of 11
runs in 5.7 s and the figures above. The whole sign-off runs at commits
``07c2325`` (partition) and ``7d82864`` (top) gave the same coverage and
mutant figures.

Survivors and known weaknesses
------------------------------

Each survivor was traced through the RTL. None changes anything that can be seen at the
ports under a legal stimulus.

- A "from" state that is illegal was already the "to" state of the previous
  symbol, which flagged the error, so forcing the "from" check true changes
  nothing.
- The read side's hold override only leaves a phantom head word while the read
  side is held, and the top discards it while idle.
- The descrambler advancing after an end word is undone by the next burst's
  first sync, which reloads the seed.
- A different constant in the core-reset stretch gives a one-cycle glitch
  inside the same window and releases at the same edge.
- A read release one cycle shorter acts when the write pointer has long been
  settled.
- The header unit's entry start and header-good bits on end or payload words
  are never read by the top.

The write side's fill distance with one bit stuck, a survivor before, now fails
the ``backpressure`` run. Depending on where the pointers stand, it misses full
and the overflow status rises late or not at all, past the bound that the
specification gives.

One weakness remains that the ports do show. Inverting one bit of the
saturation constant of ``sts_lines_written``, ``sts_header_errors`` or
``sts_deskew_errors`` changes that counter only once it has reached 0xFFFF,
and no CI run takes these three there. The mutant survived the draw of release
1.2, which was confined to the status block, and the draw over the whole design
at release 2.0 does not contain it. No CI test can reach it within the bench's
rules:

- A header or deskew error aborts its burst, and a burst counts one header
  error, or one deskew error and two when a trio starts beyond the band. Either
  counter needs tens of thousands of bursts. The 65,540 header-error bursts of
  ``make saturation-clear`` take 4.6 ms of link time and 90 s to 130 s of
  simulation, against 40 s for all runs together.
- Every line written is read out through ``lb_data``, 720 words at one word a
  cycle, before its slot is free again, so 65,535 lines take at least 47 ms.
- The bench may not reach inside the design to preset a counter.

``make saturation-clear`` covers ``sts_header_errors`` outside CI. With bit 7
of that counter's saturation constant inverted it fails after 65,536 errors
(``sts_header_errors`` = 65,407), while the ``saturation`` and ``header_crc``
runs pass.

Runs outside CI
---------------

Two runs stay off the bench's CI list, because they take long or need the
routed netlists. ``make maxskew`` and ``make saturation-clear``
(``tb/long_runs.mk``) run them through ``tb/long_runs.py``, which builds its
own Verilator benches under ``build/long_runs`` and writes ``maxskew.txt`` and
``saturation_clear.txt`` there. Its options choose the views, the number of
seeds and the netlists.

Maximum skew. The ``workload`` run, with the largest tolerated skew of
``EB_ENTRIES`` - 16 = 36 words at 52 entries, goes through seeds 1 to 12. Seed s
makes trio (s - 1) mod 4 the earliest and the trio one, two or three places
after it the latest, so seeds 1 to 4 make every trio once the earliest and once
the latest, and seeds 1 to 12 give every ordered pair. The bench rounds every
start to a whole symbol without exceeding the skew, so the two ends lie between
35.5 and 36 words apart. It runs on three views:

- the RTL;
- the routed partition netlist (``build/dsirx_trio/6_final.v``) in all four
  places of the RTL top, which covers the partition's ``rclk`` and
  ``core_clk`` domains;
- the routed top netlist (``build/dsirx_top/6_final.v``) with the routed
  partition netlist.

As in the gate-level runs of ``signoff``, Verilator runs the netlists with no
delay from a random initial state. Combinational cells take the kit's Verilog
models, and LVT and SLVT cells take the RVT model of the same function. Fillers,
taps and decaps are left out. The kit's flip-flop models are tables that
Verilator updates at once, so a flop behind a clock-tree buffer took its
neighbour's new value, and with them every line of the top netlist came back as
zeros. Flip-flops and clock gates therefore take the bench's own models
(``tb/sequential_cells.v``), which update through nonblocking assignments at
the edge. The SRAM is the kit's ``fakeram_256x64`` model in a run-time copy that
writes the word alone, because the kit's model ORs every write into the old
word.

At release 1.2 the same workload ran with the bench patched by ECO 1 on the
patched RTL, the routed partition and the top with ECO 1 of run t14, the
sign-off run of release 1.2, three simulations at a time. All 36 runs passed,
and ``runs/maxskew.txt`` gives each with its lines and words, followed by the
36 passing runs of ``make maxskew`` on the netlists of run t12 (release 1.1)
and those of run t8 (release 1.0). The top's
netlists have resized scan flops (SDFHx2), for which the bench has its own
models. A seed gives the
same stimulus in every view, so the ends and the skew are shown once:

.. list-table::
   :header-rows: 1

   * - seed
     - earliest
     - latest
     - skew (words)
   * - 1
     - 0
     - 1
     - 35.85
   * - 2
     - 1
     - 2
     - 35.73
   * - 3
     - 2
     - 3
     - 35.82
   * - 4
     - 3
     - 0
     - 35.86
   * - 5
     - 0
     - 2
     - 35.83
   * - 6
     - 1
     - 3
     - 35.88
   * - 7
     - 2
     - 0
     - 35.84
   * - 8
     - 3
     - 1
     - 35.84
   * - 9
     - 0
     - 3
     - 35.77
   * - 10
     - 1
     - 0
     - 35.86
   * - 11
     - 2
     - 1
     - 35.85
   * - 12
     - 3
     - 2
     - 35.95

Every run checked 6 lines of 720 words at ``lb_data`` and carried 4,105 words on
each trio at 13.716 Gb/s.

.. list-table::
   :header-rows: 1

   * - view
     - runs passed
     - simulation, each run
     - build
   * - RTL
     - 12 of 12
     - 0.2 s
     - 163 s
   * - partition netlist in the RTL top
     - 12 of 12
     - 0.8 s to 0.9 s
     - 183 s
   * - top and partition netlists
     - 12 of 12
     - 1.1 s to 1.3 s
     - 198 s

The builds ran beside other jobs, and most of each view's time went into its
build. With the netlists of runs t2 and t6, every run of the bench's CI list
also passed at seed 1. That was not repeated on the netlists of runs t8 and
t12.

Clear of a saturated counter. The ``saturation_clear`` run sends 65,540 short
bursts that end inside header copy 1, one header error each, which take
``sts_header_errors`` to 0xFFFF, and then a status clear with a header error
at its own edge, after which the counter must read one.

``make saturation-clear`` passed on the release 2.0 RTL, with
``sts_header_errors`` at 0xFFFF before the clear and 0x0001 at it, in 92 s of
simulation after a build of 359 s beside other jobs. At release 1.2 the same
run passed on the patched RTL in 83 s. On the RTL of release 1.1 it leaves
zero, and the run fails.

Until release 1.1 the ``saturation`` run stayed out of CI and ``make
saturation`` ran it: 65,540 long packets of data type 0x29 with no payload
bytes and a wrong CRC, in sixteen bursts of 4,095 and one of 20, after which
``sts_crc_errors`` had to read 0xFFFF. It passed on the RTL in 16 s of
simulation, and by hand on the two netlist builds of ``make maxskew`` in 143 s
and 181 s. The bench of release 1.2 made it a CI run of about the same link
time (690 us), with short compressed lines that saturate
``sts_lines_dropped`` as well, so the long form is no longer kept.

Checks seen to fail
-------------------

Each new check was run once against an altered copy of the RTL or of a
netlist. The old clear, the slow read side and the abort on the overflow level
stay in the repository as the planted faults ``old_clear``, ``slow_read`` and
``overflow_level`` of the top's sign-off configuration, and the release 2.0
rule as the fault ``eco2_old_clear`` of the ECO 2 configuration and as the
fault of ``make formal-eco2-fault``. The other alterations were made outside
the repository.

.. list-table::
   :header-rows: 1

   * - check
     - alteration
     - outcome
   * - status clear at a counted event (``dcs``, ``backpressure``,
       ``saturation``)
     - the clear of releases 1.0 and 1.1 (fault ``old_clear``)
     - caught by ``dcs`` (6 errors), ``backpressure`` (3) and ``saturation``
       (3); the other nine runs pass
   * - throughput figure (``workload``)
     - the common read paced to 11 of every 13 core cycles, 98.7% of the link
       rate (fault ``slow_read``)
     - fails at 13.538 Gb/s with all six lines intact; ``formats``, ``dcs``
       and ``saturation`` fail as well, on EB overflows and the DCS latency
       window
   * - replay of ``overflow_next_burst`` (``skew``)
     - the top aborts on the level of a trio's overflow status (fault
       ``overflow_level``)
     - fails: three deskew errors and no ``cfg_update``, the DCS write lost;
       ``backpressure`` fails as well
   * - replay of ``missed_first_sync`` (``skew``)
     - the merge takes the words read in the cycle of an abort decision
     - passes (Model-check cases); ``early_end``, ``sync`` and ``dcs`` fail
   * - ``tb/replay_cases.py --check``
     - ``burst_spacing_missing_trio`` changed after the package was written
     - fails: the package differs from the cases and the model
   * - burst spacing of a replayed case (``skew``)
     - ``burst_spacing_missing_trio`` at its old gap of 24 cycles
     - fails: the case idles 25 cycles between bursts
   * - ``tb/replay_cases.py``
     - ``skew_band_edges`` written for 48 entries
     - refuses the case: written for 48 entries, the design has 52
   * - ``rst_core_n`` at the edge of a header error (``dcs``)
     - ``dsirx_status`` loads the increment of its own edge at a reset
     - fails: ``sts_header_errors`` reads 1 after the first edge of the reset
   * - status clear at a counted event, release 1.1 bench (``dcs``)
     - ``dsirx_status`` keeps the increment of the clear's own edge
     - fails at seeds 1 to 3: ``sts_header_errors`` reads 1 at and after the
       clear, expected 0
   * - DCS write latency (``dcs``)
     - ``dsirx_payload_crc`` takes the write two cycles later
     - fails at seeds 1 and 3, with writes at 34.582 ns and 34.822 ns against
       34.330 ns; at seed 2 every write stays inside the window
   * - saturation, release 1.1 long form
     - ``dsirx_status`` lets the counters wrap
     - fails: ``sts_crc_errors`` reads 4 after 65,540 errors
   * - clear of a saturated counter (``saturation_clear``)
     - bit 7 of the saturation constant of ``sts_header_errors`` inverted
     - fails after 65,536 errors: ``sts_header_errors`` reads 65,407
   * - maximum skew on both netlist views
     - the partition netlist with the output buffer of ``eb_data[5]`` replaced
       by an inverter (``--partition-netlist``)
     - fails at seeds 1 and 2 in both views: no line arrives
   * - ECO 2 clear in the bench (``dcs``, ``backpressure``)
     - the release 2.0 rule in the patched ``dsirx_dcs_config`` (fault
       ``eco2_old_clear``)
     - caught by ``backpressure`` (2 errors)
   * - ECO 2 model self-test
     - ``clear_rule`` gives the release 2.0 rule
     - 4 failures: parameters 0x02 and 0xFE, on the status step and through a
       DCS write
   * - ``make formal-eco2``
     - the release 2.0 rule (``make formal-eco2-fault``)
     - ``row_10`` fails, the other two hold
   * - ``make formal-eco2-fault``
     - a patch that only swaps the two terms of ``overflow_clear``
     - fails: the proof passes where a failure is expected
   * - ``make formal-eco2-fault``
     - a patch in which only bit 1 clears the sticky bits
     - fails: ``row_x1`` fails instead of ``row_10``
   * - ``make eco2-sources``
     - a copy of the status patch whose hunk needs an offset of two lines
     - fails with "does not apply cleanly" and leaves no copy
   * - ECO 2 map stage (``make eco2-map-fault``)
     - a gate patch that asks for an AND2x2, which no spare group carries
       (``tests/faults/eco2/no_spare_type.tsv``)
     - stops with "gate overflow_clear: no free AND2x2 spare within 30 um of
       (45.0, 91.0)"
   * - own check ``spares`` with a map (``make checks-selftest``)
     - a map that disagrees with a layout in which two spares are used
       (``tests/faults/spares/use_spares.tcl``): a pin on another net, a wrong
       cell type, a pin the cell lacks, an output the map leaves open, a
       missing instance and a tie cell
     - fails, with one line for each disagreement
   * - own check ``spares`` with a map
     - the same layout with a map that leaves out the used buffer
     - fails: ``spare_g035_buf/A is not on the group's tie nets ..., and the
       map does not name it``
   * - own check ``spares`` with a map
     - a map with an unparsed line, a map without its column header, and a
       used spare without its do-not-touch flag and not fixed
     - each fails on its own line

Own checks
----------

The project's own scripts (``checks/``) cover what ``signoff`` does not measure:
a four-state Icarus run in which no control output is unknown after reset, a
scan shift through every chain, the Gray bus delay and spread at SS and FF,
clock insertion and skew flat across both levels, flat timing across the
hierarchy with the read-enable loop, the SLVT share, each level's
utilisation, and the spare groups' count, mix, registers and spread.
``make checks-selftest`` runs each on a planted fault and expects it to
fail. The spare check fails on a database without spares (every ``spare_*``
cell removed), on one group planted with a fault against each of its eight
rules, and on a missing database.

On a top with a metal-only change the spare check reads the committed map
(``CHECKS_SPARES_MAP``, ``eco/dsirx_top_eco2.map`` for ECO 2). Every spare that
the map names must have each signal pin on the map's net, its cell type,
its place fixed and its do-not-touch flag. Every other spare is judged as
before, and the count, share and spread are given for the free spares alone.
The mix rule stays per group, with the used spares counted in their groups.
``make checks-selftest`` runs six cases of the map on a copy of the placed top
with two spares used: the map that agrees passes, and the five faults in the
table above fail. On t21's databases, with the self-test's slvt fault
mended (it now clears the spares' do-not-touch flag before the
swap, which release 2.0's flag had stopped), all 21 cases gave the expected
result. The check does not compare a used spare's place with the base (the
frozen goal cells_moved does) or its distance with the map's.
