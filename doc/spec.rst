.. ===========================================================================
.. spec.rst : Reedbuck-TRK specification and plan
.. ===========================================================================

========================================
Reedbuck-TRK Specification
========================================

1. Design
=========

Reedbuck-TRK tracks the GPS L2 carrier and the P(Y) chip-rate tone without
the encryption code. An L1 baseband beside it sends Doppler aiding for every
half-millisecond segment. Two-bit I and Q samples arrive at 40.92 Msps on a
forwarded clock and are held for 1.2 ms in a delay line of twelve SRAMs. Once
a segment's aiding has arrived, the segment is replayed four times through
four correlator engines, one channel per engine in each pass, so that 16
channels are served. A loop unit closes 32 second-order loops, and a
byte-wide host link carries configuration and aiding in and per-segment
reports out.

The chip is one flat level, ``trk``, in IHP SG13G2 inside a pad ring. The top
module ``trk_chip`` holds the pads and the core ``trk_core``.

1.1 Units
---------

The core contains the units below.

=====================  ===============  ==================  ==================================================
Unit                   Module           Clock               Function
=====================  ===============  ==================  ==================================================
Sample capture         samp_capture     clk_samp, clk_core  Input registers, word packer, 4-word Gray FIFO
Delay-line control     dl_ctrl          clk_core            Slot frame, pointers, segment states, deadline
Delay-line bank        dl_bank (12)     clk_core            SRAM wrapper with pin-edge registers
Replay path            rpl_path         clk_core            Write-data registers, band and centre multiplexers,
                                                            serializer, broadcast
Correlator engine      cor_engine (4)   gated clk_core      Contexts, squared and lag products, NCO wipe, sums
Loop unit              loop_unit        gated clk_core      32 loops, aiding store, lock detectors, reports
Host link              lnk_if           clk_lnk, clk_core   Pad registers and two byte FIFOs
Host protocol          lnk_proto        clk_core            Packet parser, registers, packet builder
Clocks and resets      clk_rst          all                 Reset synchronizers, clock gates, test controls
=====================  ===============  ==================  ==================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_256x64``, ``sram_64x64``, ``clk_gate`` and ``sync_2ff``.

1.2 Sizing parameter
--------------------

``LAGS`` is the number of lag products per channel, from 2 to 5. It is set in
``trk_pkg`` to the value whose synthesized cell count lies nearest 31,000.
The register ``ID`` reports it. Everything in this document holds for any
``LAGS`` in that range.

Synthesis gave the counts below (standard cells, without pads and SRAMs).
Every setting lies above the estimate, so ``LAGS`` is 2.

========  ===========  ===========
``LAGS``  Cells        Flip-flops
========  ===========  ===========
2         47,529       8,837
3         53,219       9,440
4         58,935       10,043
========  ===========  ===========

2. Signal Processing
====================

2.1 Samples and words
---------------------

A sample is four bits, I in bits 3:2 and Q in bits 1:0. Each two-bit
component is sign and magnitude, with the values below.

=====  =====
Bits   Value
=====  =====
00     +1
01     +3
10     -1
11     -3
=====  =====

Sixteen consecutive samples form a 64-bit word, the earliest in bits 3:0 and
sample k in bits 4k+3:4k. Samples are counted from the first sample packed
after a sample-domain restart.

2.2 Segments
------------

A segment is 20,460 consecutive samples. Segment n of an epoch holds samples
20,460 n to 20,460 n + 20,459 of that epoch, so its first sample lies at
offset 0, 12, 8 or 4 of a word and a pass reads 1,279 or 1,280 words.

Segments are named by a 16-bit tag. Bits 15:12 hold the epoch, which counts
sample-domain restarts modulo 16 and is 0 after ``rst_n``. Bits 11:0 hold the
segment number modulo 4,096, which is 0 for the first segment of an epoch.

2.3 Products
------------

Within a pass the samples of the segment are numbered i = 0 to 20,459, and
s(i) = I + jQ. For each sample the engine forms the squared sample

    q(i) = s(i)^2 = (I^2 - Q^2) + j 2IQ

and, for each lag slot l = 0 to LAGS-1 with lag L(l) from 1 to 8, the
delay-and-multiply product

    p(i, l) = s(i) conj(s(i - L(l)))
            = (I(i) I(i-L) + Q(i) Q(i-L)) + j (Q(i) I(i-L) - I(i) Q(i-L))

A product with i < L(l) is zero, because its earlier sample lies before the
segment start.

2.4 Numerically controlled oscillators
--------------------------------------

