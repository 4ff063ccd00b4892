Sample band and broadcast slews (top-q)
=======================================

Top-q is one ``make signoff`` on the checkout of commit ``c407314``, in the build folder of the release run (runs/release.rst). The tile's stages were up to date, so make rebuilt only the top from its floorplan, and ran the tile's ``signoff run`` again beside the top's placement. It started at 22:03:13.

Cause
-----

Top-p left its router violations, and with them its DRC markers, LVS shorts, setup, slew and clock slew misses, at the west edge (x = 6.5 to 7.8 um, y = 100 to 107 um), where the sample input registers stood under the second VDD and VSS strap pair on M5 (runs/release.rst). A query of top-p's placed database (``3_place.odb``) gives the cause in more detail:

* Placement moves each sample input register whose D comes straight from a port to a column 2.7 um inside the core's west edge, and legalization finds it a site there. These are 664 registers of 276 pins, two or three a pin (both entries and a landed field register); the other sample registers have a buffer or an inverter in front of D and stay where global placement puts them, most of them 190 to 310 um from the west edge. The 276 pins lie mostly at the band's south end, so 364 of the 664 registers stood within y = 95 to 110 um, in x = 2 to 10 um, in three to four columns, one of them (x = 6.48 to 7.83 um) under that strap pair, whose via stacks land on M2, M3 and M4 in every row.
* In top-p's final database, 8 um of that height (y = 100 to 108 um, x < 14 um) held 177 SDFHx1 registers, 172 hold buffers (HB4xp67) and 58 port buffers, in front of 87 sample pins.
* Seven of the route stage's ten violations lay on the M3 and M4 landings of that strap pair (VSS at x = 6.728 to 6.832 um, VDD at 6.920 to 7.024 um); the other two were M2 spacings at buffer 1's macros, 13 nm from the macro's pin edge.

Changes
-------

* ``top_place.tcl``: the band of the sample pins, 2.7 um beyond the first and last pin (93.2 to 167.8 um), gets a hard placement keep-out from one site west to one site east of each of the first five M5 strap pairs, before global placement. The moved registers are dealt pin by pin, in the order of their pins, to the four gaps between those pairs, with a pin's registers side by side, so that each gap takes one pin's registers in a row (``SAMPLE_GAPS = 4`` in ``layout.mk``). The ECO takes the keep-outs out before it writes its database, so that the final stage's fill closes the rows under the straps.
* ``top_floorplan.tcl``: an M2 obstruction 0.108 um wide along each map macro's pin edge (``MEMORY_PIN_EDGE_M2``).
* ``backend.mk``: the ECO's detailed route runs 21 rounds (``ECO_ROUTE_ROUNDS = 20``), where top-p's ran 7 and a trial with 20 more took its 65 violations to 7.

Broadcast paths into the tiles
------------------------------

Flat timing of top-p missed setup at SS by 45.0 ps from the shadow threshold copy (``u_broadcast.g_copy[0].copy_shadow_threshold[2]``) to tile 3, while the top's own sign-off read +29.0 ps on the same path through the tile's timing view: the view is 74 ps optimistic there. Probes of the tile's routed database and of top-p's final database (outside the flow, OpenROAD sessions at SS with the sign-off parasitics) give the cause:

* The tile's input ``bc_shadow_threshold[2]`` enters a delay cell (``input2971``, HB4xp67) that the tile's hold repair made of its port buffer. With the tile SDC's driving cell (BUFx4) the pin's slew is 31.5 ps and the cell takes 139.2 ps; in flat timing it takes 252.0 ps.
* At the top, the 8,656 tile inputs of the broadcast (``bc_*``) see 50 to 223 ps of slew at SS, with the middle at about 105 ps; the worst of them, 223.0 ps, is that same pin of tile 3, at the end of a column buffer's drop.
* ``write_timing_model`` writes each input's setup and hold as one scalar value, at the slew that the SDC's driving cell gives. A ``set_input_transition`` of 0, 100, 150 or 220 ps on the broadcast inputs, in the view session, gave the same values to the last digit, since the driving cell takes precedence.

The view therefore holds only for input slews near 31.5 ps, and the top's timing cannot see what a slower edge costs the tile's input delay cells. That is a weakness of the top's timing against the tile's views, not only of this path. The fix that follows (not run): the top keeps the slew at the tile inputs within a limit that the tile's views are written for, with the views' driving cell chosen to give that slew, so that both levels time the same edge; or the tile's input delay cells stand behind a buffer, whose delay depends little on the edge. Both rebuild the tile's views and the top from its tree stage.

Stage times
-----------

