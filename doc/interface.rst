Dolores-DSIRX interface
=======================

All outputs are driven from registers. ``sts_*`` and ``cfg_*`` are static
levels in the ``core_clk`` domain. Bus bit 0 is the least significant.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - \-
     - north, centre
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north, centre
     - core reset, active low
   * - ``rclkK`` (K = 0 to 3)
     - in
     - 1
     - \-
     - south, under ``u_trioK``
     - recovered clock of trio K, 428.6 MHz
   * - ``rst_rclkK_n``
     - in
     - 1
     - async
     - south, under ``u_trioK``
     - reset of trio K's ``rclk`` domain, active low
   * - ``feK_state``
     - in
     - 42
     - ``rclkK``
     - south, under ``u_trioK``
     - 14 wire states, state 0 first in time in bits 2:0
   * - ``feK_active``
     - in
     - 1
     - ``rclkK``
     - south, under ``u_trioK``
     - high-speed burst active
   * - ``lb_valid``
     - out
     - 1
     - ``core_clk``
     - north, centre
     - ``lb_data`` holds a line-buffer word
   * - ``lb_ready``
     - in
     - 1
     - ``core_clk``
     - north, centre
     - the timing controller takes the word
   * - ``lb_data``
     - out
     - 64
     - ``core_clk``
     - north, centre
     - line-buffer word
   * - ``cfg_*``
     - out
     - see below
     - ``core_clk``
     - north
     - configuration from DCS writes
   * - ``sts_*``
     - out
     - see below
     - ``core_clk``
     - north
     - status
   * - ``scan_en``
     - in
     - 1
     - \-
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 27
     - per chain
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 27
     - per chain
     - east
     - chain outputs

Front-end data is launched on ``rclkK`` and changes 0.15 ns to 1.05 ns after
the clock at the top pins. ``lb_*`` have 400 ps of input and output delay and
``cfg_*`` and ``sts_*`` 550 ps of output delay, against the mean ``core_clk``
arrival.

Scan chain c of partition K is ``scan_in[6K+c]`` to ``scan_out[6K+c]``
(c = 0 to 4 on ``rclkK``, c = 5 on ``core_clk``). Chains 24 to 26 are the top's
own ``core_clk`` chains. The scan ports are tied low in the RTL and stitched
after placement.

The line-buffer read port
-------------------------

A word transfers on every ``core_clk`` edge at which ``lb_valid`` and
``lb_ready`` are both high. ``lb_valid`` stays high and ``lb_data`` stays
unchanged until the word transfers. Every line is delivered as exactly 720
words, in the order the lines were completed, with no marker between lines.
``lb_ready`` may be held low for any time, which holds the line slot being read
but does not stop the receiver. The first word of a line is valid no later than
12 cycles after the line is complete and ``lb_ready`` is high.

Configuration outputs
---------------------

A DCS long write (data type 0x39) whose payload CRC matches writes one
register. Payload byte 0 is the DCS command. Parameter bytes follow, most
significant byte first. A write with fewer parameter bytes than the register
takes, or with a command not listed, changes nothing. Extra bytes are ignored.
A write takes effect only when the word that closes the packet (the next sync
word or the end words) confirms its length.

The register takes its new value, and ``cfg_update`` pulses high for one cycle,
at a ``core_clk`` edge more than 9 ``rclk`` periods plus 9 ``core_clk`` periods
and at most 10 ``rclk`` periods plus 11 ``core_clk`` periods after the ``rclk``
edge that launches the last wire state of the closing sync or post word, on the
trio that launches that word last. At the nominal periods of 2.333 ns and 1.000
ns this is more than 29.997 ns and at most 34.330 ns. The upper end includes one
``core_clk`` cycle for the synchroniser. The closing word directly follows the
last payload word, so its last wire state is launched at the same ``rclk`` edge
as that of the last payload word or at the next one. The window holds with every
clock at its nominal period. A slower ``core_clk`` leaves words waiting in the
elastic buffers and delays the write.

.. list-table::
   :header-rows: 1

   * - DCS command
     - name
     - parameter bytes
     - output
     - reset value
   * - 0x36
     - set_address_mode
     - 1
     - ``cfg_address_mode[7:0]``
     - 0x00
   * - 0x3A
     - set_pixel_format
     - 1
     - ``cfg_pixel_format[7:0]``
     - 0x77
   * - 0x2A
     - set_column_address
     - 4
     - ``cfg_column_start[15:0]``, ``cfg_column_end[15:0]``
     - 0x0000, 0x059F
   * - 0x2B
     - set_page_address
     - 4
     - ``cfg_page_start[15:0]``, ``cfg_page_end[15:0]``
     - 0x0000, 0x09FF
   * - 0x44
     - set_tear_scanline
     - 2
     - ``cfg_tear_scanline[15:0]``
     - 0x0000
   * - 0x51
     - write_display_brightness
     - 2
     - ``cfg_brightness[15:0]``
     - 0x0000
   * - 0x53
     - write_control_display
     - 1
     - ``cfg_control_display[7:0]``
     - 0x00
   * - 0xB0
     - receiver control
     - 1
     - ``cfg_scramble_en`` (bit 0)
     - 0
   * - 0xB1
     - status clear
     - 1
     - bits 1:0 choose what the clear acts on, bits 7:2 are ignored (see
       Status clear)
     - \-

``cfg_update`` is a one-cycle pulse (reset 0) at every register write,
including a write of 0xB1 with any parameter byte. A write of 0xB1 with no
parameter byte (word count 1) is no register write. It changes no counter or
sticky bit and gives no ``cfg_update`` pulse, whatever the byte after the
command holds (the low byte of the payload CRC).

When two writes to one register arrive in one burst, they take effect in
packet order and the later value stays.