Each channel has a carrier NCO and a chip-rate NCO, each a 32-bit phase P and
a 32-bit rate R in units of 2^-32 cycle per sample. The phase used at sample
i is P(i) = P(0) + i R, modulo 2^32. The phase after the pass, P(0) + 20,460 R,
is the end phase. The top three bits of P(i) select a cosine and sine.

===========  ==  ==  ==  ==  ==  ==  ==  ==
P(i)[31:29]   0   1   2   3   4   5   6   7
===========  ==  ==  ==  ==  ==  ==  ==  ==
cos           2   1  -1  -2  -2  -1   1   2
sin           1   2   2   1  -1  -2  -2  -1
===========  ==  ==  ==  ==  ==  ==  ==  ==

A product x = a + jb is wiped by multiplying it with cos - j sin, giving
(a cos + b sin) + j (b cos - a sin). The carrier NCO wipes q(i) and the
chip-rate NCO wipes every p(i, l).

2.5 Sums
--------

Each pass gives, per channel, the carrier sum C = sum of wiped q(i) and the
lag sums S(l) = sum of wiped p(i, l), each as 24-bit two's-complement I and
Q. The largest wiped product is 72, so a sum over 20,460 samples stays within
24 bits and never wraps.

3. Delay Line and Replay
========================

3.1 Buffer
----------

The twelve banks form one circular buffer of 3,072 words. Word address w lies
in bank w / 256 at row w mod 256. The writer writes words in order and wraps.
A segment's first word is the word that holds its first sample.

3.2 Slot frame
--------------

Bank accesses follow a frame of 8 core cycles.

=====  ===================================================================
Slot   Access
=====  ===================================================================
0      Replay read of the next word of the running pass
2      Read-ahead, taken when the words held behind the one being sent
       and the reads in flight are fewer than three
4      Write of one word, taken when the sample FIFO holds a word
=====  ===================================================================

A word arrives every 52 core cycles on average, so slot 4 always drains the
FIFO. Reads and writes use different slots, so a bank never sees both in one
cycle.

3.3 Read pipeline
-----------------

The replay read path takes exactly four cycles from the SRAM clock edge to
the engines' sample windows.

=====  ===================================================  ====================
Edge   Register                                             Place
=====  ===================================================  ====================
0      Address and enable into the SRAM                     Bank pin edge
1      Read data into the bank's capture register           Beside the DOUT pins
2      Band multiplexer, 4 banks to 1                       Band, at the spine
3      Centre multiplexer, 3 bands to 1, into serializer    Centre of the spine
4      Two samples into each engine's window                Each engine
=====  ===================================================  ====================

3.4 Replay
----------

The serializer holds the word being sent and up to three words behind it.
It sends one sample pair per cycle to all four engines with a valid bit and
first and last marks, and a replay's first pair waits until two words are
held. With only two words of storage a pass boundary at offset 12 runs the
buffer dry for one cycle, as the slot model shows. A pass starts at its
segment's first sample and ends after 10,230 pairs. Pass k + 1 starts on the
cycle after pass k ends. Windows and NCOs advance only on valid pairs. In
normal operation every pair of a replay is valid, so the four passes take
40,920 cycles. The register ``REPLAY_CYCLES`` gives the cycles from the first
pair of pass 0 to the last pair of pass 3 of the last replay, and
``REPLAY_BUBBLES`` the invalid cycles among them.

In pass k engine e serves channel 4e + k.

3.5 Segment states and replay start
-----------------------------------

A segment is complete when the word that holds its last sample is written.
The oldest segment that is neither replayed nor skipped is the next segment.
Its replay starts when all of the following hold: it is complete, its aiding
has arrived, the loop unit has loaded pass 0's contexts, and no other replay
runs.

The writer overwrites a segment's first word 3,072 words after writing it.
Pass 3 reads that word 30,690 cycles after the replay starts, during which at
most 590 words are written. A replay may therefore start only while at most

    3,072 - 590 - 8 = 2,474

words have been written since the segment's first word, a margin of 8 words.
At 52 cycles a word this is about 470 us after the segment ends. The count
applies to the commitment to replay, which is made once the segment is
complete and aided and no replay streams. The build of pass 0's contexts
starts as soon as the segment is aided, the engines are free (no replay
streams, or the running replay is in its last pass) and the deadline has not
passed, so it can end before the segment is complete. It takes 360 cycles
(7 words), so a build that starts at the commitment still ends inside the
margin. A next segment that is still not committed when the writer passes
that count is skipped, and its channels report so (section 5.6).

