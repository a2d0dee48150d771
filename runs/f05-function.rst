.. ===========================================================================
.. f05-function.rst : loop update, gain capture and restart mended
.. ===========================================================================

f05-function
============

Three faults of the frozen RTL were mended at commit 9fdbf68 and 7ad5ed3,
and the bench gained a test for each. ``signoff run signoff/trk.toml --only
lock,design,bench,coverage,mutants`` was run on commit cd9de82, and
``make rdc`` (``tests/rdc/rdc_check.py``) on the same RTL. The tool's
lines::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 301 s

Faults and fixes
----------------

The loop update added the 24-bit error, shifted right by kp, straight to
the 32-bit phase, so a full-scale error moved the phase by at most 1/512
cycle, and the integrator took the error at the same scale per sample. No
``LOOP_GAIN`` setting gave a loop that pulled in: stable settings needed
ki at least kp + 14 and settled in thousands of updates. The error is now
taken times 2^16 before both shifts, and the integrator carries a 16-bit
fraction in the loop's second word, so kp and ki reach from the strongest
sum down to the bandwidth of a codeless L2 signal (specification, section
5.3). ``LOOP_GAIN`` resets to 0x0E050E05, a damping of 0.79 and a noise
bandwidth of 1.07 Hz at a sum of 512. The chip loop's update now writes
its second word too, which the fraction needs.

The loop unit selected ki from the live ``LOOP_GAIN`` in S_INTEGRATE and kp
three cycles later in S_STEP, so a write between the two split one
update. Both shifts, and the carrier update's lock threshold, now come from
copies loaded in the first cycle of S_READ.

The packer's ``sample_valid`` and ``sample_count`` were cleared by the
sample-domain restart asynchronously and decoded into the FIFO's write
enable, whose flip-flops (the four words, ``wr_binary`` and ``wr_gray``)
the chip reset alone resets. A restart within a few hundred picoseconds of
a write edge could tear the write pointer. The packer and the FIFO's write
side now run on ``samp_run``, a clk_samp flip-flop that takes the run
reset's second stage, so nothing that writes the FIFO sees the restart's
edge (section 3.6). A word completed on the last edge before a clock stop
is then written on the first edge after the clock returns, and the core
discards FIFO words in every cycle while it waits for the sample side to
run. The first form of the fix took the flag from a catch flip-flop of its
own, which synthesis merged with the run reset's first stage; sign-off's
crossings check failed the synchronizer on the placed database (run
gp-a) and passed once the flag took the second stage (gp-a2).

Tests
-----

=============  ===============  ====================================================
Test           Run              Failure on the RTL of dae1a0c
=============  ===============  ====================================================
loop_pull_in   aiding           ``segment 000e: after 14 loop updates the carrier
                                sum lies at 116.6 degrees, not within 11 of 0``
gain_write     lags             ``The chip loop update of segment 0008 took ki from
                                LOOP_GAIN 06021709 and kp from 07081d08``
stop_on_word   samp_stop        passes (that RTL cleared the word by reset)
make rdc       ``make ci``      10 crossings, the FIFO's words, ``wr_binary`` and
                                ``wr_gray`` taking their enable from
                                ``sample_valid`` and ``sample_count``
=============  ===============  ====================================================

The bench keeps its twelve runs, so each new test follows an earlier test
in that test's run, after its end checks, from a cleared bench state and a
chip reset. The old RTL's results were taken from a copy of the tree at
dae1a0c with the new tests ported onto its own loop arithmetic.
``stop_on_word`` fails on the present RTL with the discard while waiting
removed (65 errors, the new epoch's first segment differing from the
reference). The reset-crossing check fails on two bad inputs made for it
(a restart-reset flip-flop in front of the write enable, and logic in
front of the run flag) and on each case that keeps it from running.

``loop_pull_in`` drives constant +1+3j samples with the full-sum setting,
0x0B080B08. C turns from 116.6 degrees through 79.7 and 26.6 to -8.9
degrees at update 14 and -10.3 after it, and the lock flag is set at
segment 21 and stays set. The first full-sum setting, kp 8 and ki 10, set
the flag at segment 19 but slipped to -45 degrees two updates later, since
the 45-degree wipe-off steps turn the integrator's overshoot into a jump,
so the specification gives ki 11 (damping 1.03). A ``LOCK_THRESH`` 4,096
above abs(C I) then makes the count fall by one per report; it was added
because mutant 29 (bit 13 of the copied threshold stuck at 0) survived the
first run, f05-function's own, without it.

``gain_write`` sweeps a ``LOOP_GAIN`` write from 440 ns to 70 ns before
channel 0's REPORT over 40 segments, with a ``LOCK_THRESH`` write seven
link cycles before each. It requires the sweep to land on both sides of the
carrier update, the chip update and the lock decision (9/29, 21/17 and 9/5
here), and each update to match the old or the new value throughout.

Results
-------

====================  ==========================  ==========================
Figure                f04-function                f05-function
====================  ==========================  ==========================
Bench runs            12, 11.2 s together         12, 34.2 s together
Lines covered         99.19%                      98.97%
Branches covered      98.77%                      98.62%
Mutants, all          93.3% (28 of 30)            93.3% (28 of 30)
Mutants, control      95% (19 of 20)              95% (19 of 20)
====================  ==========================  ==========================

The survivors are f04-function's three, renumbered 17, 28 and 94. The
uncovered points are the saturations of two counters, four case defaults,
the empty-emit branch of the writer and the loop unit's answer to
registers outside 0x20 to 0x3F. One of the defaults, S_STORE_AID's, is new:
the loop update that used to reach it now has its own branch, so no
operation reaches it. It is unreachable rather than untested, and is left
for the next RTL change.

Not run here: gatesim, which runs in each whole sign-off on the new
netlists. The tests' ranges depend on RTL timing: ``gain_write`` fails on
purpose if the update moves by more than about 100 ns against its
prediction, and the clock returns of ``stop_on_word`` before the EVENT
rest on the 104-cycle watchdog. ``LOCK_THRESH`` read later than the shifts
is not caught by ``gain_write``, only its order against them.
