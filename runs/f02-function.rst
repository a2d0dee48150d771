.. ===========================================================================
.. f02-function.rst : bench, coverage and mutants at LAGS 2
.. ===========================================================================

f02-function
============

``signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants``
on commit f8426fc (``LAGS`` = 2, ten bench runs). It took about 7 minutes.

The tool's lines::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 263 s
    figures: bench_replay_cycles=40920

==================  =============================  ==========================
Figure              Value                          Bar
==================  =============================  ==========================
Lines covered       99.19% (1,228 of 1,238)        90%
Branches covered    98.77% (561 of 568)            90%
Mutants, all        93.3% (28 of 30, 2 set aside)  85%
Mutants, control    85% (17 of 20)                 70%
==================  =============================  ==========================

The runs added since f01-function are ``epoch_wrap`` (16 restarts bring the
epoch round, and fresh aiding for the old tag must be accepted) and
``test_mode`` (SRAM enables held low, restart in test mode), and 50 rounds
in ``rst_core`` that cut a repeated aiding packet with rst_n at 3 ns steps.

The uncovered lines are saturating 16-bit counters, default arms of state
machines, the replay-bubble counter and a loop-unit branch for register
addresses that the parser never forwards. None can be reached from the
ports.

Four mutants survive. Each was examined and none has a test:

* #18, the test pin of an engine clock gate stuck at 0, acts only in scan
  shift, where the bench does not run.
* #27, the aiding acknowledge never reset. The register is cleared by its
  own logic on the first loop-clock edge inside reset, since that clock runs
  through the two-edge reset, so no port shows it. A copy of the RTL in
  which the neighbouring judgement flag holds through reset failed the
  ``rst_core`` rounds, so the rounds do see a held value.
* #94, an engine's carry-valid stuck at 1, shows only on a replay bubble,
  which the slot frame never makes in normal operation.
* #98 (seen in an earlier run), the restart's flush condition inverted,
  adds flushes while the restart settles; the only trace at the ports is
  whether an aiding packet that ends in those few cycles is counted as
  dropped, which the specification leaves open.

The bench holds rst_samp_n until the restart's EVENT has arrived, so an
acknowledge shortened by a few link cycles would not be seen. The
specification leaves that instant open.
