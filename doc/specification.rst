Dolores-DSIRX specification
===========================

Dolores-DSIRX receives a MIPI C-PHY link of four trios carrying DSI-2 and writes
each received line of pixels into a line buffer that the timing controller reads.
It is built in the ASAP7 kit as two levels. The trio partition ``dsirx_trio`` is
hardened once and placed four times (``u_trio0`` to ``u_trio3``, west to east).
The top ``dsirx_top`` holds the deskew, merge, unpack, configuration and
line-buffer logic, the nine line-buffer SRAMs and the four partitions.

Ports and registers are specified in the interface document (Dolores-DSIRX
interface). This document gives the function, the coding tables and the sizes.

The wire states, the symbol coding, the unmapped words (sync and post), the
replicated packet header and the header CRC example are those of the slide set
"MIPI C-PHY And How It Enables Next Generation Display and Camera
Implementations" (sections "Wire States", "Symbols", "MIPI C-PHY's Magical
Unmapped Words", "Multiple SYNC Word Types" and "Example: Packet Header
Resynchronization"). The slides do not give the MIPI mapping table or the
scrambler seeds. The mapping, the scrambler and the register map below are
therefore our own, and they stand in for the MIPI tables. A transmitter for this
receiver must use them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - chip PLL, shared with the stream decoder and timing controller
     - 1.000 ns
     - top logic, line buffer, read side of every elastic buffer
   * - ``rclk0`` to ``rclk3``
     - front end, recovered from trio K
     - 2.333 ns (428.6 MHz)
     - receive pipeline and write side of trio K's elastic buffer

All five clocks are asynchronous to each other. Inside the partition the two
clocks are named ``core_clk`` and ``rclk``.

Modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, all five
clocks at 10 ns, every reset port held inactive). Each clock domain has its own
scan chains.

Wire states and symbols
-----------------------

Each trio presents 14 wire states per ``rclk`` cycle on ``fe_state[41:0]``.
State i (i = 0 to 13) is ``fe_state[3i+2:3i]`` and state 0 is first in time.
A state is coded as the three comparator outputs, bit 2 = A>B, bit 1 = B>C and
bit 0 = C>A.

.. list-table::
   :header-rows: 1

   * - state
     - code
   * - +x
     - 100
   * - -x
     - 011
   * - +y
     - 010
   * - -y
     - 101
   * - +z
     - 001
   * - -z
     - 110

Codes 000 and 111 are illegal. A symbol is the transition between two
consecutive states. With the letters ordered x, y, z, x, symbol 4 keeps the
letter and toggles the sign. Symbols 0 to 3 change the letter; bit 1 (rotate) is
1 when the letter is incremented (x to y) and 0 when it is decremented (x to z),
and bit 0 (polarity) is 1 when the sign toggles. Two equal states, or an illegal
state on either side, give a coding error. Symbol i of a cycle is formed from
state i-1 and state i, where state -1 is state 13 of the previous cycle.

Words and mapping
-----------------

Seven consecutive symbols form a word, w0 first in time. Its value is the
base-5 number

    N = w1*5^6 + w2*5^5 + w3*5^4 + w4*5^3 + w5*5^2 + w6*5 + w0

A word with N < 65536 is a data word with the 16-bit value N. The other 12,589
words (N = 65536 to 78124) are unmapped control words. The mapping is a
bijection between the 65,536 data words and the 16-bit integers, and every word
with 4 in w1 and w2 is unmapped, so each sync word 3,4,4,4,4,4,s (N = 78103 + 5s)
and the post word 4,4,4,4,4,4,4 (N = 78124) is a control word. The receiver
recognises these control words:

.. list-table::
   :header-rows: 1

   * - word
     - symbols
     - meaning
   * - sync, type s (s = 0 to 4)
     - 3 4 4 4 4 4 s
     - start of a packet or of a header copy; reseeds the descrambler
   * - post
     - 4 4 4 4 4 4 4
     - end of the burst

Any other unmapped word inside a burst is a coding error.

Burst
-----

A burst on one trio is framed by ``fe_active``, which the front end raises
before the first wire state of the burst and lowers after the last. The burst
begins with at least 7 symbols of 3 (the preamble), counted from the transition
between its first two wire states, and then the packets, and it ends with one or
more post words. The first sync word of every burst has type 3.
The preamble length is free, so the word boundary can fall at any of the 14
symbol positions of a cycle.

From ``fe_active`` rising to the first sync word, the partition matches
3,4,4,4,4,4,s at each of the 14 offsets of a window that holds the previous 13
and the current 14 symbols. The first match fixes the word boundary (lock). From
then on, sync and post words are recognised only on that boundary, so a data
word that ends in symbol 3 followed by the post word is read as data and post,
never as a sync word one symbol early. The lock is lost on a coding error or an
unexpected control word, and the burst then ends. Before lock, coding errors are
ignored, and between bursts the wire states are not looked at.

A burst is taken only when its ``fe_active`` rise is seen while the partition's
``rclk`` pipeline runs and the core side is seen released. Each burst is placed
by the ``rclk`` edge that first samples its ``fe_active`` high. A burst sampled
at the first edge after a reset port is released (the later port, when both were
held) is received, one sampled at the last edge before the release may go either
way, and one sampled at an earlier edge is ignored to its end. These rules
hold for a ``rst_core_n`` pulse of any width, whether the burst is searching or
locked.

Packet
------

Each trio carries every packet in the same framing:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 1
     - sync, type s
   * - 3
     - header copy 1
   * - 1
     - sync, type s
   * - 3
     - header copy 2
   * - P
     - payload words (long packets only)

The header copy is six bytes sent as three 16-bit words, low byte first:
word 0 = {data identifier, 0x00}, word 1 = word count, word 2 = CRC-16 of the
first four bytes. The header is replicated on every trio, so every trio carries
the same header.

The payload of a long packet is the WC payload bytes followed by the two-byte
payload CRC (low byte first), then zero padding to a multiple of 8 bytes. It is
striped over the four trios two bytes at a time: merged word m holds bytes 8m
to 8m+7, and trio K carries bytes 8m+2K (low byte) and 8m+2K+1 as its payload
word m. Each trio therefore carries P = ceil((WC + 2) / 8) payload words.

The next packet begins with its own sync word, and the burst ends with the post
word. A short packet (WC holds its parameters) has no payload.