A build can wait behind the loop unit's update job for the previous
segment's last pass, which sends reports. Because the previous replay must
itself have started by its own deadline, that job ends about 490 words
before the next segment's last allowed commitment, so the wait normally
costs nothing. Reports yield to read answers of registers 0x00 to 0x1F at
packet boundaries, so reads answered during that job delay it by one
READ_DATA packet each. The host keeps its reads within the rate given in the
Reedbuck-TRK Interface, section 3, which bounds that delay to less than a
tenth of its head start.

3.6 Sample-domain restart
-------------------------

A sample-domain restart is caused by ``rst_samp_n`` or by the core watchdog,
which counts 104 core cycles without a FIFO word as a stopped sample clock.
The watchdog is armed by the first word after ``rst_n`` and after each
restart. The sequence is the following.

1. The sample side's run reset is asserted at once. Its run flag takes the
   reset on the next ``clk_samp`` edge, and packing and writing stop from the
   edge after. The packer and the FIFO's write side are reset by
   ``rst_n`` alone and stop on that flag, so their write enable and word
   change only on ``clk_samp`` edges. The FIFO write pointer is not reset by
   a restart, so the Gray pointer seen by the core never changes by more
   than one bit.
2. The core sees the request through a synchronizer, stops reading the FIFO,
   waits until the synchronized write pointer is stable, and discards the
   FIFO's words by setting its read pointer equal to it. It discards again
   in every cycle until the sample side runs, which removes the old word
   that a stopped clock writes on its first edge back.
3. The segment being written is dropped. Complete segments whose replay has
   not started, committed or not, and aiding not used by the running replay,
   are discarded. The epoch increments and the segment number restarts at 0
   with the next word written. A running replay, and a skip already decided,
   go on to their end.
4. The host gets an ``EVENT`` packet (section 4.5).
5. The core releases its hold when the ``EVENT`` is queued, and the sample
   side leaves reset two ``clk_samp`` edges later, once ``rst_samp_n`` is
   high.

Sample 0 of an epoch is the sample at the pins on the third ``clk_samp`` edge
after the sample side's reset ends, that is after the later of ``rst_n`` or
``rst_samp_n`` rising and the hold's release (``rst_samp_n`` released on a
falling ``clk_samp`` edge makes the count exact). A host that keeps
``rst_samp_n`` low until the ``EVENT`` has arrived places sample 0 by its
rise. After a watchdog restart whose clock came back before the ``EVENT``,
the host places sample 0 by a pulse of ``rst_samp_n``.

A word enters the FIFO on the ``clk_samp`` edge after the one that takes its
last sample, so the word whose last sample comes on the last edge before the
clock stops never enters the epoch, and its segment is the one dropped. If
``rst_samp_n`` is still low when ``rst_n`` ends, epoch 0 starts when it
rises, and no ``EVENT`` is sent. A ``rst_samp_n`` pulse that comes before the
sample side has left reset after a restart joins that restart, with no second
``EVENT``, epoch step or count. While the sample side is held in reset,
sample pins are ignored.

4. Host Link
============

4.1 Byte transfer
-----------------

The link is system-synchronous on ``clk_lnk``. A byte is taken on a rising
edge at which ``lnk_rx_valid`` and ``lnk_rx_ready`` are both high.
``lnk_rx_ready`` is low while the chip is in reset. The chip presents an
output byte on ``lnk_txd`` with ``lnk_tx_valid`` for one ``clk_lnk`` cycle,
and the host takes every such byte. There is no transmit backpressure.

4.2 Packets
-----------

Every packet starts with a type byte and ends with a checksum byte, chosen so
that the sum of all bytes of the packet is 0 modulo 256. Multi-byte fields
are little-endian. The packets into the chip are listed below.

======  ===========  ========  =====================================================
Type    Name         Bytes     Body
======  ===========  ========  =====================================================
0x01    WRITE_REG    7         address, data (4)
0x02    READ_REG     3         address
0x03    AIDING       52        tag (2), then for channels 0 to 15 the L1 Doppler (3)
======  ===========  ========  =====================================================

The packets from the chip are listed below.

======  ===========  ==============  ==================================================
Type    Name         Bytes           Body
======  ===========  ==============  ==================================================
0x81    REPORT       20 + 6 LAGS     tag (2), channel, flags, carrier end phase (4),
                                     chip end phase (4), C I (3), C Q (3),
                                     then for each lag slot S I (3), S Q (3)
0x82    READ_DATA    7               address, data (4)
0x83    EVENT        5               code, tag (2)
======  ===========  ==============  ==================================================

The REPORT flags byte holds the lock flag in bit 0, the skip flag in bit 1 and
the lock count in bits 7:4. EVENT code 0x01 is a restart by ``rst_samp_n``
and 0x02 a restart by the watchdog, and its tag names the dropped segment.

4.3 Packet errors
-----------------

