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
checks the mapping, the header CRC example and the deskew band. Traces of the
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
       skew, RGB101010 back to back, every line intact; prints the throughput
   * - ``resets``
     - each reset alone in mid-traffic at several phases, the line being
       written dropped, later lines intact, and a burst that rises at the first
       ``rclk`` edge after the release received
   * - ``skew``
     - exactly ``EB_ENTRIES`` - 16 words over several phases accepted, and skew
       beyond ``EB_ENTRIES`` - 8 words raising a deskew error with no line written
   * - ``early_end``
     - a trio ending its burst 200 and 12 words early, and ends inside headers
       and after empty packets, followed by intact bursts
   * - ``sync``
     - a corrupted first sync word, a trio locking on the sync before header
       copy 2, a data word ending in symbol 3 before the post word
   * - ``header_crc``
     - header copy errors on one copy and on both, payload CRC errors
   * - ``formats``
     - RGB888 with blanking and back to back, RGB101010, compressed lines
   * - ``dcs``
     - every register of the interface, status clear, short, long and bad
       writes, scrambling switched on with all sync types
   * - ``backpressure``
     - random ``lb_ready``, and EB overflow under a slowed ``core_clk``, in
       lockstep and on one trio alone whose EB is never read, each held to the
       overflow bound of the specification
   * - ``shortburst``
     - a short burst that one trio misses across a ``rst_core_n`` release
   * - ``phases``
     - further random clock phases and launch delays

The eight-cycle bound from read to SRAM write is held by assertions in the
line-buffer RTL, which are active in every run.

The throughput figure is measured at the front-end pins, because the bench
does not look inside the design. For each trio it is 16 bits times the words
delivered from the first sync word to the last word, over that span. This
equals the rate at which the core takes words only when every line arrives
intact, which the ``workload`` run checks.

Results
-------

Figures from the bench and mutant runs of ``signoff`` at commit ``1d628e5``.
The whole sign-off runs at commits ``07c2325`` (partition) and ``7d82864``
(top) gave the same coverage and mutant figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsirx_top``
     - ``dsirx_trio``
   * - bench runs passed
     - 11 of 11, 5.5 s of simulation
     - 11 of 11, 5.7 s
   * - per-trio throughput
     - 13.716 Gb/s
     - 13.716 Gb/s
   * - line coverage
     - 843 of 845
     - 343 of 343
   * - branch coverage
     - 347 of 348
     - 127 of 127
   * - mutants caught, all modules
     - 29 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 16 of 20

The lines not covered are the saturation of the status counters, which needs
65,535 events (about 690 us of link time).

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

Not tested: counter saturation, a status clear in the same cycle as a counted
event, and the DCS write latency, which counts from a read that is not seen at
the ports.

Own checks
----------

The project's own scripts (``checks/``) cover what ``signoff`` does not measure:
a four-state Icarus run in which no control output is unknown after reset, a
scan shift through every chain, the Gray bus delay and spread at SS and FF,
clock insertion and skew flat across both levels, flat timing across the
hierarchy with the read-enable loop, the SLVT share and each level's
utilisation. ``make checks-selftest`` runs each on a planted fault and expects
it to fail.