Both CRCs are CRC-16 with the polynomial x^16 + x^12 + x^5 + 1, bytes taken
least significant bit first, initial value 0xFFFF and no final inversion. The
slides' header example (bytes 0x00 0x24 0x80 0x07) gives 0x9B08.

Descrambler
-----------

Each partition descrambles every data word after a sync word with a 16-bit
linear-feedback shift register. When scrambling is off (``cfg_scramble_en``
low, the reset state) data words pass unchanged and the transmitter sends
every sync word with type 3.

The register advances by one step as

    next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}

which is the maximal-length polynomial x^16 + x^14 + x^13 + x^11 + 1. A sync word
of type s loads the register with seed[s]. Each data word is XORed with the
register's value and the register then advances 16 steps. Control words do not
advance it.

.. list-table::
   :header-rows: 1

   * - sync type s
     - seed
   * - 0
     - 0x1D0B
   * - 1
     - 0x6A35
   * - 2
     - 0xB2C1
   * - 3
     - 0xE5F9
   * - 4
     - 0x3F47

``cfg_scramble_en`` is synchronised into each ``rclk`` domain and taken at the
first sync word of a burst, so it never changes inside a burst.

Data types
----------

.. list-table::
   :header-rows: 1

   * - data type
     - packet
     - action
   * - 0x39
     - DCS long write
     - payload byte 0 is the DCS command, the rest its parameters
   * - 0x3E
     - packed pixel stream, RGB888
     - one line, 3 bytes a pixel (R, G, B), 4,320 bytes for 1,440 pixels
   * - 0x0D
     - packed pixel stream, RGB101010
     - one line, 4 pixels in 15 bytes, 5,400 bytes for 1,440 pixels
   * - 0x0B
     - compressed pixel stream
     - one line, bytes passed through, at most 5,760
   * - other
     - any
     - payload skipped and its CRC checked

Each pixel packet is one line. Bytes past the line's 720 line-buffer words are
not written, and the bits of an incomplete last pixel are unspecified. RGB888
pixels are widened to 30 bits by repeating the two most significant bits of each
component below it. RGB101010 packing follows the DSI 30-bit packed pixel
stream: four pixels of 30 bits are the 120 bits of 15 bytes, pixel 0 in bits
29:0 in the order R, G, B from the most significant bit, with bit 0 of the group
in bit 0 of byte 0.

The line buffer holds two pixels a word, pixel 2j in bits 29:0 and pixel 2j+1
in bits 61:32 of word j, bits 31:30 and 63:62 zero. Each 30-bit pixel holds R in
bits 29:20, G in bits 19:10 and B in bits 9:0. A compressed line is stored
as its bytes, byte b in bits 8(b mod 8)+7 : 8(b mod 8) of word b div 8.

Elastic buffer
--------------

Each partition writes its words into an elastic buffer (EB) of ``EB_ENTRIES``
entries (default 52, range 32 to 52). An entry holds two words, each 16 data
bits and a 4-bit tag, and is written once per ``rclk`` cycle. Only words from
the first sync word of a burst to its end are written.

.. list-table::
   :header-rows: 1

   * - tag[3:2] (kind)
     - word
     - data[15:0]
     - tag[1]
     - tag[0]
   * - 0 data
     - data word, descrambled
     - value
     - 0
     - header copy good: set on the third word of a header copy whose CRC matches
   * - 1 sync
     - sync word
     - data[2:0] = type, other bits 0
     - burst start: the first sync word of the burst
     - 0
   * - 2 end
     - end of burst
     - 0
     - 0
     - 0 for a post word, 1 for ``fe_active`` falling, lost lock or a coding error
   * - 3
     - filler
     - 0
     - 0
     - 0

The word boundary is fixed by the first sync word, which is therefore always
the first word of its entry. When a burst ends in the middle of an entry, the
second word is a filler word, which the top reads and discards.
``fe_active`` falling without a post word gives an end word with tag[0] = 1. A
post word whose symbols all arrived while ``fe_active`` was high is a post word
(tag[0] = 0), even when it is aligned after ``fe_active`` has fallen. After an
end word the partition writes nothing until the next burst starts.

Both pointers count entries over 2 x ``EB_ENTRIES`` positions, one lap more than
the buffer, and cross between the clocks in the reflected Gray code of the
segment centred in the next power of two: position p is sent as
g = b ^ (b >> 1) with b = p + (2^n - 2 x ``EB_ENTRIES``) / 2, where 2^n is the next
power of two. The wrap from the last position to the first changes one bit. Each
crosses through a two-stage synchroniser. The write pointer advances one entry
per ``rclk`` cycle. The read side keeps its word select to itself and sends only
its entry pointer.

Full is a fill of ``EB_ENTRIES`` entries as seen by the write side. A write into
a full buffer is dropped, the rest of the burst is dropped and the partition's
overflow status is set until the next burst's first entry is written.

The write side sees the read pointer late but never early, so an entry that
arrives while 2 x ``EB_ENTRIES`` words are unread is always dropped. With reads
stalled, the first entry dropped is the one that holds words 2 x ``EB_ENTRIES``
+ 1 and 2 x ``EB_ENTRIES`` + 2 of the burst, counted from its first sync word.
An entry reaches the EB at the ninth ``rclk`` edge after the edge that launches
the last wire state of its second word, and a dropped entry sets the overflow
status at that edge. The partition's ``sts_overflow`` follows at the third
``core_clk`` edge after it and the top's ``sts_overflow`` bit at the fourth.
One more cycle is allowed for the synchroniser, so the two are high within four
and five ``core_clk`` cycles of the drop. The partition's ``sts_overflow`` falls
at the third ``core_clk`` edge after the next burst's first entry is written
(within four cycles).

The read side reads one word per ``core_clk`` cycle in which ``eb_rd_en`` is
high, and presents at its registered outputs the head word and its tag, the
fill in words and ``eb_avail``, which is high when a word is present. Because
``eb_rd_en`` arrives late in the cycle, every register that depends on it has
both outcomes computed beforehand. ``eb_rd_en`` high while ``eb_avail`` is low
is ignored.

Resets
------

Each domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-stage reset synchroniser in every
domain that uses it. All other flip-flops take the synchronised reset at their D
input or have no reset, because no ASAP7 scan flip-flop has an asynchronous
reset. The reset synchronisers are the only non-scan flip-flops.