Times are those of the stage logs and the make log. The tile's ``signoff run`` (SIGNOFF PASS, 28 checks, 514 seconds) ran beside the top's floorplan and placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Start
     - End
     - Time (min)
   * - top floorplan
     - 4
     - 22:03
     - 22:04
     - 1
   * - top placement
     - 4
     - 22:04
     - 22:12
     - 8
   * - top tree stage
     - 8
     - 22:12
     - 22:18
     - 6
   * - top route stage: global route and repair
     - 14
     - 22:18
     - 22:45
     - 27
   * - top route stage: detailed route (20 rounds), extraction
     - 14
     - 22:45
     - 23:44
     - 59
   * - top ECO, with three stops on pins without access point
     - 4 and 14
     - 23:44
     - 01:26
     - 102
   * - top final stage and GDS
     - 4
     - 01:26
     - 01:30
     - 4
   * - top ``signoff run`` beside the floorplan check and scan shift
     - 12
     - 01:30
     - 02:09
     - 39
   * - flat timing
     - 2 each
     - 02:09
     - 02:12
     - 3

``make signoff`` took 4 hours 9 minutes (249 minutes by the shell's clock) from the top's floorplan, with the tile's stages up to date. Top-p's route stage took 2 hours 32 minutes and its ECO 54 minutes; top-q's route stage took 1 hour 26 minutes, and its ECO would have taken about 55 minutes without the three stops.

Results, stage by stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-p (runs/release.rst)
     - Top-q
   * - placement
     - setup +3.5 ps at SS, ideal clocks
     - setup -50.4 ps at SS, ideal clocks, the buffer select register through its fan-out tree into the broadcast window copy; 5 keep-outs from 93.2 to 167.8 um; 664 registers of 276 pins moved into 4 strap gaps
   * - tree stage
     - tile clk pins 418.0 to 419.9 ps at SS; setup -21.1 ps at SS, hold -3.9 ps at FF
     - top registers at 617.9 ps median, so tile clk pins aimed at 449.6 ps and placed at 440.4 to 442.1 ps; every register 592.5 to 667.2 ps by the estimate (446 delay buffers); setup -7.9 ps at SS, hold +2.6 ps at FF
   * - global route and repair
     - overflow 0; 1,050 buffers (878 for hold); setup +0.5 ps, hold -3.5 ps at FF
     - overflow 1 on M6 over buffer 1 bank 3, 1.7 um inside its pin edge (48.45 to 49.02, 53.01 um); 12 buffers and 91 cells resized for setup, 206 hold buffers (925 endpoints); setup 0.0 ps at SS, hold +11.3 ps at SS and +2.4 ps at FF
   * - detailed route
     - 10 violations after 20 rounds, 7 of them at the west-edge strap pair
     - 32,214 after the first round, 2 after 20 (57 minutes): an M4 spacing at buffer 0 bank 3's pin edge and an M2 spacing of ``u_fill.write_data[81]`` to the new M2 strip beside buffer 1 bank 1
   * - extracted after the route stage
     - setup -80.6 ps at SS, hold -5.8 ps at FF
     - setup -94.6 ps at SS (TNS -5.49 ns), hold -16.6 ps at SS and -18.9 ps at FF
   * - ECO
     - 10 delay buffers trimmed; 471 hold buffers; 65 violations after 7 rounds; setup -79.4 ps, hold +3.7 ps at FF; 33 slews
     - 34 delay buffers trimmed, every register 529.2 to 596.9 ps by the trim's estimate (tile registers 542.3 to 575.9 ps); 42 clock cells onto straps; 118 cells resized for setup, 956 hold buffers (1,351 endpoints), wires of 1,665 nets taken up; three stops on pins without access point (``u_sample_in.g_entry[0].value[629]/D``, ``u_ray_queue.g_lane[4].head_value[18]/SI``, ``u_sample_in.g_entry[0].value[710]/SI``, all in the spine at x = 195 to 337 um), each rerouted from the ECO's global route by the stage; 2 violations, the same two as after the route stage; setup -16.8 ps at SS, hold -1.9 ps at SS and -7.0 ps at FF; 36 slews

Sign-off
--------

``signoff run -j 12 signoff/shr_top.toml``: SIGNOFF FAIL, 23 checks pass (top-p: 22). Against top-p:

.. list-table::
   :header-rows: 1

   * - Check
     - Top-p
     - Top-q
   * - routing
     - 65 router violations
     - 2: the M4 and M2 spacings at the map macros' pin edges above
   * - drc
     - 23 markers in 6 rules beyond a stock block's
     - none beyond a stock block's (287 of 1,431 windows); the check failed only because its pending row had nothing left to hold
   * - lvs
     - 8 shorts
     - clean: 0 shorts, 0 of 70,708 nets open; failed only on its pending row
   * - clocks
     - 12 clock pins over 60 ps at TT (65.7 ps); port register skew 46.4 ps (limit 47.2 ps)
     - every clock pin within 60 ps at TT (51.0 ps worst); port register skew 24.6 ps at SS; failed only on its pending row
   * - slack
     - setup -79.5 ps at SS (41 endpoints), the sample inputs; hold +3.7 ps at FF
     - setup -16.8 ps at SS (30 endpoints, TNS -0.17 ns), the buffer select's fan-out into the broadcast window copy; hold -1.9 ps (SS), -5.4 ps (TT), -7.0 ps (FF) on 1 to 7 scan input paths between sample registers whose clocks differ by up to 70 ps; the sample inputs meet setup
   * - electrical
     - 33 slews over 320 ps at SS (372.1 ps), at the west edge
     - 36 slews (362.2 ps), in the spine and the feeder, none at the west edge
   * - ir
     - VDD 0.67%, VSS 0.61%
     - VDD 0.666%, VSS 0.615%
   * - power
     - 235.15 mW
     - 234.9 mW at TT on the workload

The floorplan check passed 12 of 12 on the final database (67,521 cells, SLVT 9.7%), and the scan shift 176 of 176 chains. ``signoff run -j 12 signoff/shr_top.toml --only lvs,clocks,drc`` on the same build, with the pending rows of commit ``eba0191`` (without those three rows), gave PASS for all three: lvs 7 of 7, clocks 16 of 16, drc 3 of 3 (02:16 to 02:42, 26 minutes, beside the CI run below). A full ``signoff run`` with these rows was not run.

CI: ``.ci/run`` (``make test``) in a clean clone of ``eba0191`` with an empty HOME passed (rc 0, 12 minutes 49 seconds, at nice 10 beside that re-check).

Flat timing (``make flat-timing`` on this run's sign-off folders):

.. list-table::
   :header-rows: 1

   * - Group
     - Top-p
     - Top-q
   * - clock tree at SS
     - 497.1 to 580.7 ps, skew 83.6 ps: passes
     - 462.4 to 599.3 ps, skew 68.4 ps: insertion over 595 ps by 4.3 ps, FAILS
   * - clock tree at FF
     - 347.7 to 407.1 ps, skew 59.4 ps
     - 318.6 to 421.9 ps, skew 56.7 ps: passes
   * - setup at SS, all
     - -91.5 ps (58 endpoints), the sample inputs
     - -52.5 ps (52 endpoints); no sample input among the worst
   * - setup at SS, broadcast into the tiles
     - -45.0 ps (4), shadow threshold copies into tile 3
     - -52.5 ps (4), the bias and shadow threshold copies into tile 1
   * - setup at SS, stall, tile reset, from the tiles
     - +463.9, +430.4, +22.2 ps
     - +438.8, +473.6, +70.7 ps
   * - hold at FF
     - +3.0 ps, every group positive
     - -7.0 ps (8 endpoints), the sample registers' scan inputs; from the tiles -2.0 ps (tile 3's result visibility into the collector)

What it shows
-------------

* The sample band's change removed its cause: no router violation, DRC marker, LVS short, slew or clock slew remains at the west edge, the sample inputs meet setup, and the port register skew halved. The route stage's detailed route took 57 minutes, against about 1 hour 45 minutes on top-p.
* The M2 strip moved the M2 spacing at the map macros from the macro's own obstruction to the strip's edge, at the same 13 nm; it did not help, and the M4 spacing at buffer 0 bank 3 is new. Both are at the pin edges, where the router turns the read data wires out.
* The clock insertion now misses by 4.3 ps on 84 registers, all of them in the ray queue's lane 1 (``u_ray_queue.g_lane[1].g_slot[*].value``), each still behind one delay buffer (``clock_delay_417``, ``419``, ``420``, ``443``) that the ECO's trim kept, since taking it out would put another sink of the branch under the trim's floor of 506.8 ps. The tiles' registers reach 592.4 ps, 2.6 ps under the limit, because the tree stage aims the tile clk pins at the top registers' median, which came 22 ps later than on top-p. The trim's estimate (596.9 ps on the same registers) already read the miss.
* Setup at placement (-50.4 ps) and after the route stage (-94.6 ps) was worse than on top-p on the buffer select's fan-out tree, which the ECO brought to -16.8 ps.
* The hold misses are scan input paths between neighbouring sample registers whose clocks, after the ECO's trim, differ by up to 70 ps at FF. The ECO's hold repair found 1,351 endpoints and added 956 buffers, and read hold -67.0 ps at SS after its global route (``reports/5_eco_grt.txt``); why these 8 endpoints stayed was not traced.
* The flat broadcast miss has the same make-up as top-p's: on the worst path, tile 1's input delay cell (``hold4979``, HB4xp67) takes 214.7 ps behind a column buffer whose output takes 129.2 ps, where the tile's view counts the edge of a BUFx4 driver. The slews at the tile pins were not probed on top-q.
* The commit message of ``c407314`` says 1,536 registers; the stage moved 664 (``FLW-0224`` in the placement log).
