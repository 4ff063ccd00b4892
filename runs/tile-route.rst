Tile clock tree, routing and GDS
================================

The tile of tile-f (map-order window, 21,339 placed cells) was taken through ``flow/scripts/cts.tcl``, ``route.tcl`` and ``final.tcl``, and streamed to GDS (run tile-g). The clock tree stage rebuilds the scan-enable tree by location and repairs setup and hold with a 10 ps hold margin::

    slow  setup WNS   0.0062 ns  TNS     0.0000 ns  hold WNS   0.0211 ns
    fast  setup WNS   0.1530 ns  TNS     0.0000 ns  hold WNS   0.0076 ns
    slow          2661    200.1    261.4      61.3     24.7      (registers, min, max, spread, slew in ps)

Global route had no overflow and no antenna violation, and setup stood at +0.1 ps at global route. The first detailed route was left to the router's own end and was stopped in its ninth round, with violations falling only from 982 to 903 in that round, about 80 a round after the third::

    Completing 100% with 10230 violations.     round 0
    Completing 100% with 3774 violations.      round 1
    Completing 100% with 1470 violations.      round 3
    Completing 100% with 982 violations.       round 7
    Completing 100% with 903 violations.       round 8

The route stage now stops after six rounds (``DETAILED_ROUTE_ROUNDS``) and counts what is left. That run gave::

    detailed route violations 1030
    antenna violations after detailed route  0
    slow  setup WNS  -0.0188 ns  TNS    -0.1153 ns  hold WNS   0.0255 ns
    fast  setup WNS   0.1409 ns  TNS     0.0000 ns  hold WNS   0.0035 ns
    slow          2661    193.6    261.6      68.0     29.7

Of the 1,030 violations, 1,017 lie within 10 um of the south edge, where the 1,232 signal pins enter on M3 and M5 (end-of-line keep-out 448, shorts 273, end-of-line spacing 98, cut spacing 95, metal spacing 89). The rows behind the pin edge hold the input registers and the port buffers, and the router cannot reach every pin through them. The layout picture (``runs/tile_route.png``) shows the lower third of the tile the densest. Spreading the port buffers and keeping a strip behind the pins free of cells are the first fixes to try.

The GDS holds every signal via of the DEF (``reports/6_gds_vias.txt``: VIA12 75,455, VIA23 148,548, VIA34 37,846, VIA45 10,424, all equal). The scan shift simulation of the routed netlist passes all 16 chains. The floorplan check on the final database passes six of seven targets and fails utilization: 61.2% of the core without fill and decaps, against 58 +- 2, since the tree, the scan-enable tree and the hold buffers added 3.6 points to the placed 57.6%.

The tile's views for the top were written from the routed database with its SPEF, one corner a session (clock tree path 173 to 217 ps at SS). The GDS stage first failed because KLayout takes the format from the file name, and the temporary name ended in ``.tmp``; it now ends in ``.tmp.gds``.

Pin edge and core size (tile-h)
-------------------------------

Three changes took the tile from tile-g to a clean route.

The core is sized for the cell area after routing. The clock tree, the scan-enable tree and hold repair had added 3.6 points to the placed 57.6%, so ``CORE_GROWTH`` went from 1.035 to 1.10. The die is now 76.95 um square (core 74.79 um), and the pins keep their order and edge.

The 10.8 um behind the pins carry a placement blockage of 50% density. Given a density, ``create_blockage`` silently drops ``-soft``, and the detailed placer then treats the strip as full: it emptied those 40 rows and ``check_placement`` failed on the taps in them (DPL-0004 on 121 instances). The floorplan now sets the blockage soft by ``setSoft``, so the global placer honours the density and the detailed placer does not. The port buffers that ``buffer_ports`` leaves on the pins (1,284 of them, which filled the first ten rows to 84%) are each moved halfway towards the other cells on their nets, within the strip. At the clock tree stage the strip is 59, 53, 50 and 52% full in bands of 2.7 um, against 96, 91, 70 and 47% in tile-g.

The new placement first showed -412 ps on 2,059 ``scan_en`` to SE paths. The placer's own fanout repair had left ``scan_en`` a chain of BUFx2 up to six deep behind a repeater at the port, which ``buffer_ports`` then skipped and ``repair_design`` found within every limit. Placement now builds the scan-enable tree right after stitching, as the clock tree stage does. A 30 ps setup margin was also added to the repair at the clock tree and at global route.

The detailed route converged with the round cap lifted::

    round         0      1      2     3    4    5    6    7
    tile-h    9,715  1,723  1,377    21    7    2    2    0
    tile-g   12,986  3,825  3,777 1,470 1,275 1,050 1,030    -

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold at FF
     - Router violations
     - Utilization after routing
     - Detailed route time
   * - tile-g
     - -18.8 ps
     - +3.5 ps
     - 1,030 (six rounds)
     - 61.2%
     - about 45 minutes, 14 threads
   * - tile-h
     - +26.5 ps
     - +7.7 ps
     - 0 (round 7)
     - 57.9%
     - 42 minutes, 6 threads

The layout picture of the routed tile is ``runs/tile_route_h.png``. The views are written with ``::writing_views`` set, so the SDC leaves out the clock port's driving cell. A scratch slow view written with the driver in moved clock-to-output and setup arcs by 36 ps, which confirms that the views leave it out. The GDS holds all 258,777 signal vias of the DEF, the floorplan check passes seven of seven targets (57.9%, SLVT 10.4%), and the scan shift simulation of the routed tile passes all 16 chains.

What is still thin: FF hold inside the tile is +7.7 ps, and flat timing at the top may read it a few picoseconds worse. The clock spread inside the tile is 63 ps at SS, and it limits the ``sample_q`` to ``taps`` paths.
