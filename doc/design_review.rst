.. ===========================================================================
.. design_review.rst : findings against the plan and their cover
.. ===========================================================================

========================================
Reedbuck-TRK Design Review
========================================

1. Findings
===========

The plan was reviewed before design work by engineers with no part in it,
who had the requirements and the plan only. A second reading of the plan
added findings 10 to 13, and the work since added the rest. Each row gives the failing case, its severity, the
fix and the test or run that covers it. The status column says whether that
test or run has been run on the design as it stands, and names the run
record that shows it. Runs before r19-relayout were made on layouts of the
RTL before the fixes of commits 9fdbf68 and 7ad5ed3; run r20-signoff
repeated sign-off and the project's checks on the present layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - One read per 8-cycle frame gives 5,115 reads in 40,920 cycles
       against 5,116 or 5,120 needed, so passes stall at their boundaries.
     - High
     - Slot 2 read-ahead into a 2-word serializer buffer, and a valid bit
       with every pair.
     - Bench run ``workload`` (``replay_cycles`` = 40,920 at offsets 0, 12,
       8, 4 and ``REPLAY_BUBBLES`` = 0); slot model ``dl_slots``.
     - Run. Bench run ``workload`` passes on the frozen RTL with
       ``replay_cycles`` 40,920 (f02-function, f03-function), and ``dl_slots``
       passes with the three-word rule (m01-murphi).
   * - 2
     - Aiding n was added to rates loaded during replay n - 1, so segment n
       was correlated with the aiding of n - 1.
     - Medium
     - Unaided loop estimates in the SRAM; aiding held per tag in two sets and
       added when each pass's context is built.
     - Bench run ``aiding``: a Doppler step in aiding n shows in the reports
       of segment n.
     - Run. Bench run ``aiding`` passes on the frozen RTL (f03-function).
   * - 3
     - An 8-sample window cannot form lags 7 and 8 for the earlier sample of
       a pair.
     - Medium
     - A 10-sample window.
     - Bench run ``lags``: lags 1 and 8 on every engine against the model.
     - Run. Bench run ``lags`` passes at ``LAGS`` 2 on the frozen RTL
       (f03-function).
   * - 4
     - A sample-domain reset cleared the write pointer while the read
       pointer stayed, so stale words were written into the delay line.
     - High
     - The restart sequence of the specification, section 3.6, and a
       104-cycle watchdog.
     - Bench runs ``rst_samp`` (every FIFO pointer value) and
       ``samp_stop``.
     - Run. Bench runs ``rst_samp`` and ``samp_stop`` pass on the frozen RTL
       (f03-function).
   * - 5
     - The count rule for ``LAGS`` could change the report format after the
       model and bench were written.
     - Medium
     - Specification, model, report format and bench hold for any ``LAGS``
       from 2 to 5.
     - Model self-test at ``LAGS`` 2, 3 and 5; synthesis counts in runs/.
     - Run. The model self-test passes in ``make ci`` (r03-route), and
       synthesis counts are recorded at ``LAGS`` 2, 3 and 4 (s01-synth).
       ``LAGS`` 5 was not synthesized.
   * - 6
     - SRAM hold buffers could use up the revision B budget of 3% of
       instances.
     - High
     - SRAM clock branch leading the register tree by about 1.0 ns; a
       candidate list of revision B fixes at every routed run.
     - Clock tree of r02 for the SRAM clock lead and input hold, and the
       revision B candidate list (``make revb-candidates``) on the final
       database of each routed run.
     - Run on revision A's final database in r20-signoff. Revision B
       candidates are 0.24% of instances (one hold endpoint, 144 nets), and
       hold buffers 1.55% of cell area. Revision B then added or resized
       0.96% of instances (r20-signoff). r02's tree led the SRAM clock by 0.94 ns at the slow corner,
       and SRAM input hold was met with no buffers (+0.41 ns slow, +0.18 ns
       fast).
   * - 7
     - Scan flip-flops alone take 0.33 mm2, so 0.49 mm2 of cells was
       impossible.
     - Medium
     - Core about 1.78 mm square for 0.60 mm2 of cells at 56%.
     - Utilization of the first placement, floorplan check.
     - Run. 55.96% at global placement in the fixed outline, with every
       floorplan check item passing (r02-route). The floorplan check passes on
       revision A's base and final databases in r20-signoff.
   * - 8
     - The east column and the loop SRAM did not fit the band heights.
     - Medium
     - Band heights of 330, 410 and 330 um; loop SRAM mid band B.
     - Overflow at global placement and global routing, and band density.
     - Run in part. Global placement overflow was 4.29% of tiles (r02-route),
       and global routing has had no overflow since r04-route, including r08
       and r14-rebuild, whose routed databases are byte-identical, and r19-relayout. A congestion map and the band density were not
       run.
   * - 9
     - The east side had room for exactly 21 pads, leaving none for the
       supply pads' fillers.
     - Medium
     - 23 pad slots on a 1.78 mm core.
     - Pad ring of the first floorplan; link port budgets at the first timed
       run.
     - Run. The floorplan check passed the pad sides (p02-place) and passes on
       revision A's routed and final databases in r20-signoff. Link outputs had +5.65 ns and
       sample inputs +12.5 ns at the first timed run (p01-place), and
       r20-signoff's extracted timing meets setup and hold in both modes.
   * - 10
     - The loop-state SRAM has no reset. After power-up, ``rst_n`` or a
       channel reassignment, a random or stale rate estimate is added to the
       new aiding and the loop never pulls in. Two-state simulation starts
       the memory at zero and hides it.
     - High
     - The loop unit clears all 64 words after ``rst_n`` before any context
       is built, and a write of a loop's rate restarts that loop.
     - Bench run ``rst_core``; gate simulation from random memory contents.
     - Run in part. Bench run ``rst_core`` passes on the frozen RTL
       (f03-function). Gate simulation from random memory contents was not run.
       Sign-off's gatesim check passes on r20-signoff, but no record shows it starting
       from random memory.
   * - 11
     - A skipped segment left the NCO phases at the end of the segment
       before it, so later segments reported wrong phases as good data.
     - Medium
     - On a skip, each enabled channel's phases advance by 20,460 times its
       rate estimate plus its last aid.
     - Bench run ``aiding``: late aiding, then the reports of the skipped
       and the next segment against the model.
     - Run. Bench run ``aiding`` passes on the frozen RTL (f03-function).
   * - 12
     - An asynchronous sample reset cleared FIFO pointers next to a running
       core, so the delay-line write pointer could take a partial update and
       later passes read new samples as old.
     - High
     - The sample reset reaches the core only through a synchronizer; the
       FIFO write pointer is never reset by it, and the core discards the
       FIFO by moving its read pointer after it has stopped reading.
     - Bench run ``rst_samp`` at every pointer phase; crossing check.
     - Run. Bench run ``rst_samp`` passes on the frozen RTL (f03-function), and
       sign-off's crossings check passes on r20-signoff.
   * - 13
     - After a restart, aiding held for an old segment number matched the
       new segment of the same number.
     - High
     - Tags carry a 4-bit epoch. A restart discards waiting segments and the
       aiding not used by the running replay.
     - Bench run ``rst_samp``: aiding held before the restart is not
       applied after it.
     - Run. Bench run ``rst_samp`` passes on the frozen RTL (f03-function).
   * - 14
     - The plan's 2-word serializer buffer runs dry at a pass boundary at
       offset 12: the read-ahead is refused while the slot-0 read is in
       flight, and two short words are used in six cycles.
     - High
     - Three words behind the word being sent, room counted with reads in
       flight, and the first pair held until two words are present.
     - Slot model ``dl_slots``; bench run ``workload``.
     - Run. ``dl_slots`` passes with the three-word rule (m01-murphi), and
       bench run ``workload`` passes on the frozen RTL (f03-function).
   * - 15
     - The measured cells (0.92 mm2 after scan replacement at ``LAGS`` = 2)
       and 1.17 mm2 of SRAM give 66% in the plan's 1.78 mm square core,
       against the specification's 56%.
     - Medium
     - The core keeps the width of two bank columns and the spine and
       grows in height. It was 2,094 um for runs p02 and r02 (56.16%
       before repair with 8,890 flip-flops); synthesis then merged the
       write-data pin registers of the four banks of each band (8,314
       flip-flops, 54.85%), and the outline was fixed at 2,052.54 um
       (aspect 1.15, 55.96%).
     - Floorplan check at global placement.
     - Run in the fixed outline. 55.96% at global placement, with every
       floorplan check item passing (r02-route). The floorplan check passes on
       revision A's base and final databases in r20-signoff.
   * - 16
     - The bank select decode and a 64-way enable fanout to the write-data
       pin registers fell in one cycle (WNS -1.02 ns at placement).
     - Medium
     - The write-data pin registers load every cycle.
     - Placed timing of run r02.
     - Run on r02's placement, setup WNS -0.23 ns with ideal clocks against
       -1.02 ns in p02-place. Extracted setup is met on r20-signoff (+0.191 ns).
   * - 17
     - In test mode the core's restart hold, itself a scan flip-flop,
       reset the sample-domain synchronizer while data shifted, so the
       clk_samp chain lost its data.
     - High
     - The hold is masked in test mode.
     - Scan shift simulation (``make scan-sim``) on the final netlist.
     - Run on the final databases of all three layouts in r20-signoff. Scan
       shift passes through all six chains, as it did on r02's globally
       routed netlist and on r03, r06, r10, r12 and r14-rebuild.
   * - 18
     - A context build now takes 360 cycles after the loop-unit pipelining,
       against a deadline margin of 8 words (about 417 cycles). The first
       context build of a segment can also wait behind an update job that
       is still sending reports.
     - Medium
     - The deadline counts to the commitment, and the build follows inside
       the margin. A build behind an update job is possible only well
       before the deadline. Register reads during the job are limited to
       128 in any 500 us (interface description, section 3), which delays
       it by at most 46 words of its lead of about 490. The RTL is
       unchanged, since no test fails.
     - Bench run ``deadline`` covers the build alone. Bench run
       ``deadline_busy`` covers a build behind the last update job of the
       previous segment and a commitment in the last allowed word, and
       sends 128 register reads back to back from that job through the
       build. Segment 1 then starts 315 cycles later than a build alone
       (275 without the reads), 534 words inside its deadline, and every
       packet matches the model. With 2,048 reads over 296 us it starts
       341 cycles later, because at most one answer goes ahead of each
       report. A scratch copy of the link in which reports wait for every
       pending read missed the deadline by 198 words with that stream.
     - Run
   * - 19
     - The loop SRAM spans the east half of band B, so traffic between
       that half and the rest crosses two windows of about 230 um. Global
       routing overflowed there and at the ends of the pin strips of
       banks 6 and 7.
     - Medium
     - Global-route capacity reserves lowered on every layer. Detailed
       routing then left most of its markers over the loop SRAM itself
       (834 of 890 in run r03), where signals crossed on Metal4 between
       its supply pins and on TopMetal1 tracks closer than the layer's
       spacing. Metal4 over the loop SRAM is closed for both routers and
       the TopMetal1 tracks are set to 3.28 um. The traffic then met at
       the SRAM's west end (433 of 444 markers in run r03), so the SRAM
       moves north to 78.26 um below bank 7's pin edge. That strip holds
       bank 7's registers, whose wires run west to the spine, and band B's
       east half keeps one region below the SRAM. A partial placement
       blockage holds the strip to 30% cell density, since the placer
       otherwise filled it with loop-unit and link cells (global routing
       then overflowed at both of its ends).
     - Global route of runs r01 to r04, detailed route of r03, r04, r06 and
       r08, and the repair rounds of r09 to r12 and r14-rebuild.
     - Run. r04 routed with no global-route overflow and no router marker, r06
       and r08 repeat it, and no router marker is left after any repair round
       up to those of r20-signoff.
   * - 20
     - Loaded every cycle from the same band register, the write-data pin
       registers of a band's four banks are equal, and flat synthesis keeps
       one set per band. Each then drives four SRAMs up to 1 mm apart,
       where the plan puts a register at each bank's pins.
     - Low
     - None yet. Timing holds in run r02 (SRAM input setup +4.05 ns, hold
       +0.41 ns slow and +0.18 ns fast).
     - Extracted timing of a routed run.
     - Open, with no fix. On revision A's extraction in r20-signoff (``make
       wdata-slack``, functional mode) the worst write-data path into an
       SRAM data pin has setup slack +3.287 ns at the slow corner and
       +5.683 ns at the fast corner, and hold slack +0.862 ns and
       +0.404 ns. The worst setup path runs from bank 8's register to bank
       11's pins. Every core pin meets its slew limit (r04 had slew misses on
       these nets).
   * - 21
     - The flow estimated clock wires at about Metal2's resistance, while
       the global router put the chip-wide register tree on upper layers.
       After global routing that tree came out 0.5 ns earlier than the
       estimate against which the tree had been balanced and hold
       repaired, and 850 new hold misses were repaired in congested band B.
     - Medium
     - Clock nets are routed on Metal4 and Metal5 and estimated there
       before the tree is built.
     - Clock arrivals of runs r02 and r03, estimated and routed.
     - Run. r03's trees move 0.15 to 0.18 ns from estimate to route, against
       0.5 ns for r02's register tree. The clocks check passes on r20-signoff
       (clock slew 75.8 ps on revision A).
   * - S1
     - Derivative S with revision A's band shares at 434 rows leaves 211 um
       below the loop SRAM (366 um in revision A), where the loop unit and
       the host link sat and where runs r01 to r03 overflowed.
     - High
     - Band heights sized from each band's unit cell area at one density
       (specification 12.3); the die cap is 6,130,000 um2.
     - Global route of the chosen outline at the released reserves, with
       its congestion map, and the region's height and density.
     - Run at global route. d01-grt (east region kept at 377 um) and
       d02-grt (bands by density, east region 294 um) both end with 0
       overflow; d02 is chosen (``runs/d02-floorplan.rst``). d02 routed
       with 0 violations, and S's whole sign-off is OPEN on the two
       ``tool:`` rows alone (d03-signoff). The present RTL's layout of S
       routed clean too, and its whole run also fails the clocks check on
       one clock pin (r20-signoff).
   * - S2
     - A selector variable in scripts that revisions A and B share, or a
       shared build folder, would change or overwrite the released
       layouts from which revision B starts.
     - High
     - S has its own flow configuration, build folder, sign-off
       configuration and check ranges; shared scripts gain settings whose
       defaults are revision A's.
     - Rebuild of the released placement and routed base, compared by
       SHA-256.
     - Run. Revision A's base flow rebuilt from commit 360d9f4 gives
       ``base/3_3_place_gp.odb`` and ``base/5_route.odb`` with the SHA-256
       of release 1.0's (00938842... and dc1a59c5..., run r18-release).
   * - S3
     - The plan kept revision A's 56% starting utilization for S while
       planning 70%, and the floorplan check holds 55 to 57%.
     - Medium
     - S's targets list the utilization (at least 68%, aimed at 70%) and
       the die cap, and its floorplan check takes 68 to 72%.
     - S's floorplan check at placement and on the routed database.
     - Run: 70.05% on d02-grt's global placement and 70.25% on the present
       RTL's, and the check passes on S's routed and final databases
       (d03-signoff, r20-signoff).
   * - S4
     - The revision B candidate list cannot measure hold room on a layout
       repaired to 0.8 ns at 60 ps, and S's bands are fuller than planned.
     - Medium
     - The candidate list is dropped for S. Hold buffers are counted after
       the clock tree's repair, and the density near each SRAM's data-out
       edge and each crossing FIFO is capped at 0.75 (specification 12.5).
     - Hold-buffer count and densities in the placement and clock-tree
       records.
     - Run on d02-grt: hold buffers 1.15% (758) after the tree and 1.50%
       (1,003) after global route; highest window 0.740 (transmit FIFO) at
       global route. d01-grt reached 0.806 there. On S's final layout
       (d03-signoff): 1,294 hold buffers (1.92%), highest window 0.749. On
       the present RTL's (r20-signoff): 1.01% (676) after the tree, 1.52%
       (1,027) at the end, highest window 0.737.