A reset that touches an EB clears both its sides. Each side sees the reset of
the other domain through a plain two-stage synchroniser, so that assertion as
well as release is synchronous in the domain that keeps running. Both pointers,
their synchronised copies and the fill, full and overflow logic stay in reset
until both domains have released their own resets and each side has seen the
other's release. The partition's ``eb_reset`` shows the read side's hold. It
rises at the first ``core_clk`` edge after ``rst_core_n`` falls and at the third
after ``rst_rclk_n`` falls, and it falls within 15 ``core_clk`` cycles plus two
``rclk`` periods after the later release.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_rclkK_n`` (top) / ``rst_rclk_n`` (partition)
     - clears trio K's receive pipeline and both sides of its EB. The top
       aborts a burst in progress on all four trios and counts the line being
       written as dropped. Trio K ignores ``fe_state`` until its reset is
       released and then waits for ``fe_active`` to rise.
   * - ``rst_core_n``
     - clears the top and both sides of all four EBs. The ``rclk`` pipelines keep
       running but write nothing until a burst is taken after the release
       (see Burst). ``lb_valid``, ``cfg_*`` and ``sts_*`` take their
       reset values at the first ``core_clk`` edge after the port falls.

No port accepts a transfer while the logic behind it is in reset. From the first
``core_clk`` edge after ``rst_core_n`` falls until its release, ``lb_valid`` is
low and ``lb_ready`` is ignored.

Deskew and read enable
----------------------

The top reads the four EBs together. While idle it reads and discards the head
of any EB whose head word is not a burst-start sync word. When all four heads
are burst-start sync words of one type, it starts, and from then on the read
enable of every partition is the AND of the four ``eb_avail``, so the four
words of one common read are the same word position of the burst on every trio.

A skew of up to ``EB_ENTRIES`` - 16 words between the trios' burst starts is
always accepted. The top sees skew only to within one entry and one
synchroniser cycle, so it decides with a wait timer. The timer runs from the
cycle in which the first burst-start head is present while idle, and a deskew
error is raised when it reaches WAIT = ((``EB_ENTRIES`` - 12) x 7 + 3) div 6
core cycles (47 at 52 entries) before all four heads are burst starts. At the
nominal trio rate of 6/7 words per core cycle that is ``EB_ENTRIES`` - 12 words.
The top observes each start to within one entry (2.33 ns) and one core cycle,
about 3.3 cycles in all. At 52 entries the largest accepted skew of 36 words
takes 42.0 cycles, so it is seen by cycle 45.3 at the latest, 1.7 cycles before
the timer expires. The smallest erroneous skew of 44 words takes 51.3 cycles
and is seen no earlier than cycle 48.0, 1.0 cycle after expiry. Over the range
of 32 to 52 entries the rounding leaves at least 0.8 cycles on each side. Every skew up
to ``EB_ENTRIES`` - 16 words is therefore accepted and every skew beyond
``EB_ENTRIES`` - 8 words raises a deskew error. The band relies on the nominal
``rclk`` frequency. A burst skewed beyond the band counts one or two deskew
errors, because the late trio's burst start can arrive after the flush and
start a second wait, which expires in turn. While a partition holds its EB in
reset, every burst start that reaches the head of another EB is discarded with
its burst, and the burst starts discarded by one flush count one deskew error
together, so one burst can count up to three.

A burst is aborted on any of these, and each counts one deskew error except the
header case, which counts a header error:

- the wait timer expires while idle, or the four burst-start heads differ in type;
- in a common read, the four words do not all have the same kind, or their sync
  types differ (an end word on some trios only is an early end);
- at a packet start, a trio has no good header copy or the header copies are
  cut (header error), or the headers taken from the four trios differ;
- an EB is empty while another holds more than ``EB_ENTRIES`` - 12 words;
- a partition's ``sts_overflow`` rises, or a partition holds its EB in reset.
  The overflow status stays high until the first entry of that trio's next
  burst is written, so only its rising edge is a cause, once.

Causes found in one cycle give one abort, which counts one deskew error for any
deskew cause and a header error for the header case, so it can count both.

On an abort every EB is flushed to the next burst start: each trio discards its
current burst-start head if it has one, and the idle rule then discards every
word up to the next burst start. A pixel line is in progress from its accepted header to
its completion, and only such a line is dropped and counted by an abort. A
pixel packet with no payload bytes writes no line and counts nothing.

The abort is decided from the top input registers and acts one cycle later.
The words read in the cycle in which the abort is decided are dropped at the
merge, and in the next cycle every trio whose head is a burst start discards
it. The parser acts on a packet only after its header is taken, and commits a
line or a DCS write only at the word that closes the packet (the next sync or
the end words).
A burst ends normally when the four words of one common read are end words.

Header and payload
------------------

The data type is bits 5:0 of the data identifier, and the virtual channel in
bits 7:6 is ignored. A packet is long when bits 3:0 of the data type are 0x9 to
0xE, as in DSI, and short otherwise. A short packet has no payload words.

For each trio the top takes header copy 1 if its header-good tag is set, else
copy 2 if its tag is set. The four headers taken must be equal. A packet with a
sync or end word inside a header copy, or with any word other than a sync word
where its second sync word belongs, counts a header error, and the burst is
aborted if it has not ended.

The payload follows the second header copy. If the payload ends (a sync or end
word) before ceil((WC + 2) / 8) payload words, or continues past them, the
packet counts a CRC error and a pixel line from it is dropped. Data words after
a short packet, before the next sync word, count one CRC error.

The payload CRC is computed over the WC payload bytes and compared with the two
bytes after them. A mismatch counts a CRC error and touches nothing else: the
line is still written. A DCS write takes effect only when its CRC matches.

Merge, unpack and latency
-------------------------

Every byte must reach the SRAM within eight core cycles, counted from the cycle
in which ``eb_rd_en`` read it to the clock edge that writes it. A byte can wait
one read for the rest of its pixel pair, because the SRAM has no write mask,
and the reads have gaps of up to two cycles, because the core reads faster than
a trio delivers. A byte therefore has at most five edges of pipeline:

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 1
     - ends the read cycle: the top input registers beside each partition take
       the four head words, and the partition output registers show the next
   * - 2
     - merge of four words into one 64-bit word with its byte count, header
       selection and packet parser
   * - 3
     - unpack (RGB888 and RGB101010 gearboxes, RGB888 widening, compressed bytes
       passed through)
   * - 4
     - pairing of pixels into words, line address and bank select, SRAM input
       registers
   * - 5
     - the SRAM write