A packet with a wrong checksum, or whose type is not listed, is dropped and
counted in ``LINK_ERRORS``. After an unknown type byte the parser discards
bytes until none has arrived for 1,024 core cycles. A packet whose next byte
has not arrived 1,024 core cycles after the previous one is truncated, dropped
and counted. The gaps are counted only while the parser receives a packet,
from the last byte it took, so a stall of the chip never truncates a packet.

A host that abandons a packet waits at least 45 us before the next one. The
bytes it sent can queue behind three accesses of ``CH_CAR_RATE`` or
``CH_CHIP_RATE``, each served after a loop-unit job in turn. The update job
of a segment's last pass, a skip and a context build take up to 33 us
together at ``LAGS`` 5, and the 1,024 core cycles add 7.7 us.

4.4 Aiding
----------

An AIDING packet gives, for the segment named by its tag, each channel's L1
Doppler D as a 24-bit two's-complement number in units of 2^-32 cycle per
sample. The loop unit holds aiding in two sets. An AIDING packet is dropped
and counted when its tag is already held, when its tag is not pending, or
when both sets are in use. A tag is pending when its epoch is the current one
and its segment lies from the next segment to the segment being written, as
``STATUS`` gives it.

When a pass's context is built, the aiding is scaled to L2 in 64-bit
arithmetic, with an arithmetic shift.

    carrier aid = (D x 26,146,312) >> 24       (2 x 60/77)
    chip aid    = (D x    108,943) >> 24       (1/154)

4.5 Events and reports
----------------------

Each enabled channel sends one REPORT per segment, after the loop update of
its pass. A skipped segment gives one REPORT per enabled channel, with the
skip flag set and zero sums. Every sample-domain restart gives one EVENT.

5. Loop Unit
============

5.1 Loop state
--------------

The loop-state SRAM holds two words for each of the 32 loops. Loop 2c is the
carrier loop and loop 2c + 1 the chip loop of channel c, and loop m uses words
2m and 2m + 1.

======  ============  ==================================================
Word    Bits          Field
======  ============  ==================================================
2m      63:32         Phase at the start of the next segment
2m      31:0          Rate estimate without aiding (the integrator)
2m + 1  63:32         Last aid applied, scaled to L2
2m + 1  31:16         Integrator fraction, in 2^-48 cycle per sample
2m + 1  3:0           Lock count (carrier loops only)
======  ============  ==================================================

After ``rst_n`` the loop unit clears all 64 words before it builds any
context. Writing ``CH_CAR_RATE`` or ``CH_CHIP_RATE`` starts that loop again:
phase, last aid, fraction and lock count become 0 and the integrator takes
the written rate.

5.2 Context build
-----------------

For pass k of segment T, channel c = 4e + k of engine e gets its next context.

* carrier rate = carrier integrator + carrier aid of T
* chip rate = chip integrator + chip aid of T
* phases = the stored phases
* lags from ``CH_CFG``

The aids used are stored as the last aid applied.

5.3 Loop update
---------------

After each pass, every enabled channel of that pass is updated from its sums.
The carrier error is C's Q and the chip error is S(0)'s Q, sign-extended. A
channel's carrier loop is updated before its chip loop, and each loop's update
takes both shifts from ``LOOP_GAIN`` as it stands when that update starts. The
carrier loop's update takes ``LOCK_THRESH`` at the same point. With error e,
x = e x 2^16 and the loop's shifts kp and ki,

* integrator.fraction = integrator.fraction + (x >> ki)
* stored phase = end phase + (x >> kp), modulo 2^32

The shifts are arithmetic. The integrator and its 16-bit fraction form one
48-bit number in 2^-48 cycle per sample, whose top 32 bits set the rate. The
proportional term is applied as a phase step, so together with the integrator
the loop is of second order.

For a sum of amplitude A in lock (the magnitude of C or S(0)), the error is
about 2 pi A phi for a small phase error of phi cycles. Each update then
removes the fraction alpha of the phase error and the fraction beta of the
phase advance per segment:

* alpha = 2 pi A x 2^-(16 + kp)
* beta = 2 pi A x 20,460 x 2^-(32 + ki)

The loop is stable while beta < 2 alpha and alpha < 2. For small beta, with
T = 0.5 ms, the natural frequency is sqrt(beta) / T, the damping is
(alpha - beta / 2) / (2 sqrt(beta)) and the noise bandwidth is
B_L = (damping + 1 / (4 damping)) x sqrt(beta) / (2 T). Adding 1 to kp and 2 to
ki halves the bandwidth at the same damping, and a sum four times as large
needs 2 more on both shifts for the same loop. The table below gives the reset
setting and the setting for the largest sum, that of samples +1+3j at every
sample (C = (-204,600, +409,200), A = 457,500).

