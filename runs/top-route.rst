First top route
===============

The route stage (``flow/scripts/top_route.tcl``) was started on the clock tree database of top-h. It did not get past global routing in this pass.

Pin access
----------

The first start stopped in pin access::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_tile\[0\].u_tile/bc_ambiguous_threshold[0]
    [ERROR DRT-0073] No access point for g_tile\[4\].u_tile/bc_ambiguous_threshold[0] (shr_tile).

The tiles stand on the site grid (0.054 um), and their pins on M5 (pitch 0.048 um) missed the top's tracks by a quarter pitch in every tile, those on M3 (pitch 0.036 um) by half a pitch in tiles 2, 3, 6 and 7. The stage now moves each tile along its edge by the least amount that puts one pin of each vertical layer on a track (36 to 72 nm, within the 1.08 um halo and along the tiles' M6 straps), and pin access then completed with no macro pin left without an access point::

    [INFO FLW-0241] g_tile\[4\].u_tile moved by 72 nm onto the tracks
    #macroNoAp             = 0

The floorplan should place the tiles on that grid in the first place, so that the move is not needed.

Global route
------------

With the router's default of 50 rip-up rounds, global routing ran over 15 minutes without a line of output and was stopped. Capped at ten rounds (``ROUTE_CONGESTION_ITERATIONS``), the router ran its ten rounds, took the non-default rule off 22 clock nets to reduce congestion (GRT-0273), and started ten more, twice. It was still routing about an hour after it started when this pass ended, so no overflow figure, repair, detailed route or GDS of the top exists. The congestion check on the same placement read 15,560 after three rounds (``runs/top-spine.rst``), about 5,600 of it where the column nets and the memories' pin nets cross the macro row on M5 and M7.

What was not run: detailed routing, extraction, the top's GDS, IR drop, DRC and LVS, flat timing, and the clock insertion and skew of the routed top.