Status outputs
--------------

Counters are 16 bits and saturate at 0xFFFF. ``rst_core_n`` clears every
counter and sticky bit to zero, whatever is counted at the same edge.

.. list-table::
   :header-rows: 1

   * - output
     - width
     - counts or shows
   * - ``sts_lines_written``
     - 16
     - lines completed in the line buffer
   * - ``sts_lines_dropped``
     - 16
     - lines dropped: no free slot, an aborted burst, a payload length error
   * - ``sts_crc_errors``
     - 16
     - long packets whose payload CRC or length is wrong, and short packets
       followed by data words before the next sync word
   * - ``sts_header_errors``
     - 16
     - packets with no good header copy on some trio, or whose header copies
       are cut by a sync or end word or lack their second sync word
   * - ``sts_deskew_errors``
     - 16
     - bursts aborted for skew, sync or header mismatch, early end, overflow or a trio reset
   * - ``sts_overflow``
     - 4
     - sticky, bit K set when trio K's EB overflowed
   * - ``sts_busy``
     - 1
     - high from the edge of a burst's first common read until the edge after
       its end words are read or it is aborted (not sticky)

When a line is both dropped and completed in one cycle (two slots), both
counters increment. One packet with a CRC error that is also dropped counts in
both.

Status clear
------------

A write of 0xB1 acts on the counters and ``sts_overflow`` at the edge at which
its ``cfg_update`` rises. Bits 1:0 of its parameter byte choose what it clears,
and bits 7:2 are ignored:

.. list-table::
   :header-rows: 1

   * - bits 1:0
     - counters
     - ``sts_overflow``
     - releases
   * - x1
     - cleared
     - cleared
     - all
   * - 10
     - unchanged, counting goes on
     - cleared
     - 2.1 and 2.2
   * - 10
     - unchanged, counting goes on
     - unchanged
     - up to 2.0.1
   * - 00
     - unchanged
     - unchanged
     - all

A clear of the sticky bits alone (10) lets software clear ``sts_overflow``
without losing the error counts. ``sts_busy`` and the ``cfg_*`` outputs are not
changed by any clear. What a clear does with an event counted at that same
edge depends on the release:

.. list-table::
   :header-rows: 1

   * - release
     - each counter after the clearing edge
     - ``sts_overflow`` after the clearing edge
   * - 1.0 and 1.1
     - zero, so an event counted at that edge is lost
     - all bits clear
   * - 1.2 (by ECO 1 on the frozen top's layout), 2.0 and 2.0.1 (in the RTL)
     - the number of events counted at that edge, so none is lost
     - bit K set if trio K's EB overflows at that edge, the other bits clear
   * - 2.1 and 2.2 (the top with ECO 2 made in metal on the spare cells of
       the base top's layout)
     - as in 2.0 for a clear with bit 0 set, the old count plus that edge's
       events for a clear of the sticky bits alone
     - as in 2.0 for a clear with bit 0 or bit 1 set

In every release an event counted one edge after a clear of the counters
shows as a count of one. From release 1.2 a counter at 0xFFFF that counts an
event at the clearing edge reads one after it.

Only header errors, deskew errors and EB overflows can be counted at a
clearing edge. The clear acts four edges after the read of the word that closes
its packet. A CRC error is counted five edges after the closing read of its
packet, a line written four edges after it, and a line dropped two to four edges
after the read that opens, aborts or closes the line. The packets next to the
clear's own lie at least eight reads away from its closing word, so none of
these events reaches the clearing edge.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``rclk``
     - in
     - 1
     - \-
     - south, centre
     - recovered clock
   * - ``rst_rclk_n``
     - in
     - 1
     - async
     - south
     - ``rclk`` domain reset, active low
   * - ``fe_state``
     - in
     - 42
     - ``rclk``
     - south
     - wire states
   * - ``fe_active``
     - in
     - 1
     - ``rclk``
     - south
     - burst active
   * - ``core_clk``
     - in
     - 1
     - \-
     - north, centre
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, synchronised inside the partition
   * - ``eb_rd_en``
     - in
     - 1
     - ``core_clk``
     - north
     - read the head word at this edge
   * - ``eb_data``
     - out
     - 16
     - ``core_clk``
     - north
     - head word
   * - ``eb_tag``
     - out
     - 4
     - ``core_clk``
     - north
     - head word's tag
   * - ``eb_avail``
     - out
     - 1
     - ``core_clk``
     - north
     - a head word is present
   * - ``eb_fill``
     - out
     - 7
     - ``core_clk``
     - north
     - words in the buffer, head included
   * - ``eb_reset``
     - out
     - 1
     - ``core_clk``
     - north
     - the read side is held in reset (timing in the specification, Resets)
   * - ``cfg_scramble_en``
     - in
     - 1
     - ``core_clk``
     - north
     - static, taken at a burst start
   * - ``sts_overflow``
     - out
     - 1
     - ``core_clk``
     - north
     - this burst overflowed the EB. Set until the next burst's first entry is
       written, and falls at the third ``core_clk`` edge after that write
       (within four cycles)
   * - ``scan_en``
     - in
     - 1
     - \-
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 6
     - per chain
     - north
     - chains 0 to 4 on ``rclk``, chain 5 on ``core_clk``
   * - ``scan_out``
     - out
     - 6
     - per chain
     - north
     - chain outputs

Read-side timing: ``eb_data``, ``eb_tag``, ``eb_avail`` and ``eb_fill`` change
only at ``core_clk`` edges. If ``eb_avail`` and ``eb_rd_en`` are high at an
edge, the head word is consumed and the outputs show the next word (or
``eb_avail`` low) after that edge. ``eb_rd_en`` is timed as a late input, so it
only selects at register inputs.