=========  ==  ==  =========  =============  =======  ======
Setting    kp  ki  A          sqrt(beta)     Damping  B_L
=========  ==  ==  =========  =============  =======  ======
Reset      5   14  512        0.00097        0.79     1.07 Hz
Full sum   8   11  457,500    0.082          1.03     104 Hz
=========  ==  ==  =========  =============  =======  ======

The carrier wipe-off works in 45-degree steps, so a signal whose phase does
not move against the NCO within a segment gives sums at a few angles only.
The full-sum setting pulls samples of constant +1+3j in from 117 degrees to
-9 degrees within 14 updates, and the lock count then rises to 15 and the
channel stays locked.

5.4 Lock detector
-----------------

The lock count rises by one, up to 15, when abs(C I) is at least
``LOCK_THRESH`` and greater than twice abs(C Q). Otherwise it falls by one,
down to 0. The channel is locked when the count is 8 or more.

5.5 Channel enable
------------------

A disabled channel's context is still built, but it gets no loop update and
sends no report. ``CH_CFG`` is sampled when its pass's context is built.

5.6 Skipped segments
--------------------

When a segment is skipped, each enabled channel's stored phases advance by
20,460 x (integrator + last aid), modulo 2^32, so that the phase stays
continuous across the gap. The lock count is unchanged.

6. Registers
============

Registers are 32 bits wide. An address not listed reads 0 and ignores writes.

=========  ==============  ====  ==============  ========================================================
Address    Name            Type  Reset           Fields
=========  ==============  ====  ==============  ========================================================
0x00       ID              RO    0x54524B00+L    31:8 0x54524B, 7:0 LAGS
0x01       LOOP_GAIN       RW    0x0E050E05      4:0 carrier kp, 12:8 carrier ki,
                                                 20:16 chip kp, 28:24 chip ki
0x02       LOCK_THRESH     RW    0x00000400      23:0 threshold
0x03       STATUS          RO    0               15:0 tag being written, the next segment's from the
                                                 write of the previous segment's last word,
                                                 31:16 tag of the last replay
0x04       REPLAY_CYCLES   RO    0               cycles of the last complete replay
0x05       REPLAY_BUBBLES  RO    0               invalid pairs of the last complete replay
0x06       LINK_ERRORS     RO    0               7:0 checksum, 15:8 unknown type, 23:16 truncated,
                                                 31:24 aiding dropped; each saturates at 255
0x07       SEG_COUNTS      RO    0               15:0 segments skipped, 31:16 restarts; each saturates
0x10 + c   CH_CFG          RW    see text        0 enable; lag slot l in bits 3l+10:3l+8, as L(l) - 1
0x20 + c   CH_CAR_RATE     RW    0               write: start the carrier loop; read: integrator
0x30 + c   CH_CHIP_RATE    RW    0               write: start the chip loop; read: integrator
=========  ==============  ====  ==============  ========================================================

``CH_CFG`` resets to disabled with lags 2, 1, 3, 4, 5 in slots 0 to 4.

7. Clocks, Resets and Modes
===========================

The three clocks are mutually asynchronous.

==========  ====================  ==========  ===========  =====================  ====================
Clock       Source                Func        Shift        Setup uncertainty      Hold uncertainty
==========  ====================  ==========  ===========  =====================  ====================
clk_core    Pad, south            7.50 ns     50 ns        0.20 ns                0.04 ns
clk_samp    Forwarded, west       24.43 ns    50 ns        0.70 ns                0.04 ns
clk_lnk     System clock, south   20.00 ns    50 ns        0.60 ns                0.04 ns
==========  ====================  ==========  ===========  =====================  ====================

Data crosses domains only through the sample FIFO and the two byte FIFOs,
all with Gray pointers and two-stage synchronizers. ``rst_n`` resets all
three domains, asserted asynchronously and released through a synchronizer
in each. ``rst_samp_n`` resets the sample domain alone, as in section 3.6. No
port accepts a transfer while the logic behind it is in reset.

The engines and the loop unit run on gated clocks. An engine's gate is open
during a replay and while its next context is written. The loop unit's gate
is open while it has work or a request waits.

The sign-off modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1, every clock at 20 MHz). Scan
is full in all domains, with six chains: four on clk_core, one on clk_samp
and one on clk_lnk. In test mode the reset pins reach the flip-flops directly,
the clock gates are open and the SRAM enables are held low.

8. Timing Budget
================

A register-to-register path on clk_core at the slow corner (1.08 V, 125 C)
has about 6.1 ns for logic and wire, as the table derives.

