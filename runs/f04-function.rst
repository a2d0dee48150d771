.. ===========================================================================
.. f04-function.rst : restarts during loop jobs, surviving mutants
.. ===========================================================================

f04-function
============

Run r14-rebuild's mutants check left four survivors. The bench gained one
case for them, and ``signoff run signoff/trk.toml --only
bench,coverage,mutants,gatesim -j 3`` was run on the frozen RTL with it.
The draw of mutants was the same as r14's. The tool's lines::

    PASS  coverage     3 of 3 items passed, 228 s
    PASS  bench        17 of 17 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 655 s

====================  ==========================  ==========================
Figure                r14-rebuild                 f04-function
====================  ==========================  ==========================
Bench runs            12, 10.7 s together         12, 11.2 s together
Lines covered         99.19% (1,228 of 1,238)     99.19%
Branches covered      98.77% (561 of 568)         98.77%
Mutants, all          93.3% (28 of 30)            93.3% (28 of 30)
Mutants, control      90% (18 of 20)              95% (19 of 20)
====================  ==========================  ==========================

The new case is part of run ``rst_samp``. Aiding for the next epoch's
segment 0 is sent while the replay runs, so it lands in the other aiding
set, and a sample-domain restart then falls in the update job that sends
pass 1's reports. Fifteen more restarts, each 200 ns after that epoch's
aiding and so during the context build that it starts, bring the epoch
round again. Fresh aiding for the same tag must then leave LINK_ERRORS
at 0, since the held aiding was discarded (specification, section 3.6).
Control mutant 98 (the flush after a restart inverted in ``dl_ctrl.sv``)
kept that aiding when the loop unit was busy at the restart, and now fails
with ``LINK_ERRORS ... reads 01000000, expected 00000000``. The run grows
from 872 to 989 us of simulated time.

Three mutants survive. Each was applied by hand to a copy of the RTL and
run through all twelve runs, which pass, and none can be told apart at the
chip's ports in the functional mode:

- 18, ``test_mode`` held at 0 on engine 2's clock gate. When the gate
  closes, no engine register would change, since each loads only on a
  valid, start or context strobe and the pipeline has been empty for 16
  cycles. The open gate in test mode matters only to scan shift, which
  exists only in layout and is covered by ``make scan-sim``.
- 27, the loop unit's ``aid_ack`` never reset. It can stay high only up to
  the first loop-clock edge after a reset, when the parser holds no
  aiding request and the drop counter has been reset, so the mutant is
  equivalent in effect. Run ``rst_judge`` cuts aiding with resets in every
  cycle and passes on it.
- 94, engine 0's ``d_valid`` held at 1. This only adds again on cycles
  without a valid pair inside a pass, which needs the replay buffer to run
  dry. The specification gives every pair as valid in normal operation,
  and every run checks ``REPLAY_BUBBLES`` = 0. Run ``deadline_busy`` with
  30 times the allowed register reads still gave results equal to the
  real RTL's.

The case also showed that the RTL builds pass 0's contexts as soon as the
next segment is aided and the engines are free, which can be before the
segment is complete, where the specification placed the build after the
commitment. The specification, section 3.5, now states the RTL's order.
The deadline count is unchanged, since the commitment still needs a
complete segment.

The whole runs of r16-revb and r17-record used the bench before this case.
