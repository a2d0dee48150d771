.. ===========================================================================
.. r01-route.rst : first global and detailed routing
.. ===========================================================================

r01-route
=========

The placement of p02-place (before the bank and test-mode changes) went on
through the clock tree and routing with 8 and then 6 threads. It served to
find the routing settings while the corrected RTL was placed again in r02.

Clock tree
----------

The tree took 4 minutes and its repair 13. It gave a register latency of
2.7 to 3.4 ns at the slow corner, with 16 levels of ``sg13g2_buf_16`` on the
H-tree trunk at a buffer distance of 100 um. The SRAM branch (a buf_16 at
the root and a buf_8 per bank row) reached the SRAM clock pins at 1.78 ns,
a lead of about 0.9 ns. The repair left setup at the scan outputs only
(-2.86 ns against their 1.5 ns functional budget), which led to the setup
cut on those outputs in the functional and flow modes, and inserted 323
hold buffers.

Global routing
--------------

Three attempts, each from the same clock-tree database. The tool's lines of
the first::

    Metal4          861795        156644           18.18%             0 /  3 / 26
    Metal5         1167779        159227           13.64%             1 /  0 / 67
    Total          3197741        673097           21.05%             2 /  5 / 101
    [ERROR GRT-0116] Global routing finished with congestion.

==========================  ================  ================  ================
Reserve (Metal2, 3, 4-TM1)  0.65, 0.5, 0.15   0.4, 0.3, 0.15    0.3, 0.2, 0.1
==========================  ================  ================  ================
Overflow                    101               43                0
Resources used              21.1%             18.5%             16.5%
Wire length                 6.23 m            6.31 m            6.19 m
Time                        22 min            22 min            20 min
==========================  ================  ================  ================

The overflow of the first attempt lay where band B's traffic crosses from
the spine into its east half, beside the loop SRAM, which leaves two
windows of about 230 um. One net between bands A and C detoured through
the pad ring. The second attempt left 43 overflows at the ends of the pin
strips below banks 6 and 7 and along the core edges there. The third
cleared them. Antenna repair after global routing found 601, then 92, 6
and 0 violations.

Detailed routing
----------------

With the third setting, detailed routing went from 33,040 markers after
the first pass to 15,052, then down to 287 after ten passes and 256 after
eleven, each late pass taking 12 to 25 minutes. Most of them were Metal4
shorts with the supplies, the largest group at the loop SRAM, as in r02. The run is stopped with the
session.