=========================================  ========
Item                                       ns
=========================================  ========
Period                                     7.50
Setup uncertainty                          -0.20
Scan flip-flop clock-to-output and setup   -0.75
Skew allowance                             -0.15
5% late derate on the remainder            -0.30
Logic and wire                             6.10
=========================================  ========

The 256x64 SRAM gives read data 5.15 to 5.29 ns after its clock at the slow
corner, so its capture register sits beside the output pins. Its data,
mask and address inputs need 0.85 to 1.05 ns of hold at the slow corner
and 0.34 to 0.41 ns at the fast one. The SRAM clock pins therefore hang on
a branch of their own (one driver at the root and one buffer per bank row)
that leads the register tree by about 1.0 ns at the slow corner. The lead
removes the hold need at the SRAM inputs, gives the read path 1 ns more,
and leaves the input paths over 4 ns of slack.

Ports are timed at the pins. Sample inputs have 10 ns maximum and 1 ns
minimum input delay against clk_samp. Link inputs have 10 ns and 2 ns
against clk_lnk, and link outputs 12 ns clock-to-output into 10 pF, which
is an output delay of 8 ns. In shift mode the scan inputs have 10 ns and
1 ns, and the scan outputs 12 ns clock-to-output. Crossings between clocks
are bounded by the shorter period of the pair, counted without clock
latency, and have no hold check. Both resets are bounded by the core
period.

9. Floorplan
============

9.1 Outline
-----------

The outline follows from the cell area after scan replacement, the SRAMs
and the starting utilization of 56%, counted as cells and SRAMs over the
core before the clock tree and repair. It is fixed at RTL freeze.

===================================  ================================
Item                                 Value
===================================  ================================
Standard cells after scan            0.876 mm2, before repair
SRAMs (12 x 256x64, 1 x 64x64)       1.169 mm2
Core area at 56%                     3.654 mm2
Core                                 1,780.32 x 2,052.54 um (543 rows)
Core aspect                          1.15
Core origin                          (370.08, 370.44) um
Die                                  2,520 x 2,794 um (7,040,880 um2)
===================================  ================================

The core width holds two columns of 784.48 um banks and a 211.36 um spine.
The pad ring needs 320 um from the die edge (180 um pads, 70 um bond pads
and a 70 um seal-ring offset), and a 50 um gap holds the core ring.

9.2 Banks and bands
-------------------

The banks stand in two columns flush with the west and east core edges, in
six rows from south to north. Bank b is in row b / 2, column b mod 2 (west,
east). Every pin edge faces a logic band. Rows 2 and 3, and rows 4 and 5,
stand back to back with one cell row (3.78 um) between them.

=====  ======  ===========  ==============  =========
Row    Banks   Orientation  Bottom, um      Pins face
=====  ======  ===========  ==============  =========
1      0, 1    MX           370.44          Band A
2      2, 3    R0           901.24          Band A
3      4, 5    MX           1,023.80        Band B
4      6, 7    R0           1,650.84        Band B
5      8, 9    MX           1,773.40        Band C
6      10, 11  R0           2,304.20        Band C
=====  ======  ===========  ==============  =========

Band B keeps 38% of the free height (508 um) and bands A and C 412 um each.
The loop-state SRAM is R0 and flush east in band B, with its pins facing
bank 5. Its back lies 78.26 um below bank 7's pin edge, a strip that holds
bank 7's registers and is held to 30% cell density by a partial
placement blockage, so that the rest of band B's east half is one region
366 um high. The placer places the units within the bands by
connectivity. The plan's assignment of engines 0 and 1 to band A and 2 and
3 to band C is not enforced, since the flat netlist names only the
registers of each unit.

9.3 Pads
--------

Pads are assigned to sides as below. Every supply pad has I/O fillers on
both sides.

=====  ==============================================================  ======
Side   Pads                                                            Count
=====  ==============================================================  ======
West   clk_samp, samp_i[1:0], samp_q[1:0], rst_samp_n at band B;
       two VDD and two VSS                                             10
East   lnk_rxd[7:0], lnk_rx_valid, lnk_rx_ready, lnk_txd[7:0],
       lnk_tx_valid spanning the side; VDD, VSS, IOVDD, IOVSS          23
South  clk_core, clk_lnk and rst_n at the centre; test_mode, scan_en,
       scan_in[5:0], scan_out[5:0]; two VDD, two VSS, IOVDD, IOVSS     23
North  five VDD, five VSS, two IOVDD, two IOVSS                        14
=====  ==============================================================  ======

9.4 Power grid
--------------

