Runs
====

Each row is a run that decided something. WNS and TNS are setup at the SS corner with 5% OCV and 30 ps uncertainty, from the flow's own report at the stage reached, with ideal clocks before the clock tree. Hold is the worst hold slack at FF. Overflow and DRC count are blank for runs that did not reach global or detailed routing; DRC is the router's own count. Area is the placed cell area, or the synthesized cell count where the run ended at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - tile-a
     - shr_tile
     - placement
     - -0.1105
     - -1.417
     - 0.0047
     -
     -
     - 24,464 cells (synthesis)
   * - tile-b
     - shr_tile
     - placement
     - -0.0167
     - -0.23
     -
     -
     -
     - 58.3% utilization
   * - tile-c
     - shr_tile
     - placement
     - +0.0043
     - 0
     -
     -
     -
     - 54.8%, SLVT 32.3% (over the limit)
   * - tile-d
     - shr_tile
     - placement
     - -0.0215
     - -9.18
     - 0.0066
     -
     -
     - 58.5%, SLVT 23.5%
   * - tile-e
     - shr_tile
     - placement
     - -0.0076
     - -0.258
     - 0.0049
     -
     -
     - 3,204.5 um2, 57.7%, 23,458 cells
   * - top-a
     - shr_top
     - synthesis
     -
     -
     -
     -
     -
     - 77,486 cells (71,100 without buffers)
   * - top-b
     - shr_top
     - synthesis
     -
     -
     -
     -
     -
     - 52,576 cells (48,708 without buffers)
   * - top-c
     - shr_top
     - global route
     - -0.0205
     - -0.094
     - -0.0162
     - 217,304
     -
     - 9,317 um2 of own cells, 59,976 cells, die 501.1 x 250.6 um
   * - tile-f
     - shr_tile
     - placement
     - -0.0095
     - -1.183
     - 0.0048
     -
     -
     - 3,037.8 um2, 57.6%, 21,339 cells, SLVT 9.7%
   * - tile-f
     - shr_tile
     - clock tree
     - +0.0062
     - 0
     - 0.0076
     -
     -
     - insertion 200 to 261 ps at SS
   * - tile-f
     - shr_tile
     - global route
     - +0.0001
     - 0
     - 0.0094
     - 0
     -
     -
   * - tile-g
     - shr_tile
     - detailed route, six rounds, GDS
     - -0.0188
     - -0.115
     - 0.0035
     - 0
     - 1,030
     - 61.2% without fill, 22,380 cells; clock 194 to 262 ps at SS, spread 68 ps
   * - top-d
     - shr_top
     - global route
     - -0.0067
     - -0.014
     - -0.0124
     - 559,212
     -
     - 46,620 cells (synthesis), 55,556 own cells placed, die 493.6 x 246.8 um
   * - top-e
     - shr_top
     - global route
     - -0.0069
     - -0.019
     - -0.0144
     - 143,348 (3 rounds)
     -
     - 58,446 own cells placed, 8,948.6 um2
   * - tile-h
     - shr_tile
     - placement
     - +0.0318
     - 0
     - 0.0044
     -
     -
     - 54.9%, SLVT 9.1%, die 76.95 um square
   * - tile-h
     - shr_tile
     - clock tree
     - +0.0308
     - 0
     - 0.0086
     -
     -
     - skew 63.3 ps at SS
   * - tile-h
     - shr_tile
     - detailed route, GDS
     - +0.0265
     - 0
     - 0.0077
     - 0
     - 0
     - 57.9% without fill, SLVT 10.4%
   * - top-f
     - shr_top
     - global route
     - +0.0001
     - 0
     - -0.0147
     - 27,390 (3 rounds)
     -
     - die 502.2 x 251.1 um, 58,441 own cells, 9,001.7 um2
   * - top-g
     - shr_top
     - global route
     - +0.0041
     - 0
     - -0.0151
     - 18,112 (3 rounds)
     -
     -
   * - top-h
     - shr_top
     - global route
     - +0.0022
     - 0
     - -0.0154
     - 15,560 (3 rounds)
     -
     - 57,384 own cells, 8,926.1 um2 (RTL of commit 08cd071)
   * - top-h
     - shr_top
     - clock tree
     - -0.1248
     - -6.077
     - -0.1419
     -
     -
     - insertion 576 to 1,027 ps at SS with the tiles, skew 451 ps
   * - top-h
     - shr_top
     - global route in the route stage, not finished
     -
     -
     -
     -
     -
     - stopped after about an hour of rip-up rounds (runs/top-route.rst)
   * - top-h
     - shr_top
     - global route in the route stage, ten rounds
     -
     -
     -
     - 10,283
     -
     - non-default rules off the clock nets; stopped after it in legalization (DPL-0036)
   * - top-i
     - shr_top
     - clock tree
     - -0.1274
     - -3.385
     - -0.0460
     -
     -
     - own trunk on top-h's placement; top registers 558.6 to 716.8 ps at SS (626.0 to 692.0 between the 1st and 99th percentile), tiles 594.2 to 637.0
   * - top-i
     - shr_top
     - global route in the route stage, ten rounds
     -
     -
     -
     - 9,238
     -
     - stopped in the first incremental global route after repair, in favour of top-j
   * - top-j
     - shr_top
     - global route
     - +0.0010
     - 0
     - -0.0155
     - 3,797 (3 rounds)
     -
     - spine 105.84 um, die 523.8 x 261.9 um, 58,007 own cells, 9,012.5 um2
   * - top-j
     - shr_top
     - clock tree
     - -0.1148
     - -2.211
     - -0.0440
     -
     -
     - top registers 538.5 to 715.7 ps at SS, tiles 625.7 to 667.9
   * - top-j
     - shr_top
     - global route in the route stage, ten rounds
     -
     -
     -
     - 1,981
     -
     - routed without repair: SS WNS -0.6477 ns, TNS -314.4 ns, hold -0.1096 ns before detailed routing
   * - top-j
     - shr_top
     - detailed route, two rounds, extracted
     - -0.5594
     - -415.7
     - -0.1195 (SS), -0.1121 (FF)
     - 1,981
     - 25,902
     - clk at top registers 526.4 to 856.3 ps at SS, skew 329.9 ps; no antenna violation
   * - top-k
     - shr_top
     - clock tree
     - -0.1149
     - -2.213
     - -0.0453
     -
     -
     - top-j's placement rebuilt on a new machine (58,007 own cells, 3,797 at the congestion check, as top-j); top registers 538.5 to 715.7 ps at SS, tiles 625.7 to 667.9
   * - top-k
     - shr_top
     - global route in the route stage, ten rounds
     - -0.8852
     - -414.3
     - -0.1179
     - 2,039
     -
     - routed without repair
   * - top-k
     - shr_top
     - detailed route, two rounds, extracted, GDS
     - -0.8979
     - -537.7
     - -0.1440 (SS), -0.1427 (FF)
     - 2,039
     - 26,750
     - 9,815.1 um2 of own cells; clk at top registers 550.8 to 914.8 ps at SS, skew 364.0 ps; no antenna violation; the ECO-free baseline of the sign-off run (runs/signoff.rst)
   * - top-k ECO
     - shr_top
     - ECO on the routed database, global route
     - -1.2520
     - -1,062.1
     - -0.2742
     -
     -
     - repair, then incremental global route of the changed nets; worse than before it, detailed route stopped (runs/top-route.rst)
   * - tile-i
     - shr_tile
     - detailed route, extracted, GDS, in a build folder of its own
     - +0.0285
     - 0
     - +0.0075
     -
     - 0
     - tile-h's placement with the rebuilt tree: clk 164.1 to 214.8 ps at SS routed (tile-h 189.9 to 252.7), 411 hold buffers at the tree; not signed off (runs/tile-clock.rst)
   * - top-l
     - shr_top
     - placement, congestion check
     - +0.0007
     - 0
     - -0.0158
     - 48
     -
     - map macros at the west end; 57,616 own cells, 8,953.2 um2; overflow none in the spine (runs/top-floorplan.rst)
   * - top-l
     - shr_top
     - clock tree
     - -0.0953
     - -2.221
     - -0.0101
     -
     -
     - every register 566.6 to 668.8 ps at SS in the stage's two-corner session, 498.1 to 609.5 ps in a slow-only session; tile clk pins 404.9 to 405.7 ps; against tile-h's views
   * - top-l
     - shr_top
     - global route in the route stage, ten rounds
     -
     -
     -
     - 1
     -
     - repair after global route (ROUTE_REPAIR = 1)
   * - top-l
     - shr_top
     - detailed route, twenty rounds, without repair
     -
     -
     -
     - 1
     - 76
     - 32,860 violations after round 0; 0 antenna violations (check_antennas); the first route with repair crashed in pin access (signal 11); extraction, ECO, GDS and sign-off not run
   * - tile-i
     - shr_tile
     - sign-off (``signoff run``), as ``build/shr_tile``
     - +0.0285
     - 0
     - +0.0075
     -
     - 0
     - SIGNOFF PASS, 28 checks; clock latency 189.1 ps and skew 18.8 ps at SS, IR drop 0.39%, 11.42 mW; scan shift 16 of 16 (runs/tile-clock.rst)
   * - top-l ECO
     - shr_top
     - ECO: clock trim, repair, incremental global route
     - -0.0227
     - -0.0227
     - -0.0481
     -
     -
     - against tile-i's views; 50 clock delay buffers out, 1,451 hold buffers; before repair -0.1300 setup and -0.0354 hold with the route stage's parasitics (runs/top-eco.rst)
   * - top-l ECO
     - shr_top
     - ECO detailed route, eight threads
     -
     -
     -
     -
     - 997
     - 11,100 violations after round 0 and 997 after round 1; stopped in round 2 on a pin without access point (DRT-1231)
   * - top-l ECO
     - shr_top
     - ECO detailed route again, fourteen threads, from the ECO's global route
     -
     -
     -
     -
     - 77
     - 77 after round 8 of 20, stopped there; the access pin's cell had its nets' wires taken up; 11,112 after round 0, 83 after round 5; the route stage's 76 were 69 M5 Rect Only on the double-width trunk nets and 7 spacing
   * - top-l ECO
     - shr_top
     - ECO detailed route, seven rounds, extracted
     - -0.1006
     - -0.988
     - -0.0268 (FF), -0.0169 (SS)
     -
     - 80
     - 88 minutes at fourteen threads; no antenna violation; worst setup from ``smp_data`` to the sample input registers; final stage and sign-off not run
   * - top-l
     - shr_top
     - final stage, GDS and sign-off (``signoff run``, 1 hour 22 minutes)
     - -0.0884
     - -0.888
     - -0.0268 (FF), -0.0285 (SS)
     -
     - 200
     - SIGNOFF FAIL, 18 checks pass; 9 trunk and tile H nets open, 192 of the 200 routing markers and 72 of the 74 DRC markers on the double-width trunk rule; 2 LVS shorts; flat at SS every register 406.9 to 564.4 ps, skew 101.2 ps; the workload read 998 on the final netlist, a testbench fault (runs/top-signoff.rst)
   * - top-m
     - shr_top
     - route stage (twenty rounds, without repair at global route), extracted
     - -0.1135
     - -10.21
     - -0.0395 (FF), -0.0112 (SS)
     - 0
     - 8
     - trunk rule at the layers' width with double spacing; register files' straps at 1.8 um; 2 hours 15 minutes; the 8 violations at the map macros' pin edges, 4 of them at abutting banks (runs/top-signoff.rst)
   * - top-m ECO
     - shr_top
     - ECO to its global route (trial of a slew round on global route parasitics, in a copy)
     - +0.0469
     - 0
     - -0.0456 (FF), -0.0654 (SS)
     -
     -
     - second round: 16 nets over the slew limit mended with 12 buffers and 1 resized cell, 38 pins over the limit before it and none after it by the global route estimate; two earlier forms stopped on RSZ-0074 (runs/top-eco.rst)
   * - top-m GRT repair
     - shr_top
     - route stage's repair after global route, in a copy of top-m's tree database, up to detailed routing
     - +0.0003
     - 0
     - -0.0014 (FF), +0.0012 (SS)
     - 0
     -
     - ran through with the trunk at the layers' width (top-l crashed with it at double width); 140 slew buffers, 2,265 hold buffers, 1 hour 10 minutes at the lowest priority (runs/top-signoff.rst)
   * - top-n
     - shr_top
     - route stage (without repair at global route), extracted
     - -0.1379
     - -11.28
     - -0.0173 (FF), -0.0244 (SS)
     - 0
     - 0
     - flow of commit ``fc92dbd``: map macro banks one row apart, register files' straps at 1.8 um, trunk at the layers' width; floorplan check 12 of 12 at placement; 0 router violations after round 17, 0 antenna violations; 2 hours 38 minutes (runs/top-signoff.rst)
   * - top-n tree trial
     - shr_top
     - tree stage on top-n's placed database, with gate copies split to 40 um
     - -0.0211
     - -0.099
     - -0.0039 (FF), +0.0041 (SS)
     -
     -
     - 81 gate copies (top-n 41); spread 240.9 ps before padding and 95.1 ps after (289.7 and 132.8); latest sink 672.7 ps (719.5); tile clk pins 420.1 to 420.9 ps (481.4 to 482.1) (runs/top-signoff.rst)
   * - top-n ECO
     - shr_top
     - ECO to its global route; detailed route stopped in round 0 (DRT-1231)
     - -0.1237
     - -0.236
     - -0.0441 (FF), -0.0687 (SS)
     -
     -
     - clock trim read the top registers 507.8 to 635.9 ps and the tiles' 585.9 to 625.6 ps at SS after taking out 8 delay buffers; 1,288 hold buffers; 46 pins over the slew limit after the second round (108 before it); a pin without access point on a broadcast lane register's scan enable (runs/top-signoff.rst)
   * - top-n
     - shr_top
     - final stage, GDS and sign-off of the route stage database, without ECO (``signoff run``, 59 minutes)
     - -0.1379
     - -11.34
     - -0.0134 (FF), -0.0140 (SS)
     - 0
     - 0
     - SIGNOFF FAIL, 21 checks pass; routing, DRC, LVS and parasitics clean; IR VSS 1.057% (VDD 0.666%); 7 clock pins over 60 ps of slew at TT; 333 slew misses at SS; flat clock at SS 507.8 to 684.2 ps, skew 176.4 ps, untrimmed (runs/top-signoff.rst)
   * - top-o
     - shr_top
     - tree stage and route stage's repair after global route, saved before detailed routing (``5_1_grt.odb``); its detailed route was ended by the session's stop
     - +0.0005
     - 0
     - -0.0035 (FF), +0.0028 (SS)
     - 0
     -
     - committed flow of commit ``031de96`` from the tree stage, on top-n's placement: tree as the trial (81 gate copies, tile clk pins 420.1 to 420.9 ps, setup -21.1 ps after the tree); global route 8 minutes, no overflow; repair 55 minutes with 878 hold buffers; 39 pins over the slew limit, 0 antenna violations, by the global route estimate
   * - tile-j
     - shr_tile
     - ``make signoff`` from an empty build folder: GDS, views, sign-off (``signoff run``, 803 s) and ``--release`` (20 minutes)
     - +0.0285
     - 0
     - +0.0075
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, in both runs; every figure equal to tile-i's; route stage 30 minutes on 6 threads (runs/release.rst)
   * - top-p route stage
     - shr_top
     - ``make signoff``: tree stage, repair after global route, detailed route (20 rounds)
     - -0.0806
     - -4.30
     - -0.0058 (FF), +0.0003 (SS)
     - 0
     - 10
     - flow of commit ``28d9a74``, same as top-o up to global route; 10 violations left at the west edge's sample registers and two map macros; 2 hours 32 minutes (runs/release.rst)
   * - top-p ECO
     - shr_top
     - ECO: clock trim, repair, incremental global and detailed route (6 rounds)
     - -0.0794
     - -0.53
     - +0.0037 (FF), +0.0126 (SS)
     -
     - 65
     - clock trim read every register 497.7 to 573.9 ps at SS (10 delay buffers out); 471 hold buffers; 33 slew misses; 54 minutes (runs/release.rst)
   * - top-p
     - shr_top
     - final stage, GDS, sign-off (``signoff run``, 37 minutes), floorplan check, scan shift, flat timing, hand-off
     - -0.0795
     - -0.53
     - +0.0037 (FF), +0.0121 (SS)
     -
     - 65
     - SIGNOFF FAIL, 22 checks pass; routing, DRC (23), LVS (8 shorts), slack, clocks, electrical, record fail; IR VDD 0.67%, VSS 0.61%; flat clock 497.1 to 580.7 ps at SS, skew 83.6 ps, passes; flat setup -91.5 ps; scan shift 176 of 176; hand-off 22 of 22 read-backs; 137,183 um2, 66,634 cells (runs/release.rst)
   * - top-p route trial
     - shr_top
     - 20 further rounds of detailed route on a copy of top-p's ECO database, outside the flow (14 threads, 54 minutes)
     -
     -
     -
     -
     - 7
     - 65 violations to 7: five at the west-edge strap pair over the sample registers, two at buffer 1's map macros; no extraction or sign-off (runs/release.rst)
   * - top-q route stage
     - shr_top
     - ``make signoff`` from the top's floorplan: sample band keep-outs and register gaps, M2 strips at the map macros' pin edges, tree stage, repair after global route, detailed route (20 rounds)
     - -0.0946
     - -5.49
     - -0.0189 (FF), -0.0166 (SS)
     - 1
     - 2
     - flow of commit ``c407314``; placement setup -50.4 ps; no violation at the west edge; detailed route 57 minutes; route stage 1 hour 26 minutes (runs/top-band.rst)
   * - top-q ECO
     - shr_top
     - ECO: clock trim, repair, incremental global and detailed route (21 rounds)
     - -0.0168
     - -0.13
     - -0.0070 (FF), -0.0019 (SS)
     -
     - 2
     - 34 delay buffers trimmed, every register 529.2 to 596.9 ps at SS by the estimate; 956 hold buffers; three stops on pins without access point, each rerouted by the stage; 36 slews; 1 hour 42 minutes (runs/top-band.rst)
   * - top-q
     - shr_top
     - final stage, GDS, sign-off (``signoff run``, 39 minutes), floorplan check, scan shift, flat timing
     - -0.0168
     - -0.17
     - -0.0070 (FF), -0.0019 (SS)
     -
     - 2
     - SIGNOFF FAIL, 23 checks pass; DRC, LVS (clean) and clocks fail only on their stale pending rows; routing (2), slack, electrical, record open; flat clock 462.4 to 599.3 ps at SS (over 595 ps by 4.3 ps), skew 68.4 ps; flat setup -52.5 ps (broadcast into tile 1), hold -7.0 ps at FF; scan shift 176 of 176; 4 hours 9 minutes from the floorplan (runs/top-band.rst)
   * - top-q re-check
     - shr_top
     - ``signoff run --only lvs,clocks,drc`` on top-q's build with the pending rows of ``eba0191``
     -
     -
     -
     -
     -
     - lvs, clocks and drc PASS once their stale pending rows are gone (26 minutes); no full sign-off with these rows (runs/top-band.rst)
   * - tile-k
     - shr_tile
     - ``make signoff`` from an empty build folder on a new machine, commit ``53f20c5``: synthesis to sign-off
     - +0.0285
     - 0
     - +0.0075
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, 8 minutes; 20,541 cells synthesized, 22,603 after routing, the figures of tile-j (runs/top-feeder.rst)
   * - top-r route stage
     - shr_top
     - same run: the feeder of ``dda5303``, synthesis, floorplan, placement, tree stage, repair after global route, detailed route (20 rounds)
     - -0.0684
     - -3.40
     - -0.0125 (FF), -0.0168 (SS)
     - 0
     - 0
     - 49,236 cells synthesized; placement setup +2.2 ps; tile clk pins at 465.8 to 466.5 ps by the tree's estimate; route stage 1 hour 47 minutes (runs/top-feeder.rst)
   * - top-r ECO
     - shr_top
     - ECO: clock trim with the tile trunk step, repair, incremental global and detailed route (21 rounds)
     - -0.0740
     - -1.16
     - +0.0047 (FF), +0.0064 (SS)
     -
     - 0
     - 3 delay buffers trimmed, none on the tile trunk; 398 hold buffers; two stops on pins without access point, each rerouted by the stage; 5 slews; setup miss from 105 ps of clock skew between the collector and the ray link's output register; 1 hour 7 minutes (runs/top-feeder.rst)
   * - top-r
     - shr_top
     - final stage, GDS, sign-off (``signoff run``, 30 minutes), floorplan check, scan shift, flat timing
     - -0.0740
     - -1.16
     - -0.0001 (FF), -0.0085 (SS)
     -
     - 0
     - SIGNOFF FAIL, 26 checks pass; routing clean (fails only on its stale pending row); slack, electrical (5 slews), record open; flat clock 483.5 to 634.0 ps at SS (over 595 ps by 39.0 ps), skew 83.6 ps; flat setup -74.0 ps (ray request path), broadcast +21.9 ps, hold -1.8 ps at FF; scan shift 176 of 176; ``make signoff`` 4 hours 20 minutes from an empty build folder (runs/top-feeder.rst)
   * - top-s tree builds
     - shr_top
     - tree stage only, on top-r's placement in scratch folders: gates on taps of their own, gates lifted, SLVT gates, the padding's new count (runs/top-clock-mend.rst)
     -
     -
     -
     -
     -
     - latest sink before padding 641.8 ps (top-r) to 619.4 ps; padding's end 672.9 to 623.3 ps by the placement estimate
   * - top-s route stage
     - shr_top
     - tree stage of ``9fb002a`` on top-r's placement, repair after global route, detailed route (20 rounds)
     - -0.0639
     - -2.91
     - -0.0225 (FF), -0.0174 (SS)
     - 1
     - 5
     - tree: top registers 595.6 to 635.2 ps, tiles 555.5 to 587.8 ps at SS by the placement estimate, 852 delay buffers, no skew pad; global route setup 0.0 ps, hold +0.5 ps at FF; route stage 1 hour 45 minutes (runs/top-clock-mend.rst)
   * - top-s ECO
     - shr_top
     - ECO of ``b2f30a6``: clock trim keeping delay buffers above early captures, repair timed by the incremental global route, incremental global and detailed route (21 rounds)
     - -0.0286
     - -0.39
     - -0.0040 (FF), +0.0148 (SS)
     -
     - 2
     - 144 delay buffers trimmed, 58 kept; top registers 513.3 to 586.7 ps, tiles 506.1 to 548.1 ps by the routed estimate; 288 hold buffers; two stops on pins without access point, each rerouted by the stage; 6 slews; 1 hour 27 minutes (runs/top-clock-mend.rst)
   * - top-s
     - shr_top
     - final stage, GDS, sign-off (``signoff run``, 32 minutes), floorplan check, scan shift, flat timing
     - -0.0286
     - -0.25
     - -0.0040 (FF), +0.0148 (SS)
     -
     - 2
     - SIGNOFF FAIL, 26 checks pass; routing (2 violations) failed, slack, electrical (6 slews), record open; flat clock 447.9 to 586.2 ps at SS (passes), skew 74.1 ps; flat setup -28.6 ps (ray request paths), broadcast +17.5 ps, hold -15.8 ps at FF (``scan_in[0]``); scan shift 176 of 176 (runs/top-clock-mend.rst)
   * - top-t route stage
     - shr_top
     - ``make`` of ``6e5858f`` from an empty build folder on a new machine: tile as tile-k (SIGNOFF PASS, 28 checks), top placement and tree stage equal to top-s's, route stage
     - -0.0688
     - -3.01
     - -0.0215 (FF), -0.0163 (SS)
     - 1
     - 7
     - global route and repair equal to top-s's; detailed route 37,688 after the first round (top-s 30,511), 2 hours; route stage 2 hours 46 minutes (runs/top-clock-mend.rst)
   * - top-t ECO
     - shr_top
     - ECO of ``077c271`` (top-s's two access pins listed): trim, repair, incremental global and detailed route (21 rounds), extraction
     - -0.0387
     - -0.62
     - -0.0040 (FF), +0.0147 (SS)
     -
     - 3
     - 144 delay buffers trimmed; repair read setup +0.1 ps and the ECO's global route -28.0 ps (sample inputs); 290 hold buffers; no stop on a pin without access point; 1 hour 33 minutes (runs/top-clock-mend.rst)
   * - top-t timing ECO
     - shr_top
     - timing ECO on top-t's ECO database, twice: changed nets by their global route, then by their placement estimate
     - -0.0387
     - -0.60
     - -0.0040 (FF), +0.0147 (SS)
     -
     -
     - figures read before its repair; stopped in the slew repair with RSZ-0074, then in the setup repair with GRT-0703; not in the final stage's path (runs/top-clock-mend.rst)
   * - top-u timing ECO
     - shr_top
     - timing ECO of ``1f1ef9b`` on top-t's ECO database: repair with placement estimates, changed nets made again for the incremental global route, detailed route (18 rounds), extraction
     - -0.0656
     - -0.62
     - -0.0036 (FF), +0.0133 (SS)
     -
     - 3
     - repair read setup +15.0 ps; 45 of the ECO's hold buffers removed, 259 hold buffers inserted, sample inputs -65.6 ps; 16 slews; two earlier tries stopped in the detailed route (DRT-1231 on ``231de63``, DRT-0206 in its route again); not signed off (runs/top-clock-mend.rst)
   * - top-v timing ECO
     - shr_top
     - timing ECO of ``e8193b2`` on top-t's ECO database: setup without buffer removal, hold without margin, detailed route (18 rounds), extraction
     - -0.0386
     - -0.40
     - -0.0037 (FF), +0.0133 (SS)
     -
     - 3
     - repair read setup +15.0 ps (154 resized, 7 buffers), 8 hold buffers; ray request data within -2.2 ps; worst now the sample input buffer's field pointers; 2 slews; detailed route 50 minutes; final stage and GDS after it (runs/top-clock-mend.rst)
   * - top-v
     - shr_top
     - ``signoff run`` of top-v from the project's checkout, floorplan check, scan shift, ``make flat-timing``
     - -0.0386
     - -0.40
     - -0.0035 (FF), +0.0144 (SS)
     -
     - 3
     - SIGNOFF OPEN, 26 checks pass (44 minutes); slews 2 pins; flat setup -38.6 ps, flat hold -17.6 ps on ``smp_data[378]``, flat insertion 587.1 ps (passes); floorplan 12 of 12, scan shift 176 of 176 (runs/top-clock-mend.rst)

The records below give the cause and the fix of each.

.. toctree::

   tile-placement
   tile-route
   signoff
   top-placement
   top-size
   top-spine
   top-clock
   top-route
   top-floorplan
   tile-clock
   top-eco
   top-signoff
   release
   top-band
   top-feeder
   top-clock-mend
   bench