A byte that waits for one more read, across a gap of two cycles, is written at
edge 8 at most. An assertion in the RTL holds this bound for every byte.

Line buffer
-----------

Nine 256x64 single-port SRAMs (``fakeram_256x64``) form three line slots of
three banks each, ``u_lb_line{L}_bank{B}``. A line of 1,440 pixels is 720 words.
Word address a of a line goes to bank a mod 3, row a div 3, so two consecutive
words can be written in one cycle. RGB888 at the full link rate needs 1.14
words per cycle.

A slot is free, being written, complete or being read. A pixel packet starts a
line in a free slot, the lowest numbered first. If no slot is free the line is
dropped and counted. Complete lines are read in the order they were completed.
The writer and the reader never use the same slot.

The reader delivers every line as exactly 720 words on ``lb_data``, one word per
cycle at most, with ``lb_valid`` and ``lb_ready``. Words of a line that its
packet did not write (a short compressed line) carry unspecified data. A small
skid buffer lets ``lb_ready`` gate only its output register.

Rates and integration conditions
--------------------------------

Each trio delivers 14 symbols (2 words) per ``rclk`` cycle, 13.7 Gb/s at
6.0 Gsps. The core takes one word per trio per cycle at most, 6/7 of the cycles
on average at the full rate.

.. list-table::
   :header-rows: 1

   * - format
     - merged words a line
     - core cycles a line at the full rate
   * - RGB888
     - 540
     - 630
   * - RGB101010
     - 675
     - 788
   * - compressed, 5,760 bytes
     - 720
     - 840

A line takes at least 720 cycles to read. RGB888 lines therefore need an
average line period of at least 720 cycles plus the read latency (about 12%
blanking at the full link rate). Back-to-back RGB888 lines drop a line from
about the eleventh. RGB101010 and compressed lines run back to back at the full
rate.

From the last word of a burst on any trio to the first sync word of the next
burst on any trio, the link must leave at least ``EB_ENTRIES`` words of time
(61 ns at 52 entries). The wait timer then expires before a trio that missed a
burst can pair its next burst start with the missed burst of the others.

The front end must keep ``rclk`` running while the receiver is enabled,
including during reset and between bursts.

Sizes
-----

``EB_ENTRIES`` was set once after the first synthesis. At 48 entries the
partition came to 10,765 cells (buffers and ties aside), about 100 to 125 cells
an entry, so no value in the range of 32 to 52 reaches the plan's estimate of
20,000 cells. We set the parameter to 52, the value nearest the estimate. The
tolerated skew is then 36 words and the deskew error is raised beyond 44 words.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesised cells
     - cell area
     - registers
   * - ``dsirx_trio`` (52 entries)
     - 20,000
     - 11,138 (11,893 with buffers and ties)
     - 1,668 um2
     - 2,871
   * - ``dsirx_top``, own logic
     - 13,000
     - 7,402 (8,489 with buffers and ties)
     - 1,137 um2
     - 1,503
   * - all levels, SRAMs aside
     - 93,000
     - 51,954
     - \-
     - \-

The planned sizes were estimates. The design holds every function of the plan at
these sizes, so the sizes above replace them. The counts are sign-off's, from
the synthesised netlists of release 2.2 (run t26). The spare cells are added
in layout and are not in them: 215 in each partition and 633 at the top.

Floorplan
---------

The floorplan follows the data flow from the front end at the south edge to the
timing controller at the north edge.

Partition. The core is 75.168 x 38.340 um (die 77.328 x 40.500 um, 3,132 um2),
from the synthesised cell area of 1,668 um2 at the starting utilisation of 58%
and an aspect of 2:1 with the long side south. Front-end pins are on the south edge with ``rclk`` at
its centre. ``core_clk``, ``eb_avail`` and ``eb_rd_en`` are at the centre of
the north edge, with the other core-side, configuration, status and scan pins
beside them. The read side is fenced into a strip at the north centre, and every
synchroniser's first stage is fenced with its source so that the Gray bus
spread stays small. Signals route on M1 to M5.

Top. The core is 339.552 x 113.400 um (die 343.872 x 117.720 um, 40,481 um2).
Its area is the macro and cell area of 19,982 um2 (four partitions of
3,132 um2, nine SRAMs of 702 um2 and 1,137 um2 of top cells) at the starting
utilisation of 52%. The width is set by the partition row: four partitions of
77.328 um and three channels of 10 um. The partitions stand in a row along the south edge, trio 0 west. The nine
SRAMs stand in one row against the north core edge, as four facing pairs
(MY and R0) that share a pin channel of 17.28 um, plus one at the centre. The
top logic fills the band between them, with each partition's input registers
above it and the read-enable gates at the die centre just north of the
partitions. ``lb_*``, ``core_clk`` and ``rst_core_n`` leave from the centre of
the north edge, the front-end pins of trio K lie under partition K, scan inputs
are on the west edge and scan outputs on the east. Signals route on M1 to M7,
and M8 and M9 carry power only.

Clock trees
-----------

``core_clk`` enters at the north edge centre. A trunk drives a tree that reaches
the SRAM row, the top's registers and the ``core_clk`` pin at the centre of
each partition's north edge. The budget is 350 ps from the top pin to a
partition pin and 200 ps inside the partition, so that every flip-flop and SRAM
clock pin is within 600 ps of the top pin and within 100 ps of each other,
flat across both levels. The four partition pins sit on symmetric branches
within 30 ps of each other, because the read-enable loop pays for the skew
between partitions.

``rclk`` enters each partition at the centre of its south edge, beside the
capture registers. Its insertion must stay within 350 ps with 80 ps of skew, and
we aim at 250 ps. Front-end data can change 0.15 ns after the clock at the pins
and the insertion is largest at SS, so front-end hold binds at SS and the
capture-input delay is sized there.

Clock gates (ICGx1, test enable on ``scan_en``) gate each EB entry and the wide
enable-loaded registers of the top. In layout they become ICGx3 in the flops'
flavour, so that each gated branch starts with a sharp edge.

