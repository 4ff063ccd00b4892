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
