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

Second start (top-h)
--------------------

The router repeats all its rip-up rounds each time it takes a clock net's non-default rule off, so the stage now takes the rules off every clock net before global routing (245 nets on top-h). Global routing of top-h then finished in 42 minutes with 10,283 of overflow after ten rounds, 2,000 less than the three-round congestion check of the placement, which also counts with the rules on::

    M2             1992467        608698           30.55%             6 /  1 / 3112
    M3             2441793        775632           31.76%             1 /  8 / 1372
    M4             1916310        546430           28.51%             4 /  1 / 3094
    M5             2016693        552536           27.40%             1 /  6 / 632
    M6             1457450        458025           31.43%             8 /  1 / 1791
    M7             1460241        350556           24.01%             1 /  3 / 282
    Total         11284954       3291877           29.17%            21 / 20 / 10283

By band (``reports/5_route_congestion.rpt``), the north band carries 3,920 of it horizontally, the macro row 1,856 vertically and 1,610 horizontally, the south band 1,131 horizontally: the spine's horizontal tracks, not only the crossing of the macro row, are short. Repair after global routing then added 196 buffers on long nets, 13 of which landed over a tile, more than the legalizer's default 100 rows from any row, and the stage stopped (DPL-0036). Legalization in the route stage may now move a cell 150 um. This start was on top-h's old clock tree; the next runs from top-i's.

Route of top-j
--------------

On top-j (the taller spine, ``runs/top-spine.rst``) with its own clock trunk, the route stage's global route finished in 30 minutes with 1,981 of overflow after ten rounds::

    Total         13112084       3448531           26.30%            13 / 18 / 1981

Repair after it then added 387 buffers on 260 nets with slew misses, and the first incremental global route after legalizing them had not ended 35 minutes later, as on top-i, where it ran over half an hour before that pass was stopped. This pass therefore routes without repair at global route (``ROUTE_REPAIR = 0``), a second run from the same clock tree database (build folder top_f). Its global route gave the same 1,981 of overflow in 29 minutes; timing then read, before any repair::

    slow  setup WNS  -0.6477 ns  TNS  -314.3969 ns  hold WNS  -0.1096 ns
    fast  setup WNS  -0.4948 ns  TNS    -9.3875 ns  hold WNS  -0.1053 ns

The worst slews are on the scan-enable pins of the copied clock gates (up to 6.6 ns): each copy joins the net of its original's scan-enable pin, under case analysis the resizer leaves that net alone, and it now spans the die. The next pass hangs the copies on the scan-enable tree.

Detailed routing stopped two and a half minutes into its first round::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_map_buffer.g_buffer\[0\].g_bank\[0\].sram.macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net u_fill.write_data\[184\] in worker of routeBox ( 143640 135660 ) ( 147630 139650 ).

The memories stand on the rows, and their M4 pins missed the M4 tracks by 12 nm. The stage now moves every macro onto the tracks (``flow/scripts/top_tracks.tcl``): the tiles along x as before, the memories along y, by 12 nm each. Detailed routing was started again from the database saved after global route (``flow/scripts/top_droute.tcl``), with the memories moved there.

With ``DETAILED_ROUTE_ROUNDS`` of 1 (rounds 0 and 1, about 35 minutes each at 14 threads), detailed routing ended with 69,328 violations after round 0 and 25,902 after round 1; ``check_antennas`` found no violation on the routed wires, though no antenna repair ran. Extracted timing in the stage's own two-corner session (``reports/5_route.txt``, ``reports/5_route_clock.txt``)::

    slow  setup WNS  -0.5594 ns  TNS  -415.6541 ns  hold WNS  -0.1195 ns
    fast  setup WNS  -0.3834 ns  TNS    -8.6140 ns  hold WNS  -0.1121 ns

    clk, top registers, slow corner: 526.4 to 856.3 ps, skew 329.9 ps

The clock's spread grew from the tree stage's estimate (538.5 to 715.7 ps) once the tree was routed without its non-default rule and through the congested spine. Global route ran at 11 threads and detailed routing at 14 (``OPENROAD_ROUTE`` now 14); the memories were moved onto the tracks after global route in this pass, where the stage now moves them before it.

The final stage (fill, netlist, parasitics) and the GDS then ran through ``make -f flow/top.mk final picture``; the GDS holds all 1,085,627 signal vias of the database (``reports/6_gds_vias.txt``). The picture of top-j was replaced by that of top-k.