The top's register tree is built from leaves of at most 10 registers within a
20 um diameter. The diameter follows from the leaf buffer's drive at the
60 ps limit of clock pin slew at TT. A BUFx12f leaf buffer switches in about
20 ps at TT, so the leaf wire may add about 44 ps, with a fifth of the limit
kept for extraction. Routed leaves that run on M2 and M3 between the flops
behave as 90 ohm/um and 0.17 fF/um, with 2.5 um of wire for each um of
diameter, and the farthest pin then sees an Elmore delay of about
0.6 r l (C_wire + N C_pin), with l = 0.7 of the diameter and C_pin = 0.6 fF.
At 20 um and 20 registers that is 16 ps, or a slew of 40 ps. At the tree
builder's default of 50 um it is 117 ps, which is what the worst leaves of the
first top layouts showed (86 ps routed). The fan-out of 10 is below the 29
that the slew allows, because the tree builder stops splitting its H-tree once
a branch has 15 leaves. With 20 registers a leaf, the 967 ungated registers
gave 52 leaves and a two-level tree whose last nets spanned 115 x 25 um. With
10 they give about 100 leaves and three levels, and the tree buffers are
BUFx16f. The builder's cluster diameter is not the span of the registers, and
in the densest rows of the line buffer it let a leaf reach registers 27 um
from its buffer (73.5 ps at TT in run t8), so every leaf whose registers span
more than 20 um (the sum of the x and y spans) is split into groups within
it, each with its own copy of the leaf buffer. The clock gates' own leaves
are split the same way: the builder hangs the gates on a tree of their own,
and in run t9 one leaf of it reached four gates over 133 um, so that the line
buffer's output gate saw 154.8 ps at its clock pin at TT. The builder's
H-tree can also leave a net that reaches its buffers far apart (one drove
twelve leaves over 197 um). Each group of a tree net's loads that stands more
than 80 um from its buffer is driven through repeaters at most 80 um apart,
so that no branch carries its delay in a long wire: the fast corner shortens
cell delay by about 40% but leaves the wires as they are, and such branches
stood 52 ps after the mean at FF against 25 ps at SS.

The builder also hangs single registers straight on nets of its H-tree.
Every tree net that drives a buffer is repeated in this way, whatever else it
drives, and a register on such a net gets a leaf buffer of its own, so that
the balance can delay it alone. A register with fewer than three others
within 20 um is taken off the tree. In run t15 the deskew registers above the
partitions and the CRC error flag stood 100 to 200 um from the nearest
registers, and the builder hung them on the H-tree behind long wires, 160 to
230 ps after the mean at SS.

The ungated registers on the ``lb_*``, ``cfg_*`` and ``sts_*`` ports are taken
off that tree. They get leaves of their own beside their pins, on branches
that are delayed to the registers' mean arrival, because the port budgets
count from that mean and allow a register 50 ps from it. The lone registers
get the same kind of branches from a root buffer of their own, so that their
far branches don't load the port branches' root. The SRAMs hang on an H-tree
of their own along the SRAM row, and the partitions on a symmetric trunk.
The partitions are brought to the registers' mean, while the SRAMs and the
port and lone branches are brought only to 50 ps before it
(``EARLY_TARGET``): the placement estimate misses their long trunks, and in
run t15 they came 40 to 60 ps after the register leaves on the global
routes, where the balance can add delay to a unit but never take it away.

The placement estimate that the tree is built on misses its long wires, so the
tree is balanced again on the global routes, where the arrivals track the
routed ones to about 7 ps. Every unit of the tree (a register leaf, an SRAM's
buffer, or the trunk buffer of a pair of partitions, counted with the
partition's own insertion delay) that arrives more than 40 ps before the
latest unit at SS needs delay steps of about 17 ps, and at FF, where a step
takes about 10 ps, more than 24 ps before the latest unit there. A unit
behind a long tree wire is wire-bound and comes relatively later at FF, where
the cells are 40% faster and the wires are not, so each unit takes the mean
of the steps that the two corners ask for. Each step stands as high
in the tree as its units allow: a branch whose units all need at least k
steps gets k delay buffers ahead of its own buffer, and its units k fewer.
With a chain ahead of every unit instead, run t9 took 1,092 delay buffers,
and the chains ahead of the SRAMs' buffers, in the pin channels by the north
edge, drew the worst supply drop of the die. The flat skew stays within the
100 ps budget with room for the difference between the corners.

The balance is a stage of its own, ahead of the global route with repair.
The port budgets count from the register nearest the mean arrival, which the
balance moves, and OpenSTA can't replace an input delay that has a reference
pin once it is set, so the repair stage reads the SDC afresh on the balanced
tree, as sign-off does. Read before the balance, the budgets of run t9 left a
scan input 1.0 ps short of hold at FF. The flow's SDC also repairs the scan
inputs on ``core_clk`` with 10 ps more hold in hand than sign-off asks,
because the flow picks the budget's reference register over SS and FF
together and sign-off at each corner alone.

In run t14 (commit ``1611de5``, the sign-off run of release 1.2) the frozen
top's tree took eleven repeaters on four long tree nets and 287 delay buffers
in the balance, which brought the units into 365.1 to 422.8 ps at SS. Flat,
every ``core_clk`` flip-flop and SRAM clock pin arrived within 435.9 ps of
the top pin and within 89.4 ps of each other at SS (57.2 ps at FF), the port
registers within 38.7 ps of the mean, and the worst register clock pin slew
of the top was 15.1 ps at TT. The skew grows by about 30 ps from the balance
on the global routes to the routed tree, because the longest leaves come out
slower once they are routed, so the flat skew keeps 10.6 ps of its limit.
Run t12 of release 1.1 showed 73.2 ps, but its tree was cut in an order taken
from object handles, which changed from run to run. With ECO 1 the figures
are 436.0 ps, 89.0 ps (SS) and 57.3 ps (FF).

In run t19 (release 2.0, with the spare registers and the lone-register
branches) the balance brought the units into 406.2 to 500.1 ps at SS.
Flat, every ``core_clk`` flip-flop and SRAM clock pin arrived within
497.0 ps of the top pin and within 67.3 ps of each other at SS (32.3 ps at
FF), the port registers within 39.8 ps of the mean, and the worst register
clock pin slew of the top was 15.0 ps at TT. The insertion is 61 ps later
than in t14, because the balance now brings the register tree and the
partitions up to the SRAMs and the port branches.

In run t26 (release 2.2, the partition laid out again), flat, every
``core_clk`` flip-flop and SRAM clock pin arrived within 409.3 ps of the top
pin and within 80.0 ps of each other at SS (56.1 ps at FF), the port
registers within 47.2 ps of the mean, and the worst register clock pin slew of
the top was 19.8 ps at TT. The top's registers arrived at 329.3 to 409.3 ps,
the SRAM clock pins at 363.3 to 390.8 ps and the partitions' ``core_clk``
registers at 373.1 to 385.3 ps at SS; the earliest and the latest sink are
both registers of the line buffer.

Power grid
----------

The partition has M1 and M2 followpins and M5 and M6 straps, with its supply
pins on M6. The top has the same lower grid in its logic, M5 and M6 straps
across the SRAMs, M7 straps, and an M8 and M9 mesh over the whole die that joins
the partitions' M6 pins and is fed at assumed bump positions (the integration
notes give them). The static IR-drop limit of 3% is split into 0.5% inside a
partition and 2.5% at the top, because the drops of the two levels add. Each
SRAM is taken at 4 mW, and each partition at the power of its own sign-off run.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - read-enable loop
     - 150 ps from a partition register to its pin, 400 ps across the top, 150 ps
       from the pin to a partition register, with 30 ps uncertainty, setup, 5%
       derate and the skew between partitions paid out of the 1,000 ps
   * - partition outputs to the top input registers
     - one cycle, registered at both ends
   * - Gray pointer buses
     - 700 ps from launch to the first synchroniser stage, clock latency
       aside, with no hold check, and a bit-to-bit spread of 150 ps
   * - front-end inputs
     - 0.15 to 1.05 ns after ``rclkK`` at the top pins, timed against the pin
   * - ``lb_*``
     - 400 ps of input and output delay against the mean ``core_clk`` arrival
   * - ``cfg_*``, ``sts_*``
     - 550 ps of output delay

