.. ===========================================================================
.. f03-function.rst : bench runs deadline_busy and rst_judge
.. ===========================================================================

f03-function
============

``signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL (commit e1c528e) with two bench runs added, first with
``deadline_busy`` alone and then with ``rst_judge`` as well. The RTL did
not change. The tool's lines of the second run::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

====================  ==========================  ==========================
Figure                f02-function                f03-function
====================  ==========================  ==========================
Bench runs            10                          12, 13 to 20 s together
Lines covered         99.19% (1,228 of 1,238)     99.19%
Branches covered      98.77% (561 of 568)         98.77%
Mutants, all          93.3% (28 of 30)            93.3% (28 of 30)
Mutants, control      85% (17 of 20)              90% (18 of 20)
====================  ==========================  ==========================

Run ``deadline_busy`` covers review row 18. Segment 0 is aided late, so
that its replay ends after segment 1 is complete. Segment 1's aiding
arrives while the update job of segment 0's last pass still sends reports,
and its replay started 275 cycles later than a build alone. Segment 2 is
aided in its last allowed word. Every report is compared with the model. A
scratch copy of the RTL with a delayed replay start still passed with 120
extra cycles and failed with 130 (pass 3 reports of channels 3, 7, 11 and
15 wrong), so a build alone has about 125 cycles to spare. The run was seen
to fail with the aiding 5 ns later than its last allowed word, with one
expected byte altered, and with segment 1's aiding sent after segment 0's
reports.

Run ``rst_judge`` cuts an accepted aiding packet with ``rst_n`` in each of
the 16 core cycles after its checksum byte, at each of the three phases of
``clk_lnk`` against ``clk_core``, first with a 100 ns reset and then in
test mode with a pulse shorter than a core period, and reads
``LINK_ERRORS`` after each. It catches mutant #106 (the aiding judgement
flag never reset), which f02-function had listed without a test. In
functional mode the loop unit's clock runs through the two-edge reset, so
such a register clears itself; only the test-mode reset, which reaches the
flip-flops with no clock edge, leaves it set.

Four mutants survive, #18, #27, #94 and #98, with the reasons given in
f02-function. For #27 (the aiding acknowledge never reset) a held value is
cleared on the first loop-clock edge, and in that cycle the parser is idle
after its own reset, the store sees no request and the drop count needs
the reset drop flag as well, so no port shows it. The record f02-function
listed four survivors where the tool had reported five.

Gate-level simulation was not run with the two new runs.