The grid is fed by the ten VDD and ten VSS pads through a core ring on
TopMetal1 and TopMetal2 (10 um wide). Horizontal TopMetal2 straps (10 um,
40 um pitch) carry power only. Vertical TopMetal1 straps (3.2 um, 75.6 um
pitch) leave signal tracks between them and drop to the Metal1 rails.
Metal5 straps (2 um, 12 um pitch) cross each SRAM and reach its Metal4
supply pins. Signals route on Metal2 to Metal5 and TopMetal1.

10. Scan
========

Every flip-flop is replaced by its scan twin after the floorplan, with
``scan_en`` on its scan enable. After global placement the flip-flops are
stitched by location into six chains, four on clk_core of near-equal
length, one on clk_samp and one on clk_lnk, from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clocks or ends on the first stage of a
synchronizer. In test mode the reset pins reach the flip-flops directly,
the clock gates are open and the SRAM enables are held low.

11. Revision B
==============

Revision B is revision A for a fifteen-year continuous-operation
qualification, which the customer is still approving. It is made by an
ECO on revision A's signed-off routed database, and both revisions ship.
The constraints select the revision (``TRK_REV``), and the two revisions
differ only in the hold uncertainty and the transition limit.

11.1 Targets
------------

The table compares revision B's targets with revision A's.

=====================================  ======================  ==============================
Item                                   Revision A              Revision B
=====================================  ======================  ==============================
Hold uncertainty, every clock          0.04 ns                 0.06 ns
Setup uncertainty                      as in section 7         as revision A
Maximum transition, core nets          1.2 ns                  0.8 ns
Periods, port budgets                  as in sections 7 and 8  as revision A
Modes and corners                      func, shift; slow,      as revision A
                                       typical, fast
Setup slack, each mode and corner      0 or more               revision A's or more
Hold slack, each mode and corner       0 or more               0 or more
Hold-buffer area                       under 10% of cells      under 10% of cells
Cells added or resized                 none                    3% of revision A's at most
=====================================  ======================  ==============================

The qualification raises the hold uncertainty by 20 ps on every clock and
lowers the transition limit by a third, and leaves the setup targets and
the hold-buffer cap as they are. Setup slack is held to revision A's own
figure in each mode and at each corner, so that the ECO gives up none of
the margin that revision A was signed off with. The transition limit
applies to core nets. The output pad pins that face the 10 pF board load
are judged against their delay tables, as in revision A.

The budget counts revision A's placed standard cells, fill aside.
Revision A's final layout (run r19-relayout) has 61,205, so at most 1,836
cells may be added or resized.

11.2 Changes
------------

Revision A's clock tree, macros, pads and logic are frozen. The ECO may
resize a cell within its family, which keeps its function, and insert
buffers and delay cells on data nets. No cell of revision A is removed,
and a cell is moved only to be legalized. Every such move must be listed
with its reason in the sign-off configuration.

The detailed router also reroutes some untouched neighbours of the changed
nets, including clock wires, so a path can lose a few picoseconds that no
change of its own explains. After the hold and transition repair, cells on
a path whose setup falls below revision A's figure for its mode and corner
are therefore sized up in place, and a neighbour steps aside by the
added width where the row has room.

Revision B is proved equivalent to the unchanged RTL, and its final
netlist to revision A's synthesized netlist.

12. Derivative S
================

Derivative S is the same chip in a smaller die, for die cost. It keeps the
frozen RTL at ``LAGS`` = 2, the SRAMs, the pads and their sides, the
clocks, modes, corners and port budgets of revision A, and it is laid out
anew to revision B's qualified targets from the start. It is not an ECO,
so it has no frozen table, and it is proved equivalent to the same RTL.
Its flow settings are ``flow/config_s.mk`` (design ``trk_s``, built in
``build/trk_s``) and its sign-off configuration is ``signoff/trk_s.toml``.

12.1 Targets
------------

S changes two targets of revision A, the starting utilization and the die,
and takes revision B's hold uncertainty and transition limit. The table
gives every target that differs.

=====================================  ======================  ==============================
Item                                   Revision B              Derivative S
=====================================  ======================  ==============================
Starting utilization                   56% (revision A)        at least 68%, aimed at 70%
Die area                               7,040,880 um2 (fixed)   at most 6,130,000 um2
Core aspect                            at most 1.2             at most 1.2
Core width                             1,780.32 um             1,780.32 um
Hold uncertainty, every clock          0.06 ns                 0.06 ns
Maximum transition, core nets          0.8 ns                  0.8 ns
Setup slack, each mode and corner      revision A's or more    0 or more
Hold-buffer area                       under 10% of cells      under 10% of cells
Static IR drop                         under 3% per rail       under 3% per rail
=====================================  ======================  ==============================