The partition's own port budgets follow from the loop, with uncertainty and
setup paid once for the whole loop. ``eb_rd_en`` has 785 ps of input delay, so
that 150 ps remain after the 30 ps uncertainty and about 35 ps of setup, and
the ``eb_*`` and ``sts_*`` outputs have 820 ps of output delay, which leaves
150 ps after the uncertainty. Both count from the mean ``core_clk`` arrival.

Setup and hold are repaired after the tree and again on the global routes,
with margins of 5 to 15 ps. The detailed route still moves hold by 5 to
20 ps at FF, so a post-route stage (``6_eco``) extracts the routed database
and, where any endpoint fails at SS or FF, repairs it by buffering and
sizing alone. It legalises the new cells with every other cell locked and
reroutes only the nets whose pins changed. A database without misses passes
through unchanged.

Design for test
---------------

Plain flip-flops are swapped for scan flip-flops (SDFHx1, same threshold
voltage) after the floorplan and stitched by location after global placement,
together with the spare registers (section Spare cells).
SDFHx1 has only QN, so chains invert. The reset synchronisers are the only
non-scan flip-flops. Each clock domain has its own chains of at most about 800
flip-flops, and no chain ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - length
   * - ``dsirx_trio``
     - 0 to 4
     - ``rclk``
     - about 493
   * - ``dsirx_trio``
     - 5
     - ``core_clk``
     - about 242
   * - ``dsirx_top``
     - 24 to 26
     - ``core_clk``
     - about 512

Spare cells
-----------

From release 2.0 both levels carry spare groups, so that a later fix can be
made in metal alone. Every group can build any two-input function, an
inverter or buffer chain, a 2:1 multiplexer, an XOR and one register. All its
cells are LVT, the flavour of the level's registers.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - ``NAND2x1``
     - 2
     - low
   * - ``NOR2x1``
     - 2
     - high
   * - ``INVx2``
     - 2
     - low
   * - ``BUFx4``
     - 1
     - low
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - low, high
   * - ``XOR2x1``
     - 1
     - low
   * - ``SDFHx1`` (D tied low)
     - 1, where the group lies among registers of the level's own clock
     - \-
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each, the group's tie pair
     - \-

The spare stage (``4_spares``) runs after global placement. Pattern points
stand in staggered rows ``SPARE_PITCH`` apart, with points 2 x ``SPARE_PITCH``
apart along a row and every other row shifted by half of that. Every point of
the core then lies within ``SPARE_PITCH`` (Manhattan) of a point, and points
past the core edge come back onto it. A group takes two rows (gates below,
ties, complex gates and the register above) at the nearest free spot to its
point, off taps, macros and fences. A point under a macro moves up to one
pitch, which puts groups into the SRAM pin channels at the top, and is
dropped where that spot lies within half a pitch of an earlier group. Groups
are named ``spare_gNNN_*`` in pattern order and handled in name order. They
are placed on legal sites once and stay fixed (``FIRM``) through every later
placement, and their gates and ties are marked do-not-touch after supply
connection, so that repair never sizes or removes them. Outputs are left
open.

A group gets its register only where at least four registers of the level's
ungated functional clock (``rclk`` in the partition, the ``core_clk`` register
tree at the top) lie within 10 um, so that the register joins an existing
leaf. The top's registers on the ``lb_*``, ``cfg_*`` and ``sts_*`` ports do
not count, because they get leaves of their own. A spare register is a scan
flip-flop, stitched by location into its clock's chains with the rest, and
it takes the scan enable net of its nearest scan flip-flop. Using it later
rewires D and its load only.

.. list-table::
   :header-rows: 1

   * - level
     - spread limit
     - ``SPARE_PITCH``
     - count limit
   * - ``dsirx_trio``
     - 15 um
     - 10 um
     - 1% of its placed cells
   * - ``dsirx_top``
     - 25 um
     - 18 um
     - 2% of its own placed cells

The pitch is the spread limit less room for the core edges, the fences and
the SRAM channels, where a group can't stand on its point. The outline stays
the one that the functional netlist gives at 58% and 52%, and the spares sit
in its whitespace. The own check ``spares`` measures count, mix and spread on
the final database of each level and reports utilisation with and without
them. Spread is the Manhattan distance from a standard cell's centre to the
nearest group's gates, the largest over the level's cells. Fill, taps and
macros are not counted as placed cells.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells (registers)
     - share of placed cells
     - spread
     - utilisation with, without spares
   * - ``dsirx_trio``
     - 20
     - 215 (15)
     - 1.68% of 12,778
     - 13.9 um
     - 70.5%, 69.6%
   * - ``dsirx_top``
     - 62
     - 633 (13)
     - 4.90% of 12,926
     - 22.9 um
     - 53.9%, 53.7%

