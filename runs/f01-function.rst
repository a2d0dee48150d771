.. ===========================================================================
.. f01-function.rst : first bench run on the integrated RTL
.. ===========================================================================

f01-function
============

``signoff run signoff/trk.toml --only lock,design,bench`` on commit cec06bf,
with ``LAGS`` = 3. The first attempt stopped at elaboration because the pad
cells had no model (``%Error-MODMISSING ... sg13g2_IOPadIn``). The pad
Liberty was added to each corner as ``extra_lib``, and the second attempt
read the design and ran the bench.

The tool's lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items, 2 s
    PASS  bench        13 of 13 items, 38 s
    figures: bench_replay_cycles=40920

The eight runs and their simulated CPU time are listed below.

==============  ======  ===========
Run             Result  CPU s
==============  ======  ===========
workload        pass    2.41
aiding          pass    1.88
lags            pass    1.30
rst_core        pass    1.34
rst_samp        pass    1.30
samp_stop       pass    0.12
link_errors     pass    0.07
deadline        pass    4.05
==============  ======  ===========

Not run in this record: coverage, mutants, gate simulation and every layout
check. The bench's own checks were not probed with mutants yet, so a pass
here says nothing yet about the bench's strength.
