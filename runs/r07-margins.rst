.. ===========================================================================
.. r07-margins.rst : repair margins in the flow, judged at global route
.. ===========================================================================

r07-margins
===========

A trial of r06's flow (commit e7b933f) from the placement's design repair
on, in a flow variant of its own, with ``SLEW_MARGIN=30`` and
``CAP_MARGIN=25`` given to the flow on the command line; not committed
into ``flow/config.mk``. Judged at global routing, 10 threads.

Reason: over all nets of r06 the flow's global-route estimate matches
extraction in total, but nets of 50 to 100 fF read 1.24 times higher
extracted, a tenth of them twice or more (``r06-route.rst``), and r06
signed off with 560 core pins over the 1.2 ns slew limit. A 30% slew
margin also puts the flow's target at 0.84 ns, near revision B's 0.8 ns.

=================================  ======================  ====================
Figure                             r07                     r06
=================================  ======================  ====================
Slew misses found at placement     205                     18
Buffers added at placement         219 in 236 nets         66 in 71 nets
Slew misses found at global route  585                     206
Buffers added at global route      355 in 403 nets         142 in 207 nets
Design area after global route     2,254,893 um2           2,247,431 um2
Global route overflow              0                       0
Setup at global route (estimate)   WNS -0.12, TNS -1.17    WNS 0.00, TNS 0.00
Hold repair at global route        RSZ-0064: not all       all within margin
                                   within margin
=================================  ======================  ====================

The margins cost 0.3% of area and left setup and hold short at global
route, where r06 was clean; whether they pay back after extraction was not
measured (no detailed route in this session). Not adopted yet.