Figures from run t26, on the final databases. Each partition instance
carries its own 215 spare cells, so the block holds 1,493 in all.

RTL freeze
----------

The RTL of release 2.2 is frozen at commit ``eb54098``. Its partition
(``dsirx_trio_align``, ``dsirx_trio_reset`` and ``dsirx_trio``) keeps the
burst-start rules of section Burst for a core reset pulse of any width, and
keeps a burst whose first sync word ends in the last active cycle. The
bench tests both cases and passes every run at both levels. The top's
RTL is the one frozen for release 2.0 at commit ``48717bb``, which takes
release 1.2's status clear (interface specification, Status clear) into
``dsirx_status``; ``make formal-status`` proves the clear rule. Releases up
to 1.2 were built from the RTL frozen at commit ``8b23586``. From here on an
RTL change needs its reason from a report, a review or a failing test.

ECO 1
-----

This section records release 1.2. From release 2.0 the change is part of the
RTL, and its configuration and patches are no longer in the repository.
Release 1.2 is rebuilt from tag ``v1.2`` (README, Releases). The ECO stage's
scripts (``flow/scripts/eco_cones.py`` and ``flow/scripts/eco_top.tcl``) stay
in ``flow/scripts``.

ECO 1 is the first change after release 1.1. A status clear now keeps the
events that are counted at its own edge, where release 1.1 lost them. The
rule is given in the interface specification (Status clear). The change is
made on the frozen top's routed database, and release 1.2 ships that database
with ECO 1 applied. The frozen top is built by the scripts of commit
``8f346ad`` from the RTL frozen at ``8b23586``. Its scripts and RTL stay as
they are, so ``make`` rebuilds the frozen databases, and the partition does
not change.

The change and its tests are patches in ``eco/``, which make applies to a
copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco1/src``. The patched RTL
is synthesised with the top's own configuration. The changed registers are
the 80 counter bits and 4 sticky bits of ``u_status``. Their fan-in cones are
copied out of the patched netlist (``flow/scripts/eco_cones.py``). Each cone
runs back from a register's D pin to the module's inputs and to register
outputs. Register names match between the two netlists, while gate and net
names do not, so the cones are copied with new names (``u_status/eco1_*``).
The ECO stage (``flow/scripts/eco_top.tcl``) then works on a copy of the
frozen routed database:

- The registers' D pins are taken off the old cones and the new cells are
  created and connected.
- Each cone input that the frozen design fed through a buffer tree is taken
  from the buffer nearest to the new load. Connected straight to the
  module's input nets, the new cones loaded the status clear's driver with
  45 fF and missed setup by 113 ps at SS on the first trial. On the frozen
  buffers they met it.
- Gates whose outputs no longer reach a pin are swept, back from the old D
  nets, with the frozen repair buffers that fed only them.
- The new cells start at the mean of the pins they connect to and are
  legalised with every frozen cell locked.
- Only the nets whose pins changed lose their wires. The global router
  routes just those nets (559 in run t14) over the wires of the others, and
  the flow's own detailed route, fill and GDS stages follow in
  ``build/dsirx_top_eco1``.

Routing repair is not run. It would buffer or resize frozen cells on the
touched nets, and the frozen placement must keep every start cell where it
is. The taps on the frozen buffer trees gave the slew, load and timing that
sign-off asks for, so the ECO needed no repair.

The ECO has its own sign-off configuration, ``signoff/dsirx_top_eco1.toml``.
It takes the top's limits, compares the final netlist with the patched RTL's
synthesis, and keeps ports, pins, pin order, outline, clock tree and
placement of the frozen routed database. The swept cells are named under the
frozen table's exceptions. Mutants are drawn in ``dsirx_status`` and in the
top's own connections, and the old clear is planted as a fault that the bench
must catch.

The goals for the size of the change were set from the patched netlist's
cones and from the nets whose pins the ECO stage changed on exploratory
copies of the frozen top (e1 and e2 in the run records), before the release
run. The nets that the detailed router moves beside them were not in the
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - measured in run t14
   * - cells added
     - 392, the cells of the 84 cones
     - at most 784
     - 392
   * - nets rerouted
     - about 600: 392 new nets, 96 cone inputs, the old D nets and the nets
       that lose a load in the sweep
     - at most 1,200
     - 926, of which 559 had pins changed and 367 were moved by the router

The sweep removed 295 cells: 286 gates of the old cones and 9 frozen repair
buffers that fed only them. No frozen cell was moved or resized, and the
clock tree, ports and pins are unchanged. Setup at SS went from +54.1 ps to
+53.6 ps and hold at FF stayed at +4.1 ps.

ECO 2
-----

Releases 2.1 and 2.2 ship the top with ECO 2, made on the base top's layout:
release 2.1 on release 2.0.1's, release 2.2 on the base laid out again from
its own RTL (section RTL freeze). The status
clear (DCS 0xB1) takes a second bit, so that software can clear the sticky
overflow bits without losing the error counts:

.. list-table::
   :header-rows: 1

   * - parameter bits 1:0
     - counters
     - ``sts_overflow``
   * - x1
     - cleared as in release 2.0, the events of the clearing edge kept
     - cleared as in release 2.0, that edge's overflows kept
   * - 10
     - unchanged, counting goes on
     - cleared as in release 2.0, that edge's overflows kept
   * - 00
     - unchanged
     - unchanged

The clear acts at the same edge as in release 2.0, ``cfg_update`` pulses at
every write of 0xB1 as before, and bits 7:2 are ignored. A write of 0xB1 with
no parameter byte changes nothing. The interface specification (Status clear)
gives the rule at the ports.

In the RTL the sticky bits take a clear of their own:

- ``dsirx_dcs_config`` gets the output ``overflow_clear``, which is
  ``write & select[SELECT_CLEAR] & (parameters[24] | parameters[25])``.
  ``status_clear`` is unchanged.