Every other target is revision A's (sections 7 and 8). Utilization is
counted as for revision A, as standard cells after scan replacement and
before repair, with the SRAMs, over the core.

12.2 Outline
------------

The core keeps revision A's width, which the two bank columns and the spine
fix, and its height follows from the starting utilization. The cell area
is the one measured on S's own global placement (run d02-grt), which
equals revision A's to 0.2%.

===================================  ================================
Item                                 Value
===================================  ================================
Standard cells after scan            0.877 mm2, before repair
SRAMs (12 x 256x64, 1 x 64x64)       1.169 mm2
Core height at 70%                   1,641 um, taken as 434 rows
Core                                 1,780.32 x 1,640.52 um (2.921 mm2)
Starting utilization                 70.05%
Core aspect                          1.09
Core origin                          (370.08, 370.44) um
Die                                  2,520 x 2,382 um (6,002,640 um2)
===================================  ================================

The pad ring keeps revision A's 370 um from the die edge to the core on
every side. At 68% the core could grow by 13 rows (49 um) within the die
cap, which is the margin left for the floorplan.

12.3 Banks and bands
--------------------

The banks keep revision A's rows, orientations and columns (section 9.2),
and the loop-state SRAM keeps its place flush east in band B, 78.26 um
below bank 7's pin edge. The free height between the bank rows is 920.28
um, against 1,332.30 um in revision A, so the bands are sized anew from
the cell area of the units that each band serves. The areas below were
measured on revision A's detailed placement, with each unnamed cell given
to the unit of most of its neighbours, and each bank's registers counted
with the band that its pins face.

=====  ===========================================================  ===========  ==========
Band   Units                                                        Cells, um2   Height, um
=====  ===========================================================  ===========  ==========
A      engines 0 and 1, banks 0 to 3                                256,991      241.92
B      sample capture, delay-line control, replay path, loop        431,853      436.44
       unit, host link, clocks and resets, banks 4 to 7
C      engines 2 and 3, banks 8 to 11                               255,141      241.92
=====  ===========================================================  ===========  ==========

The 943,985 um2 of cells over the 1,587,904 um2 of band area (the loop
SRAM deducted) give one density of 0.595, and bands A and C take their
share of it, rounded to 64 rows each. Band B takes the rest, which holds
its cells and the loop SRAM at the same density. The spine between the
bank columns (211.36 um wide, 0.15 mm2 beside the bank rows) is not
counted in the band area, so the cells that the placer puts there lower
the bands' fill below that density.

Band B's east region below the loop SRAM is 293.8 um high, against 366 um
in revision A. The loop unit and the host link (245,873 um2) cannot fit in
it at that density in either die, and in revision A they already spread
into band A. In S they spread west across band B. A floorplan that kept
revision A's east region (bands A and C of 200.34 um, band B 519.60 um,
run d01-grt) routed globally without overflow too, but crowded the
transmit FIFO to 0.81 against the cap of section 12.5, so the bands are
sized by density instead.

12.4 Pads
---------

The pad sides are revision A's. The east side is 1,742 um between its
corners, room for 21 pads at 82.9 um pitch, so it holds the 19 link pads
with IOVDD and IOVSS, and its core VDD and VSS move north.

=====  ==============================================================  ======
Side   Pads                                                            Count
=====  ==============================================================  ======
West   clk_samp, samp_i[1:0], samp_q[1:0], rst_samp_n at band B;
       two VDD and two VSS                                             10
East   lnk_rxd[7:0], lnk_rx_valid, lnk_rx_ready, IOVDD,
       lnk_tx_valid, lnk_txd[2:0], IOVSS, lnk_txd[7:3], south to
       north                                                           21
South  as revision A                                                   23
North  six VDD, six VSS, two IOVDD, two IOVSS                          16
=====  ==============================================================  ======

The core grid keeps revision A's layers and pitches (section 9.4) and is
fed by the same ten VDD and ten VSS pads.

12.5 Placement density and hold room
------------------------------------

Cells fill 57% of the placeable core at global placement and 65% after the
clock tree and its repair (run d02-grt), against 39% and 45% in revision
A. The global placer's target density is set to 0.60, about 5% above the
average fill of 0.57 at global placement, so that no region is packed
much beyond the average.

Hold fixes crowd the SRAM data-out pins and the crossing FIFOs. The cell
density within 100 um of each SRAM's data-out edge, and within 50 um of
the cells of each of the three crossing FIFOs, is held at 0.75 at most
after placement, after the clock tree and on the final layout
(``flow/density_near.tcl``), which leaves a quarter of those rows for
hold and repair buffers. Hold buffers are counted after the clock tree's
repair at 0.06 ns and on the final layout, under 10% of the cell area.
