.. ===========================================================================
.. interface.rst : ports, registers and access order
.. ===========================================================================

========================================
Reedbuck-TRK Interface
========================================

1. Ports
========

The chip's signal ports are listed below with their pad side. Packet formats
and registers are given in the specification, sections 4 and 6.

==============  =====  =====  ==========  ===================================================
Port            Dir    Side   Clock       Function
==============  =====  =====  ==========  ===================================================
clk_samp        in     West   -           Forwarded sample clock, 40.92 MHz
samp_i[1:0]     in     West   clk_samp    I sample, sign and magnitude
samp_q[1:0]     in     West   clk_samp    Q sample, sign and magnitude
rst_samp_n      in     West   async       Sample-domain reset, low active
lnk_rxd[7:0]    in     East   clk_lnk     Byte from the host
lnk_rx_valid    in     East   clk_lnk     Byte valid
lnk_rx_ready    out    East   clk_lnk     Chip can take a byte
lnk_txd[7:0]    out    East   clk_lnk     Byte to the host
lnk_tx_valid    out    East   clk_lnk     Byte valid, one cycle per byte
clk_core        in     South  -           Core clock, 133 MHz
clk_lnk         in     South  -           Link clock, 50 MHz
rst_n           in     South  async       Chip reset, low active
test_mode       in     South  static      Test mode
scan_en         in     South  static      Scan shift enable
scan_in[5:0]    in     South  shift       Scan chain inputs
scan_out[5:0]   out    South  shift       Scan chain outputs
==============  =====  =====  ==========  ===================================================

Sample inputs are timed against ``clk_samp`` at the pins with 1 ns minimum
and 10 ns maximum input delay. Link inputs have 2 ns and 10 ns against
``clk_lnk``, and link outputs are valid 12 ns after the ``clk_lnk`` edge
into 10 pF.

2. Access Order
===============

Where two requests meet on one address or resource, the outcome is fixed as
listed below, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Bank read and write in one cycle
     - Cannot occur. Reads use slots 0 and 2 and writes slot 4.
   * - Write into a word that a replay still needs
     - Cannot occur. A replay starts only within the deadline, and a later
       segment is skipped.
   * - Aiding for the segment being replayed
     - Dropped and counted, because the segment is no longer pending. The
       running replay keeps the aiding it started with.
   * - Aiding for a pending segment while both sets are in use
     - Dropped and counted.
   * - Aiding repeated for a tag already held
     - Dropped and counted. The first aiding stands.
   * - Aiding with a tag of an old epoch
     - Dropped and counted.
   * - ``CH_CFG`` written during a replay
     - Takes effect at the next context build of that channel. A pass
       already loaded keeps its lags and enable.
   * - ``CH_CFG`` written during a skip
     - Applies to the channels that the skip has not reached. The skip
       takes them in the order 0 to 15.
   * - ``CH_CAR_RATE`` or ``CH_CHIP_RATE`` written while the channel is
       disabled
     - The loop restarts before the next context build.
   * - ``CH_CAR_RATE`` or ``CH_CHIP_RATE`` written while the channel is
       enabled and its loop update or skip advance is due
     - The order is free. The restart and the update or skip advance are
       each applied whole, in either order.
   * - ``LOOP_GAIN`` or ``LOCK_THRESH`` written during a replay
     - Applies to the loop updates that start after the write.
   * - Packets from the host
     - Take effect in the order received, so a read after a write returns
       the written value or a later one.
   * - READ_REG or WRITE_REG of ``CH_CAR_RATE`` or ``CH_CHIP_RATE`` while
       the loop unit has a job
     - Waits for the job's end (up to 16 reports). Later packets wait
       behind it, and ``lnk_rx_ready`` can be low meanwhile.
   * - Link bytes during ``rst_n``
     - Not taken, because ``lnk_rx_ready`` is low. A packet cut by the reset
       is lost, and the parser starts at a type byte after release.
   * - Link bytes during a sample-domain restart
     - Taken and handled as usual.
   * - ``rst_samp_n`` during a replay
     - The replay runs to its end and reports. The segment being written is
       dropped, and an EVENT follows.
   * - Samples during a sample-domain restart
     - Ignored until the sample side leaves reset. Sample 0 of segment 0 of
       the new epoch is placed as in the specification, section 3.6.
   * - REPORT, READ_DATA and EVENT ready together
     - Sent whole, one packet after another. The order between them is
       free.

3. Register Read Rate
=====================

A host must send no more than 128 register reads (``READ_REG`` packets) in
any 500 us, which is the length of one segment.

The limit protects the deadline of a segment whose first context build
waits behind the update job of the previous segment's last pass
(specification, section 3.5). Reports yield to read answers of registers
0x00 to 0x1F at packet boundaries, so each read answered during that job can
hold it back by one ``READ_DATA`` packet of 7 bytes, or 140 ns of link time.
The table below compares the longest such delay with the head start that the
job has over the next segment's last allowed commitment.

==============================================  ======================
Item                                            Value
==============================================  ======================
Head start of the update job                    490 words (191 us)
Link time of one answer                         140 ns
Reads in 500 us                                 128
Longest delay of the update job                 17.9 us (46 words)
Head start left                                 444 words (174 us)
==============================================  ======================

A delay of this size also leaves every update job within a replay, and the
context build after it, well inside the 76.7 us of a pass. The bound counts
every answer as going ahead of a report and therefore holds for any order
of reads and reports.
