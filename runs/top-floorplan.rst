Top floorplan revised (top-l)
=============================

Every routed top up to top-k overflowed in the spine, where the eight map macros stood in one row under the tile columns. The row blocked M1 to M4 over about 80% of the tile span, so the 1,024 window nets of each tile column crossed it on M5 and M7 alone, beside the memories' own pin nets, and the east-west trunks shared the two bands beside it. A taller spine only moved the overflow (15,560 at 95 um on top-h, 3,797 at 105.84 um on top-j, 2,039 after ten rounds in the route stage of top-k).

Floorplan
---------

Run top-l keeps the outline (523.8 x 261.9 um, spine 105.84 um) and moves the map macros to the west end (Specification, Floorplan): two blocks of two stacked bank pairs at the north and south edges, the sample pins on the west edge level with the 72.5 um band between them, the fill pins and fill register between the north block and the tiles, and clk on M5 at the south-west corner. The broadcast column buffers stand in 24 lanes over the spine's height, since the spine no longer has a macro row to flank. Tiles and memories are put on the tracks of their pin layers in the floorplan stage.

The first placement of top-l overflowed by 170, then by 228 after the sample pins were kept a micron inside the band (the pin placer had moved four of them below it). The congestion report put about 190 of the 228 over the south macro block, all horizontal and mostly on M6::

    net:u_map_buffer.g_buffer\[0\].g_bank\[2\].sram.read_data\[197\] ...
    comment: capacity:6 usage:7 overflow:1
    bbox = (74.1000, 34.7700) - (74.6700, 35.3400)

The placer had put the buffer select of the south banks (about 990 cells) in the strip between the south block and the south tiles, so their read nets crossed the memories on M6, the only horizontal layer that the memories leave free. That strip now has no rows. A hard placement blockage was tried first, but the tap cells and endcaps in it then failed the legalizer's check (DPL-0033), since tapcell does not cut rows at blockages.

Clock tree
----------

The first tree on the new placement spread 421 ps before padding and 399 ps after, with its latest sink at 898 ps. The memory clock pins were still hung on the nearest register leaf, and the map macros in the corners of the west end drew long wires from leaves sized for a few registers. A macro pin then set the target of every branch, while the registers on its own leaf (the fill read pointer, at 429 ps) were never padded. Every memory clock pin now has a buffer of its own from the nearest tap and is padded with the registers. The tiles hang on an H from the middle of the tile span, the trunk and the H keep double width and spacing through routing, and every clock buffer is centred on a pair of M5 straps, where top-k's static drop peaked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-k
     - top-l
   * - global route overflow at placement, three rounds
     - 3,797 (top-j's placement)
     - 48, none in the spine
   * - global route overflow in the route stage, ten rounds
     - 2,039
     - 1
   * - setup at SS after placement, ideal clocks
     - +1.0 ps (top-j)
     - +0.7 ps
   * - own cells after placement
     - 58,007
     - 57,616 (8,953.2 um2)
   * - tree stage, every register at SS (two-corner session)
     - 538.5 to 715.7 ps (top registers)
     - 566.6 to 668.8 ps
   * - tree stage, tile clk pins at SS
     - 452.7 to 455.2 ps
     - 404.9 to 405.7 ps
   * - tree stage, setup at SS and hold at FF
     - -114.9 ps, -45.3 ps
     - -95.3 ps, -10.1 ps
   * - floorplan check
     - fails the revised plan (map blocks, band, clear spine, pin sides)
     - 12 of 12 pass

The tree stage's figures come from its own session with both corners loaded. Read in a session with only the slow corner, as sign-off reads it, the top's registers of top-l's tree sit at 498.1 to 609.5 ps (median 535.1) and the tile clk pins at 347.6 ps, and before padding the registers ranged from 346.3 to 540.2 ps. The padding therefore measures in the two-corner session and overshoots: the stall and tile reset copies started at 346.3 ps and were padded to 609.5 ps. Measuring the padding with the slow corner alone is the next step for the tree.

Top-l was built against tile-h's views, not the rebuilt tile tree of tile-i.

Route
-----

The route stage with repair after global route (``ROUTE_REPAIR = 1``) left setup at -133.1 ps (``scan_out[87]``) and hold at +2.5 ps after 1,448 hold buffers, then crashed in the router's pin access during its third incremental global route (signal 11 in ``drt::FlexGCWorker::Impl::initDesign``). Run again without repair, global route left 1 of overflow after ten rounds, and detailed routing went from 32,860 violations after round 0 to 1,179 after round 3, 140 after round 10 and 76 after round 20, with no antenna violation (``reports/5_route_summary.txt``). The ECO stage, the final stage, the GDS and ``signoff run`` have not run on top-l.
