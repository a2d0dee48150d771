# Runs

Each row is a run that decided something. Figures are at the slow corner
with 5% OCV unless a row says otherwise.

| Run | Commit | Stage reached | WNS ns | TNS ns | Hold ns | Overflow | DRC | Area um2 | Result |
|---|---|---|---|---|---|---|---|---|---|
| f01-function | cec06bf | RTL bench | - | - | - | - | - | - | 8 of 8 bench runs pass; replay_cycles 40,920 |
| m01-murphi | cec06bf | protocol models | - | - | - | - | - | - | both models pass; 2-word serializer buffer shown short |
| p01-place | 17b3f18 + flow | placement, LAGS 3 | -0.27 | -6.65 | -0.75 | 5.54% tiles | - | 938,000 cells | 66% utilization; 64,117 cells |
| s01-synth | 95d537e | synthesis, LAGS 2 to 4 | - | - | - | - | - | 772,797 cells at LAGS 2 | LAGS 2 chosen; ABC without fanout buffers |
| p02-place | 1ad62cf + hooks | placement with scan | -1.02 | -56.41 | - | 4.81% tiles | - | 993,206 cells | bank write-data enables fail; loop unit met |
| f02-function | f8426fc | bench, coverage, mutants | - | - | - | - | - | - | coverage 99.19% / 98.77%; mutants 28 of 30, 17 of 20 |
| r01-route | 1ad62cf + hooks | detailed route, stopped | -2.86 (scan outputs) | -10.36 | +0.03 | 101, 43, 0 | 256 router markers after 11 passes | - | reserves lowered until global route was clean |
| r02-route | e1c528e to 75170f8 | detailed route, stopped | -0.16 (global route) | -2.22 | +0.03 (tree) | 9, then 0 | 408 router markers, 403 of 438 over the loop SRAM | 1,100,012 cells | logic checks and scan shift pass on the globally routed netlist |
| f03-function | dc21e99 | bench, coverage, mutants | - | - | - | - | - | - | 12 bench runs; coverage 99.19% / 98.77%; mutants 28 of 30, 18 of 20 |
| r03-route | 4d6db7d, ad18761 | detailed route | -0.19 (global route) | -0.80 | +0.03 (global route) | 2, then 0 | 444 router markers after 6 passes (ad18761) | - | clock wires on Metal4 and Metal5; first routed GDS; sign-off: 21 checks pass, 6 fail, DRC unfinished |
| r04-route | 6830e9c | GDS, sign-off without LVS and DRC | -1.13 (extracted; -0.03 at global route) | -8.66 | -0.152 (fast, extracted) | 108, 13, then 0 | 0 router markers, 0 antenna violations after 4 rounds | - | loop SRAM 78 um below bank 7 with a 30% strip; routed clean in 2 h on 14 threads |
| r05-eco | 8737e3e, 4a2bba1 on r04 | repair stage, GDS, sign-off | -2.27 (extracted) | -64.81 | -0.276 (fast, extracted) | 3 gcells over by one | 0 router markers, 0 antenna after 2 rounds | - | clock-pin slew 84 to 1 pins, but setup, slew and hold worse; stage kept out of make signoff; r04 LVS 26/26, DRC 3 of 6 items fail (Metal2 density, two NW.b1) |
| r06-route | 7f76a59, b55c911 | GDS, sign-off without DRC | -1.227 (extracted; 0.00 at global route) | -24.48 | -0.056 (fast, extracted) | 0 | 0 router markers, 0 antenna after 2 rounds | - | SRAM rows apart, strip released (650 cells in it), Metal2 fill 37.7%; bank 7 read data met; loop unit setup, 560 core slew pins, 17 clock pins open |
| r07-margins | e7b933f + SLEW_MARGIN 30, CAP_MARGIN 25 | global route | -0.12 (global route) | -1.17 | not all repaired | 0 | - | 2,254,893 design area | 585 slew misses repaired at global route (r06: 206); setup and hold short at global route; not adopted |
| r08-route | fbc8549, 224d1e9 | GDS, sign-off (DRC cut short) | -1.227 (extracted) | -24.48 | -0.056 (fast, extracted) | 0 | 0 router markers; every DRC deck ended with no marker that sign-off counts (958 uncounted Pad.fR); sign-off's verdict not written, its process killed for memory | 2,249,058 design area | the committed flow rebuilt in an empty folder: every r06 figure repeats; new Metal2 fill, lowest window 25.75% (own reading) |
| r09-eco | ada9cc0 on r08 | repair stage, GDS, sign-off without DRC | -0.033 (extracted) | -0.06 | -0.135 (fast, extracted) | - | 0 router markers, 0 antenna | 2,255,995 design area | resizing repair: clocks pass, slew pins 576 to 143; SRAMs and indexed registers missed by a name lookup; LVS 25/25 |
| r10-eco | 503bee1 on r08 | repair rounds 1 and 2, GDS, sign-off (DRC running) | -0.038 (extracted) | -0.07 | passes at every corner | - | 0 router markers, 0 antenna | 2,257,896 design area | hold passes; one SRAM input slew (0.3 ps), one SRAM read load (67.5 fF) and the bond pads left; LVS 25/25 |
| r11-eco3 | 503bee1, c865848 | repair round 3, GDS, sign-off without DRC | -0.066 (extracted) | -0.14 | passes | - | 0 router markers, 0 antenna | - | every core pin within its limits, hold and clocks pass; setup short on 3 loop-unit endpoints; LVS 25/25 |
| r12-eco4 | e31ac7d | repair round 4, GDS, sign-off without DRC | +0.058 (extracted) | 0 | +0.050 (extracted) | - | 0 router markers, 0 antenna | - | path buffers sized up: slack passes in both modes at every corner; LVS 25/25; only the bond pads and top_layer (tool rows) and DRC (not run) left |
| r13-repeat | de88f9f | repair round 1 again from r08 | - | - | - | - | 0 router markers, 0 antenna | - | the committed script (round-4 step off) repeats round 1 of r10 exactly: the same 1,166 nets rerouted and a 5_route.odb with the same SHA-256 (57788e34...) |
| r14-rebuild | 442a884 to 17be1c1 | flow, 3 repair rounds (round 4 found round 3 met), whole sign-off | +0.061 (extracted) | 0 | +0.053 (fast, extracted) | 0 | DRC 3 of 3 pass (958 uncounted Pad.fR); 0 router markers | - | 27 checks pass, LVS 25/25, electrical and routing open on tool rows; verdict FAIL on record alone (no runs/signoff.csv yet; see r17-record) |
| r15-revb-trial | f1ffd19 on r12 | revision B stage, 3 trials, sign-off without DRC and LVS | +0.078 | 0 | +0.032 (60 ps) | - | - | - | stage form fixed: estimated parasitics on rewired nets, kept routes, rounds on extraction |
| f04-function | 9c01a13 | bench, coverage, mutants, gatesim | - | - | - | - | - | - | rst_samp restarts during loop jobs: control mutants 19 of 20; survivors 18, 27, 94 not reachable at the ports |
| r16-revb | f1ffd19 on r14 | revision B stage (2 rounds, round 3 met), whole sign-off with --record | +0.066 (extracted) | 0 | +0.033 (60 ps, fast) | - | DRC 3 of 3 pass (958 uncounted Pad.fR); 0 router markers | 1,099,207 cells | SIGNOFF OPEN on the two tool rows; frozen 7 of 7, equiv and rtl proved; 343 added, 246 resized, 0 moved; worst core pin 0.724 ns |
| r17-record | 8a9c3a5 (layout of 442a884) | whole sign-off of revision A with --record | +0.061 (extracted) | 0 | +0.053 (fast, extracted) | 0 | DRC 3 of 3 pass (958 uncounted Pad.fR); 0 router markers | 1,089,979 cells | SIGNOFF OPEN on the two tool rows alone; every figure equals r14's; runs/signoff.csv written |
| r18-release | 36bc4e1 rebuilt; 360d9f4 base | flow, repair rounds, revision B rounds; sign-off slack, electrical and routing | +0.061 (A), +0.066 (B), extracted | 0 | +0.053 (A), +0.033 (B, 60 ps) | 0 | - | - | every database byte-identical to another machine's and to 360d9f4's base; worst paths of both layouts; GDS without timestamps |
| d01-grt | 360d9f4, bands A and C 200.34 um | derivative S, global route | -0.01 (flow estimate) | -0.01 | met (flow estimate) | 0 | - | 2,254,370 design area | 70.05% starting utilization; transmit FIFO window 0.806 against the 0.75 cap |
| d02-grt | 360d9f4 | derivative S, global route | -0.03 (flow estimate) | -0.06 | met (flow estimate) | 0 | - | 2,257,980 design area | bands by density (241.92, 436.44, 241.92 um); every window at or under 0.75; chosen |
| d03-signoff | 360d9f4 (layout), ed8d06b (pending rows) | derivative S: route, 3 repair rounds (round 4 found round 3 met), whole sign-off with --record | +0.203 (extracted) | 0 | +0.050 (60 ps, fast) | - | DRC 3 of 3 pass (958 uncounted Pad.fR); 0 router markers | 1,098,523 cells | SIGNOFF OPEN on the two tool rows alone; LVS 25/25; hold buffers 1.92%; 6,002,640 um2 die |
| f05-function | cd9de82 | bench, coverage, mutants, reset-crossing check | - | - | - | - | - | - | loop update, gain capture and restart mended; 3 new tests fail on dae1a0c's RTL (stop_on_word guards the new discard); coverage 98.97% / 98.62%; mutants 28 of 30, 19 of 20 |
| r19-relayout | 7ad5ed3 (layout inputs) | A: flow, 2 repair rounds (round 3 found round 2 met), whole sign-off without verdict (DRC running); B: 3 rounds, sign-off slack, electrical, frozen; S: flow, repair rounds running | +0.1914 (A), +0.374 (B), extracted | 0 | +0.0345 (A, 40 ps), +0.031 (B, 60 ps) | 0 | A: 0 router markers, antenna passes | 61,205 cells (A) | A: 25 checks pass, LVS 25/25, tool rows open; B: 0.96% added or resized, frozen 7 of 7; S's route slowed by its antenna loop |
| r20-signoff | 4aa2451 (layouts of 7ad5ed3, S rounds b295840, B round 4aa2451) | whole sign-off with --record of A and S, of B to DRC; S's repair stage again (3 rounds, round 4 met); B's sizing round in shift | +0.1914 (A), +0.3742 (B), +0.1140 (S, repair stage) | 0 | +0.0345 (A), +0.0311 (60 ps) (B), +0.0530 (60 ps) (S) | 0 | DRC 3 of 3 pass (958 uncounted Pad.fR) on all three; 0 router markers | 1,090,977 (A) | A SIGNOFF OPEN on the two tool rows alone; B 26 checks pass, tool rows open, DRC unfinished at landing (no verdict); S SIGNOFF FAIL on clocks (one pin 201.95 ps at typical) besides the tool rows; every own check passes; S's third repair round crashed the sizer until the global routes were loaded; B held to A's setup by one register sized up |
| r21-rebuild | 3068ced (layout inputs), ef20ff4 and 4ecda1f (repair stage) | new machine, empty folder: A's flow and first repair round, S's flow and first repair round, unfinished | -0.728 (A base, extracted) | - | -0.089 (A base) | 0 | - | - | A's and S's placed and routed databases byte-identical to r19-relayout's; the repair stage's clock-pin step finds 61 pins past 150 ps on A's base, all among the far sinks; on S's base it buffers the pin that failed clocks (247.1 ps slow) and two more; its first form buffered the bond pads and stopped on DRT-0218; no whole run |
| r22-signoff | c2c8561 (flow of 534d0ef) | A: repair stage; B: stage; hand-off; S: repair stage (2 rounds, round 3 met), whole sign-off with --record | +0.1914 (A), +0.1083 (S), extracted | 0 | +0.0345 (A, 40 ps), +0.0436 (S, 60 ps) | 0 | DRC 3 of 3 pass (958 uncounted Pad.fR), 0 router markers (S) | 1,106,150 (S) | A's and B's final databases and GDS byte-identical to r19-relayout's and r20-signoff's; S's clock-pin step buffers 3 pins, clocks 22 of 22; S SIGNOFF OPEN on the two tool rows alone |
| r23-signoff | 7bbf63f | empty folder: A's flow, repair stage (2 rounds, round 3 met), B's stage; B's whole sign-off with --record | +0.3742 (B), extracted | 0 | +0.0311 (B, 60 ps) | 0 | B: DRC 3 of 3 pass (958 uncounted Pad.fR), 0 router markers | 1,096,132 (B) | every database byte-identical to r19-relayout's and r20-signoff's; B SIGNOFF OPEN on the two tool rows alone, goals met in every mode and corner, DRC in 3 h 21 min; B's own checks pass; CI 12 min 31 s |

Records: `f01-function.rst`, `m01-murphi.rst`, `p01-place.rst`,
`s01-synth.rst`, `p02-place.rst`, `f02-function.rst`, `r01-route.rst`,
`r02-route.rst`, `f03-function.rst`, `r03-route.rst`, `r04-route.rst`,
`r05-eco.rst`, `r06-route.rst`, `r07-margins.rst`, `r08-route.rst`,
`r09-eco.rst`, `r10-eco.rst`, `r11-eco3.rst`, `r12-eco4.rst`,
`r14-rebuild.rst`, `r15-revb-trial.rst`, `f04-function.rst`,
`r16-revb.rst`, `r17-record.rst`, `r18-release.rst`, `d02-floorplan.rst` (d01 and d02), `d03-signoff.rst`, `f05-function.rst`, `r19-relayout.rst`, `r20-signoff.rst`, `r21-rebuild.rst`, `r22-signoff.rst`, `r23-signoff.rst`. `signoff.csv` holds the figures that
sign-off recorded for revision A (r20-signoff, name `trk`), revision B
(r23-signoff, `trk_revb`) and derivative S (r22-signoff, `trk_s`).