- ``dsirx_status`` gets the input ``overflow_clear``, which clears
  ``sts_overflow``. The counters keep ``clear``.
- ``dsirx_top`` joins the two through the net ``status_overflow_clear``.

The base's RTL stays in ``rtl/`` without the change, so ``make`` builds the
base first. The change and its tests are patches in ``eco/``, which
``make eco2-sources`` applies with no offset or fuzz to a copy of ``rtl/``,
``tb/``, ``model/`` and the top's design file in ``build/eco2/src``. The copy
is made again whenever the content of a source or a patch changes. The patched
RTL is what the ECO's bench, coverage, mutants and formal proof read, and it
is synthesised with the top's settings for the equivalence check.

ECO 2 is made in metal alone on the spare cells of the base's routed top.
Every cell of the base stays where it is, fill included, and only wires, vias
and the connections of spare cells change. The partition does not change.

The section ECO 2 layout below describes how.

The ECO has its own sign-off configuration, ``signoff/dsirx_top_eco2.toml``,
with the top's limits and the design file ``eco/dsirx_top_eco2.json``, which
points at the patched copy. Its mutants are drawn in ``dsirx_dcs_config`` and
``dsirx_status`` and in the top's own connections, which the command cannot
keep. Every other module is judged with the whole design at the base's
sign-off and is simulated as written. The release 2.0 rule, in which only
bit 0 clears the sticky bits, is planted as the fault ``eco2_old_clear``,
which the bench must catch.

ECO 2 layout
------------

ECO 2 starts from the base's final database with fill,
``build/dsirx_top/6_final.odb``. Before the ECO is trusted, ``make digests``
must show that the base equals the recorded digests of the release's run
(``runs/digests_t26.txt``, run t26, for release 2.2).

The gate patch is written by hand in the spare groups' cell types and kept in
``eco/eco2_gates.tsv``. Each gate names the point that it should sit near,
and each load names the pin that moves:

.. list-table::
   :header-rows: 1

   * - gate
     - cell
     - function
   * - ``write_select``
     - NOR2
     - ``dcs_write & select[8]``, from the inverted write and the select
       register's inverted output
   * - ``clear_bits``
     - NAND2
     - ``parameters[24] | parameters[25]``, from the two registers' inverted
       outputs
   * - ``overflow_clear``
     - NAND2
     - the inverted overflow clear
   * - ``repeat_1`` to ``repeat_5``
     - BUFx4
     - repeaters across the SRAM row, in the channels at about 84, 164, 220,
       270 and 308 um
   * - loads
     - (AO21 of the base)
     - pin A2 of the four sticky bits' AO21 gates, which took the inverted
       status clear, moves to the last repeater's output

The sticky bit's next state is ``AO21(sts_overflow, ~clear, overflow_rise)``
in the base netlist, so the clear pin of each of the four cones is one AO21
input, and the patch needs no new gate in the cones.

``flow/scripts/eco_map.tcl`` (stage ``eco2_map``) maps each gate onto the
nearest free spare of its type within 30 um of its point, ties by name. A
spare is free while every input sits on its group's ties and its output is
open. The script clears the spare's do-not-touch flag, takes its inputs off
the ties, connects it and sets the flag again. Unused gates stay in place on
their ties with their outputs open. It writes the map and stops if the map
differs from the committed ``eco/dsirx_top_eco2.map``, which the own spares
check reads. A patch that asks for a cell type that no free spare within
reach provides stops the stage (``make eco2-map-fault``).

Every net whose pins changed is a patch net and loses its wires. There are
20: 8 new nets (the repeated clear among them), 4 source nets that gain a
load, the old clear leaf that loses the four sticky bits, and 7 group tie
nets. That count is the ECO's goal on nets rerouted.

Routing (stage ``eco2_route``, ``flow/scripts/eco_spare_route.tcl``) runs in a
scratch session on the mapped DEF. Every other net, the clock nets included,
is made special, so that the detailed router can neither move nor reroute it,
and its wires become routing obstructions, shape by shape. Only the patch nets
are routed, on M2 and M3. Their wires are written out opcode by opcode and
encoded into the mapped database in the final stage
(``flow/scripts/eco_final.tcl``), which then writes the final database,
netlist, SPEF and DEF. The GDS is merged from that DEF. Cells and fill are the
base's, so nothing is placed or filled.

The held wires are obstructions and not special wiring of their own nets,
because the router holds special wiring to the minimum spacing only. Kept as
special wiring, the patch came out with three M3 corner spacing violations
against held wires in trial e3 and two in trial e4, which sign-off's routing
and DRC checks found and the router did not.

We splice into the database and not into the DEF for two reasons. The scratch
session cannot start from the base's database, because the detailed router
crashes while it replaces the access points stored there. And a final
database read back from DEF extracts the held wires at the SRAM pins without
their last segment, which turned +6 ps of hold at FF into -34 ps on the SRAM
data pins in trial e3.

Repair, resizing and legalisation do not run. The new path needs no mending:
in run t26 (release 2.2) its setup slack at SS is +203.9 ps and its hold
slack at FF +270.3 ps (``build/dsirx_top_eco2/reports/eco2_path_*``), and in
run t23 (release 2.1) +175.9 ps and +272.8 ps.

The masks that change are those of the patch's nets: M1, V1, M2, V2 and M3,
and V3 and M4 where old wires of patch nets are removed. M1
changes because a VIA12's M1 enclosure (18 by 22 nm) reaches past the end of
a cell's pin where the via sits near that end, so the aim of keeping M1 is not
met. Every layer below M1 and V4, M5 and above are the base's. The
``[frozen]`` table holds V4 and up.

The sign-off configuration ``signoff/dsirx_top_eco2.toml`` takes the top's
limits, compares the final netlist with the patched RTL's synthesis, keeps
the start database's base layers, ports, pins, pin order, outline and clock
tree with the held layers, and has these goals of its own. The figures are
those of run t26 (release 2.2); runs t23 and t24 (release 2.1) gave the same
counts.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - run t26
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
     - 0 each
   * - ``nets_rerouted``
     - at most 20, the patch's own nets counted from the map
     - 20
   * - changed masks (layer comparison of the GDS with the base's)
     - the fewest that the patch needs; M1 and M6 and above kept
     - M1, V1, M2, V2, M3; V3 and M4 by removals only
       (``runs/dsirx_top_eco2_layers.rpt``)