What was not run on top-j in this session: timing repair and antenna repair after global route, more detailed route rounds, an ECO, the sign-off run, IR drop, DRC and LVS of the GDS, flat timing, and the scan shift simulation of the routed top.

Top-k: the flow again on a new machine
--------------------------------------

The build folder was lost with the machine, so every stage ran again from the checkout: the tile to GDS and its views, then the top. The tile came out as tile-h (22,489 cells, 57.9% utilization, 0 router violations, SIGNOFF PASS, ``runs/signoff.rst``), and the top's placement as top-j (58,007 own cells, SS WNS +1.0 ps, 3,797 of overflow at the congestion check). The one change in the tree stage was to let ``scan_en`` free around the electrical repair after the tree (commit 26b5502). It did not mend the copied clock gates' scan-enable pins, which read up to 2.0 ns of slew in the stage's report (``reports/4_cts_electrical.txt``, 38 pins over the 320 ps limit), although the same repair in a separate session on the stage's database buffered them. Clock and timing after the tree are within 0.1 ps of top-j's.

Global route left 2,039 of overflow after ten rounds, and detailed routing 67,925 violations after round 0 and 26,750 after round 1 (one hour and 17 minutes at 14 threads), against 1,981 and 25,902 on top-j. Extracted, in the stage's own two-corner session::

    slow  setup WNS  -0.8979 ns  TNS  -537.7015 ns  hold WNS  -0.1440 ns
    fast  setup WNS  -0.3608 ns  TNS   -35.8171 ns  hold WNS  -0.1427 ns

    clk, top registers, slow corner: 550.8 to 914.8 ps, skew 364.0 ps

The worst path runs from the collector into the ray link's request register, and 598 ps of it is one net, an 84 fF wire from a placement buffer to an AO21 that detours through the congested spine::

     1   83.98   45.96   36.45 1857.32 ^ place16082/Y (BUFx6f_ASAP7_75t_L)
     1    0.74   47.80  597.87 2455.19 ^ _54725_/Y (AO21x1_ASAP7_75t_R)

Nothing repairs such a net after global route in this flow (``ROUTE_REPAIR = 0``), which is the ECO stage's job. The final stage and the GDS followed (1,084,667 signal vias, none missing), and top-k is the ECO-free baseline of the top's first full sign-off run (``runs/signoff.rst``). The picture of the routed top is ``runs/top_route_k.png``.

First ECO trial on top-k
------------------------

The ECO stage (``flow/scripts/top_eco.tcl``, ``make -f flow/top.mk eco``) reads the routed database and the route stage's parasitics, moves every clock gate's SE pin onto the scan-enable net of its nearest scan flop (``flow/scripts/gate_scan_enable.tcl``: 142 gates, 9 idle buffers removed), repairs slews, setup and hold, legalizes only the new and resized cells, takes up the wires of the nets whose pins changed and routes them again, first globally and then in detail. It was run once on top-k, outside make and at eight threads, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before, extracted
     - SS WNS -897.9 ps, TNS -537.7 ns, hold -144.0 ps
   * - repair_design, scan_en free
     - 368 buffers on 503 nets, 45 cells resized; the gates' SE slews mended
   * - repair_timing -setup, 2,000 moves
     - 2,411 cells resized, 40 cloned, 118 pin swaps; -464.5 ps by the resizer's own estimate
   * - repair_timing -hold, capped at 2% of the cells
     - 1,483 buffers, -101.3 ps left (RSZ-0060)
   * - incremental global route
     - about 35 minutes on one thread
   * - at global route, every net estimated from its route
     - SS WNS -1,252.0 ps, TNS -1,062.1 ns, hold -273.7 ps; 1,028 pins over the slew limit

The incremental global route sent the repaired nets around the full spine: a new BUFx2 drove 129 fF, and its load saw 3.5 ns of slew::

     1  129.14  237.49   89.24  997.84 v wire29241/Y (BUFx2_ASAP7_75t_L)
     2    1.07  124.12 1493.42 2491.26 v place23828/Y (BUFx3_ASAP7_75t_L)

The trial made timing worse, so its detailed route was stopped, and the stage is not in the chain to the GDS. The clock estimate at global route (``set_wire_rc -clock``) also put the registers about 400 ps earlier than extraction, so that step's figures compare only with each other. The ECO cannot mend a top whose spine overflows: the congestion has to go first.
