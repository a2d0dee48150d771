.. ===========================================================================
.. p02-place.rst : placement with scan at LAGS 2
.. ===========================================================================

p02-place
=========

``make place`` at commit 1ad62cf with the hooks of the working tree of that
hour (scan replacement after the floorplan, stitching after global
placement), 8 threads. Synthesis, floorplan and placement took about 25
minutes, of which timing-driven global placement took 10.

Two runs before it decided the RTL changes behind it. The first placement at
``LAGS`` = 2, before scan and before the loop-unit change, failed at 93
endpoints, all in the loop unit (WNS -1.42 ns). A trial clock tree on it
(``cts_pre.tcl``, ``cts_post.tcl``) gave the SRAM clock lead of 0.88 ns and
the register tree's latency of 2.73 ns at the slow corner.

===============================  ===============  ================
Figure                           First, no scan   p02-place
===============================  ===============  ================
Flip-flops (scan after p02)      8,890            8,890 scan
Utilization at global placement  -                57.99%
Utilization after repair         54% (no scan)    58%
Setup WNS, slow, ideal clocks    -1.42 ns         -1.02 ns
Setup TNS                        -72.47 ns        -56.41 ns
Failing endpoints                93, loop unit    223, bank pins
Global placement overflow        4.39% tiles      4.81% tiles
===============================  ===============  ================

The tool's lines::

    [INFO FLW-0928] Replaced 8890 flip-flops, 8890 scan flip-flops on scan_en_pad.
    [INFO FLW-0950] Stitched 8890 scan flip-flops into 6 chains, 25 synchronizer
                    first stages kept off the chain ends
    Design area 2163112 um^2 58% utilization.
    wns max -1.02

The loop unit no longer fails. All 219 worst endpoints are now the bank
write-data pin registers. The worst path starts at the replay path's
``band_valid[0]``, runs about 20 gates through the slot logic to the bank
select of bank 5 (6.26 ns), and then fans out through five buffers to the
enables of 64 registers (7.96 ns against 6.91). The fix loads those
registers every cycle (commit 59627a5), which removes the fanout from the
select path. The other four endpoints are two ``write_pin`` registers and
``scan_out[1]`` and ``scan_out[3]`` (-0.16 ns against their 1.5 ns budget
in the flow mode).

The floorplan check (``make check-floorplan``) passed the outline, the
keep-outs, the macro rows, the pad sides, the routing layers, the six chains
(2,109 to 2,110 flip-flops on each clk_core chain, 334 on clk_samp and 117
on clk_lnk), the constraints and the supplies. It failed two items: the
utilization of 57.99%, which counts the buffers that timing-driven global
placement keeps, and six unconstrained scan-data pins in the functional
mode, where the SDC cut the scan inputs with a false path. The SDC now gives
the scan ports 1.5 ns in the functional mode instead.

The cell area after scan replacement and before any repair is
0.922 mm2 (1,963,831 um2 of cells and SRAMs before scan, plus 8,890 times
14.5 um2), which with 1.169 mm2 of SRAM gives 56.1% of the core. The
placement picture showed that the engines do not follow the plan's bands:
engines 2 and 3 sit in band A, engine 0 in band C and engine 1 in band B.
