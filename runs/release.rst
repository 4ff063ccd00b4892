Release run (tile-j, top-p)
===========================

Runs tile-j and top-p are one ``make signoff`` from an empty build folder, on a clean checkout of commit ``2678cdc`` (the flow of ``28d9a74``), on the 15-core machine. It started at 15:04:23 and stopped at 20:02:50 (4 hours 58 minutes), when the top's ``signoff run`` failed and make, as then written, ended before the flat timing. The flat timing (``make -j 4 -O flat-timing``, 2 minutes 50 seconds) and ``make handoff`` (2 minutes 41 seconds) were then started by hand on the same build folder, so the whole run comes to about 5 hours 1 minute. ``make signoff`` now runs the flat timing after a failed sign-off too and fails at the end. Two other jobs shared the machine for part of the run: a CI run of ``make test`` in a clone of its own (nice 10, the first 11 minutes) and the first detailed route trial below, on three threads from 19:24 to 20:05. The make log, the stage logs and the sign-off folders named below are from this run. A first start of the same run on the same flow was ended by a machine stop during the top's detailed route; up to that point its stage reports were identical to this run's.

Stage times
-----------

Times are those of the stage logs. The tile and the top run side by side up to the top's tree stage, which waits for the tile's views.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Start
     - End
     - Time (min)
   * - tile synthesis, floorplan, placement
     - 1 to 4
     - 15:04
     - 15:09
     - 5
   * - tile tree stage
     - 4
     - 15:09
     - 15:17
     - 8
   * - tile route stage
     - 6
     - 15:17
     - 15:47
     - 30
   * - tile final stage, GDS, views at three corners
     - 4
     - 15:47
     - 15:50
     - 3
   * - tile sign-off (``signoff run -j 6``), beside the top's tree and route stages
     - 6
     - 15:50
     - 16:03
     - 13
   * - top abstract of the placed tile, synthesis, floorplan
     - 4
     - 15:09
     - 15:12
     - 3
   * - top placement
     - 4
     - 15:12
     - 15:21
     - 9
   * - top tree stage (waits for the tile's views)
     - 8
     - 15:50
     - 15:57
     - 7
   * - top global route and repair
     - 14 (mostly one)
     - 15:57
     - 16:40
     - 43
   * - top detailed route, extraction and report
     - 14
     - 16:40
     - 18:29
     - 109
   * - top ECO (clock trim, repair, incremental global and detailed route, extraction)
     - 14 (repair on one)
     - 18:29
     - 19:23
     - 54
   * - top final stage and GDS
     - 4
     - 19:23
     - 19:26
     - 3
   * - top sign-off (``signoff run -j 12``), beside the floorplan check and scan shift
     - 12
     - 19:26
     - 20:03
     - 37
   * - flat timing, four runs, by hand
     - 2 each
     - 20:03
     - 20:06
     - 3
   * - hand-off views and read-backs (``make handoff``), by hand
     - 1 each, three at a time
     - 20:03
     - 20:06
     - 3

The tile
--------

Tile-j reproduced tile-i in every figure of its stage reports: setup +28.5 ps at SS and hold +7.5 ps at FF after the route stage, 0 global route overflow, 0 router and antenna violations, 21,521 cells placed at 54.9% of the core. ``signoff run -j 6 signoff/shr_tile.toml`` gave SIGNOFF PASS with 28 checks in 803 seconds (tile-i: 18 minutes, on a slower machine), and its figures equal the tile's rows of ``runs/signoff.csv``, so the record check passed. The floorplan check passed on the final database.

The top up to detailed routing
------------------------------

Top-p's reports up to the route stage's global route equal those of top-o (runs/runs.rst), since the flow from the tree stage is the same and top-p's placement equals top-n's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-p
   * - placement
     - setup +3.5 ps at SS, ideal clocks
   * - tree stage
     - 81 gate copies; tile clk pins 418.0 to 419.9 ps at SS; top registers 579.7 to 679.3 ps and tile registers 571.1 to 603.4 ps by the stage's two-corner estimate; setup -21.1 ps at SS, hold -3.9 ps at FF
   * - global route
     - no overflow
   * - repair after global route
     - 105 slew misses, 156 buffers; 16 buffers for setup; 1,619 hold endpoints; setup +0.5 ps at SS and hold -3.5 ps at FF by the global route estimate
   * - detailed route, 20 rounds
     - 33,704, 7,904, 6,489, 1,485, 888, 694, 515, 360, 350, 331, 141, 70, 56, 49 (three rounds), 17 (three rounds), 10 (two rounds) violations; 0 antenna violations
   * - extracted, flow's report
     - setup -80.6 ps at SS (TNS -4.30 ns), hold +0.3 ps at SS and -5.8 ps at FF

Top-n, the same flow without repair after global route, had reached 0 violations in round 17. With the 1,050 buffers of the repair the router left 10: seven spacings and three shorts, eight of them 5.4 to 6.7 um inside the core's west edge at y = 100 to 107 um, and two M2 spacings at the west pin edges of two map macros of buffer 1 (``g_bank[2]`` and ``g_bank[3]``), the place that top-m had shown before the banks were set apart.

The ECO
-------

The clock trim read the route stage's parasitics with the slow corner alone (``reports/5_clock_trim.txt``)::

    tile clk pins + view insertion 153.1 to 183.5 ps: tile registers 522.9 to 560.7 ps at SS
    before   register   12884 pins    497.7 to   627.8 ps, median   551.2
    after    register   12884 pins    497.7 to   573.9 ps, median   549.4
    10 delay buffers out, their loads on 9 nets

By this estimate every register of both levels lies between 497.7 and 573.9 ps after the clk port, within the insertion limit of 595 ps and with 76.2 ps of skew against 100 ps; top-n's trim had read 507.8 to 635.9 ps. The latest sinks are the stall and tile reset copies, still behind eight to ten delay buffers.

The ECO then moved 44 clock cells beside the macros onto the core straps, repaired 154 slew misses (238 buffers), took setup from -72.7 ps to +0.5 ps at SS by resizing 142 cells, and added 471 hold buffers. After its global route the estimate read setup +29.8 ps at SS and hold -87.8 ps at SS and -56.3 ps at FF (``reports/5_eco_grt.txt``); the second slew round added 8 buffers. Its detailed route (6 rounds) went 9,258, 725, 568, 98, 66, 65, 65 and left 65 violations: 17 shorts, 16 metal spacings, 6 end-of-line and 2 cut spacings by the router's table, about two thirds of them in the same place at the west edge (x = 6.5 to 7.8 um, y = 100 to 107 um), the rest at a few places in the north tile row's spine side (x = 120 to 137 um, y = 134 to 147 um), one at 287.6, 159.4 um, and again the two at buffer 1's macros. No stop on a pin without access point occurred.

A query of the ECO's database over the west cluster (x = 5.5 to 8.5 um, y = 99 to 108 um) finds 105 cells, nearly all of them sample input registers (SDFHx1) in three columns at x = 5.13, 6.48 and 7.83 um, under the first VDD and VSS strap pair on M5 (x = 6.72 to 7.03 um), whose vias reach M1 in every row through M3 landings, and 103 sample pins on those 9 um of the west edge. Every register there must reach its pin on M2 to M4 between the via stacks, with the pins' own wires and the hold buffers' wires in the same tracks. The cause is therefore the strap's place over the densest register columns, not the router's rounds; a fix keeps the register columns clear of the strap's via stacks (a placement blockage under the strap pair in the sample band, or the strap moved to the band's east side) and has not been run.

.. list-table::
   :header-rows: 1

   * - After the ECO, extracted (flow's report)
     - Top-p
   * - setup at SS
     - -79.4 ps, TNS -0.53 ns: ``smp_data[78]`` into two sample registers and a landed field register through a hold buffer whose routed output has 364.2 ps of slew, then the stall collector to the ray request register (-24.1 ps)
   * - hold
     - +12.6 ps at SS, +3.7 ps at FF
   * - slew
     - 33 pins over 320 ps at SS, the worst 372.1 ps
   * - router violations
     - 65

Top-p's sign-off
----------------

``signoff run -j 12 signoff/shr_top.toml`` on the final stage of the ECO's database took 37 minutes: SIGNOFF FAIL, 22 checks pass, and routing, IR, DRC and LVS fail, with slack, clocks, electrical and record open on their pending rows. The IR check failed only because its pending row, written for top-n, no longer matched a miss; the row is removed. Top-n's figures are from its route stage database without the ECO (runs/top-signoff.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Top-n
     - Top-p
   * - slack
     - setup -137.9 ps at SS; hold -14.0 ps (SS), -13.4 ps (FF)
     - setup -79.5 ps at SS on 41 of 38,116 endpoints (TNS -0.53 ns), ``smp_data[78]`` into the sample registers; hold +12.1 ps (SS), +7.5 ps (TT), +3.7 ps (FF); shift mode passes
   * - electrical
     - 333 slew misses at SS
     - 33 at SS, worst ``_44991_/Y`` at 372.1 ps
   * - clocks
     - 7 pins over 60 ps of slew at TT (238.9 ps)
     - 12 pins over at TT (65.7 ps, ``u_sample_in.g_entry[0].value[117]``); port register skew 46.4 ps against 47.2 ps
   * - IR drop at TT on the workload (estimate)
     - VDD 0.666%, VSS 1.057%, 234.9 mW
     - VDD 0.67%, VSS 0.61%, 235.2 mW
   * - routing
     - clean
     - 65 violations in 20 rule items
   * - DRC (287 of 1,431 windows)
     - nothing beyond a stock block's
     - 23 markers in 6 rules (M4.AUX.3, M4.S.1, M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3)
   * - LVS
     - clean
     - 8 shorts
   * - parasitics, gatesim, power, macros, grid
     - pass
     - pass (gatesim 20 of 20)

The VSS drop fell from 1.057% to 0.61% once the ECO had centred 44 clock cells beside the macros on the core straps (``eco supply`` in ``reports/5_eco_summary.txt``). The routing, DRC and LVS misses come from the router's violations above. The DRC markers and the shorts that could be placed lie at the west-edge cluster (``M4.AUX.3`` at 6.92 and 7.02, 100.18 um, ``M5.S.2`` and ``V4.S.1-2-3`` at 6.54, 103.43 um) or at the spine's (120.37, 142.32 um); the short ``_09074_`` to ``smp_data[88]`` is a router short there. The setup misses, the clock slew misses and most slew misses lie in the same cluster: the worst setup path passes a hold buffer (``hold28622``) with 364 ps of routed slew, and the worst clock pin is a sample register there.

The floorplan check passed 12 of 12 on the final database (tile 7 of 7), and the scan shift passed 16 of 16 chains of the tile and 176 of 176 of the top, through the routed tiles.

Flat timing
-----------

``make flat-timing`` on the two sign-off runs' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps), top-n
     - Setup at SS (ps), top-p
     - Hold at FF (ps), top-n
     - Hold at FF (ps), top-p
   * - all
     - -137.9
     - -91.5 (58 endpoints)
     - -10.6
     - +3.0
   * - into the tiles, broadcast
     - -36.2
     - -45.0 (4 endpoints)
     - +16.0
     - +27.6, +28.0
   * - from the tiles
     - +15.3
     - +22.2
     - -10.6
     - +15.0
   * - stall
     - +435.2
     - +463.9
     - +89.6
     - +104.1
   * - tile reset
     - +375.0
     - +430.4
     - +11.4
     - +27.6

.. list-table:: Clock from the clk port to every register of both levels (34,172 registers)
   :header-rows: 1

   * - Corner
     - Top-n
     - Top-p
   * - SS
     - 507.8 to 684.2 ps, skew 176.4 ps
     - 497.1 to 580.7 ps, skew 83.6 ps, passes
   * - FF
     - 366.8 to 447.8 ps, skew 81.0 ps
     - 347.7 to 407.1 ps, skew 59.4 ps, passes

The clock now meets the insertion limit of 595 ps and the skew limit of 100 ps at both corners. The ECO's trim estimate (497.7 to 573.9 ps) was 6.8 ps early at the late end. The broadcast misses start at the broadcast register's shadow threshold copies (``u_broadcast.g_copy[0].copy_shadow_threshold[2]`` into tile 3's ``shadow_threshold_q[2]``); the top's sign-off, which times the tiles by their view, does not show them.

Hand-off
--------

``make handoff`` on these databases wrote the views of both levels and read each back with the tool that consumes it: 22 of 22 read-backs pass (``handoff: PASS`` in the log), where top-l's had failed three. The views are those of a top that is not signed off.

Detailed route again on the ECO's database
------------------------------------------

A first try of a further detailed route on the ECO's database, on three threads beside the sign-off, was stopped after 22 minutes at 40% of its first round to keep memory for the sign-off's DRC. After the sign-off the same script (``read_db``, ``set_routing_layers``, ``detailed_route -droute_end_iter 20``) ran on a copy of ``5_eco.odb`` with 14 threads in a folder of its own, outside the flow, in 54 minutes (the first round 12.6 minutes, 24 to 29 GB)::

    violations after each round: 65, 65, 65, 65, 17, 17, 15, 15, 13, 13, 13, 13, 12, 12, 12, 12, 10, 7
    left 7

Five of the seven lie at the west-edge strap pair (x = 6.73 to 6.93 um, y = 102.8 to 106.1 um, M3 and M4 against VDD and VSS), and two are the M2 spacings at buffer 1's map macros (46.75 um, 22.0 and 60.7 um). More rounds thus clear most of the violations that the ECO's reroute had added, and not those two places, which confirms their cause above. This database was not taken further: it has no extraction, final stage or sign-off, and the stage is not part of the flow.

Not run
-------

``signoff run --release`` of the top and the release record (``--record``) were not run, since the top's sign-off fails. ``signoff run --release`` of the tile passed (28 checks, 20 minutes, ``build/signoff/shr_tile_release``).
