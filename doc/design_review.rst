Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was read from the plan later. Each finding below was worked through as a concrete case. The table gives the fix that went into the specification and the test or run that covers it. Test names are the runs of the top-level testbench (``+test=NAME``), the tile bench (``scripts/run_tile_bench.sh``) and the protocol models (``make model``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - The ray queue margin was counted in entries while one group pushes up to eight rays. With the queue at 27 of 32 and ``ray_req_ready`` low, three groups of eight rays pass during the stall lag, rays are lost and the reorder buffer deadlocks.
     - high
     - One eight-entry FIFO per lane, one push per lane per cycle, round-robin pop, and a per-lane reserve of the stall lag plus one.
     - ``bursts``: every lane rayed, ``ray_req_ready`` held low for hundreds of cycles, then released. Cycle model in ``make model``.
   * - R2
     - Footprints at the map edge had no window. u = 0.25 needs texels -2 to 1 and u = 31.6 needs 30 to 33, so the base wrapped to the far side or into the next cascade.
     - high
     - Taps are clamped to 0 to 31 in the tile and window bases to 0 to 24 in the feeder, and containment is tested on the clamped footprint.
     - ``edges`` at the built footprint; tile bench at F = 3, 4 and 5.
   * - R3
     - A filtered visibility of 1.0 wrapped to 0x000 (fully shadowed) in the 12-bit field.
     - high
     - Saturation at 0xFFF, the value of a fully visible ray return.
     - ``edges``: fully lit and almost fully lit samples.
   * - R4
     - The biased receiver depth overflowed 24 bits. Depth 0xFFFF00 with gx = +300 and a tap offset of +1.9 wrapped to 314 and compared lit behind an occluder.
     - high
     - The biased depth is a 26-bit signed value, clamped to 0 to 0xFFFFFF before the compare.
     - ``edges``: both ends of the depth range with gradients of +-300 and +-32767; tile bench.
   * - R5
     - Nothing held the feeder for a late fill or for the first screen tile after a core reset, so groups could read the previous map or an unwritten buffer.
     - high
     - A valid bit per buffer, cleared by reset, and the feeder waits for a valid front buffer. The second review's case 2 tightened this.
     - ``late_fill``: fills that end after the samples are offered, and samples offered right after reset.
   * - R6
     - A return to a request issued before a core reset could merge into the reallocated slot.
     - high
     - For 110 cycles after the core reset ends, no request is issued and every return is dropped.
     - ``core_reset``: resets in mid-traffic with returns outstanding; message model in ``make model``.
   * - R7
     - A stall in the map read stage lost the window: the macro took the next beat's address while the stalled beat still needed its data.
     - high
     - The read stage holds its bank addresses and repeats the read with the chip enable high in every stalled cycle.
     - ``stalls``: stalls raised in every pipeline stage in turn, and a buffer swap while stalled.
   * - R8
     - Window grouping and the route to the farthest SRAM address pins could not close in one cycle (about 1.05 ns at RVT).
     - high
     - The grouping is registered in the west zone at edge 2 and the addresses reach the macros at edge 3. The queue bypass keeps the latency at 13.
     - Placed timing of the feeder paths at SS; ``workload`` latency figure.
   * - R9
     - The wrong row of tiles was mirrored, which would turn every pin edge away from the spine.
     - high
     - North row R0, south row MX.
     - Floorplan check in CI (``scripts/check_floorplan.py``).
   * - R10
     - A per-lane window base missed windows that the group shares, so about one group in sixteen took two beats.
     - medium
     - The base on each axis is the smallest footprint start of the candidates, rounded down to a multiple of four.
     - ``edges``: the shared-window group in one beat; ``workload`` throughput figure.
   * - R11
     - The top's own size was above its estimate, and 30 scan chains were too few for about 12,450 top flops.
     - medium
     - Broadcast copies chosen from placed timing, per-lane ray FIFOs, 48 top chains, and the size corrected from the first synthesis.
     - First synthesis cell counts of both levels; chain lengths in the floorplan check.
   * - R12
     - The spine lacked east-west tracks: about 2,000 nets against about 2,250 usable tracks in a 75 um spine before cell wiring.
     - medium
     - Spine of about 95 um, outline about 470 x 235 um, still 2:1.
     - Global route congestion map of the top.

R12's fix did not hold. The first placed top overflowed by 217,304 in global route, because the window was assembled in window order and sent out in two copies, and because the resizer split each broadcast net into one tree for each tile row. Once the window went out in map order from one register with a buffer for each tile column, the overflow still followed the row of map macros in the spine, not the spine's height: 15,560 at placement with a 95 um spine (top-h), 3,797 with 105.84 um (top-j), and 2,039 after ten rounds in the route stage of top-k. The macro row blocked M1 to M4 over 80% of the tile span. The floorplan and clock revision below moved the macros out of the spine, and the placement of top-l overflowed by 48 after three rounds, none of it in the spine.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - S1
     - With a 4x4 footprint, lane 0 starting at (1, 21) and lane 1 at (21, 1), the minimum-start base (0, 0) fits neither lane, no lane is taken and the feeder issues empty beats forever.
     - high
     - When the lowest waiting lane does not fit the minimum-start window, the base on both axes is taken from that lane's own start, so every beat takes at least one lane.
     - ``edges``: the diagonal group in two beats; the model asserts that every beat takes a lane.
   * - S2
     - A fill 50 cycles late let the next screen tile start on the previous map, because the old front buffer was still valid.
     - high
     - The front buffer becomes invalid when its last group leaves the feeder, and the buffers swap whenever the front is invalid and the back is valid.
     - ``late_fill``.
   * - S3
     - The tiles had no reset pin, so beats in flight at a short core reset left the tiles afterwards and merged into new groups.
     - high
     - A registered ``rst`` pin on the tile clears every valid bit and overrides the stall.
     - ``core_reset`` with two-cycle resets in full traffic.
   * - S4
     - A stall at the buffer swap repeated the last read of the old front buffer while the fill began to write it.
     - high
     - Each beat carries its buffer select through the read stage, and fill writes to a buffer are held while the read stage holds a beat of it.
     - ``stalls`` and ``late_fill`` across screen tile boundaries.
   * - S5
     - The fill could not restart before the swap, so each screen tile lost at least one cycle (about 996 groups per 1,000 cycles).
     - medium
     - A four-beat fill FIFO accepts beats while the back buffer waits, and the valid indication is timed so that the first read follows the last write.
     - ``workload`` throughput figure across four screen tiles.
   * - S6
     - A core reset in mid-fill left the beat counts misaligned for good, since the links carry no markers.
     - medium
     - After a core reset both producers restart at beat 0 of a map and group 0 of a screen tile, as the Interface chapter requires.
     - ``core_reset`` with a reset in mid-fill.

Floorplan and clock revision
----------------------------

The first routed top (top-k) overflowed in the spine, so the floorplan, the clock plan and the sizes were read again against the requirements and the measured figures, and the plan was changed. The map macros left the spine for the west end, the clock got a budget for each level, and the outline at RTL freeze became the die-area goal.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - F1
     - A clock trunk fed from the west end cannot match the tile ``clk`` pins. 247 um of shared trunk between the first and last tile column cost about 37 ps (80 ps with a repeater), and with the tile's own 194 to 262 ps the registers spread 105 ps. The sample and retire port registers came about 60 ps apart against the 47 ps that sign-off allows.
     - high
     - The tiles hang on an H from the middle of the tile span, with an arm to each tile pair, a buffer for each column and equal drops to the north and south ``clk`` pins (Specification, Clock).
     - Tree stage of top-p: the eight tile ``clk`` pins within 1.9 ps of each other (418.0 to 419.9 ps at SS; top-l within 0.8 ps). Sign-off's port register check passes on routed top-p (46.4 ps against 47.2 ps; top-l 53.6 ps). Top-p's flat clock tree from the clk port reads every register of both levels 497.1 to 580.7 ps at SS, skew 83.6 ps, and 347.7 to 407.1 ps at FF, skew 59.4 ps, within 595 ps and 100 ps (runs/release.rst); top-n had failed at SS with 684.2 ps and 176.4 ps, on one late leaf of a copied clock gate that the tree stage now splits. The pins land at about 420 ps, not the plan's 280 to 300 ps, so the fix holds for the match between the columns, and the insertion is met by placing the top's registers later in the window, not by the planned pin arrival. Later runs kept the pins matched (top-q 440.4 to 442.1 ps, top-r 465.8 to 466.5 ps by the tree's estimate) and the port register skew within its limit (24.6 and 39.0 ps), but their flat insertion reads 599.3 and 634.0 ps at SS, so the insertion does not hold in every run (runs/top-band.rst, runs/top-feeder.rst).
   * - F2
     - The tile's own tree breaks the clock budget. Its 194 to 262 ps (68 ps of spread) leave 32 ps of the 100 ps skew for the whole top.
     - high
     - The tile's tree is rebuilt to 165 to 200 ps with a spread of at most 35 ps, the tile ``clk`` pins land at 280 to 300 ps matched within 20 ps, and every register is planned at 445 to 500 ps.
     - Tile-i and tile-j (the release run), routed and signed off with the rebuilt tree: the view's clock tree paths 153.1 to 183.5 ps at SS, a spread of 30.4 ps, with the early end 11.9 ps below the plan's 165 ps; sign-off's skew 18.8 ps (runs/tile-clock.rst). In top-p the tiles' registers and the top's together read 497.1 to 580.7 ps at SS in flat timing, later than the planned 445 to 500 ps because the tile ``clk`` pins land at about 420 ps, but within the 595 ps limit with 83.6 ps of skew (runs/release.rst).
   * - F3
     - The macro blocks do not fit in the spine's band at the west end. A facing pair is 66.5 um plus its gap wide and 46.8 um tall, so two pairs side by side exceed the 98.8 um end zone and two stacked (93.6 um) exceed the room beside the band.
     - medium
     - Blocks of two stacked pairs at the north and south edges of the west end, which is open over the full core height, with a band of 72.5 um between them for the sample input, the feeder and the broadcast register. The fill register stands beside the north block, and the strip beside the south block has no rows.
     - Floorplan check (map blocks, band, clear spine, register files, pins on tracks, pin sides): 12 of 12 pass on top-l's placement and on top-p's final database, and the check fails on top-k's databases. Congestion map of top-l (``runs/top_congestion_l.png``).
   * - F4
     - The size figure mixed synthesized and placed counts. 8 x 20,500 + 45,000 synthesized is 209,000 cells, but the routed figures give 8 x 22,489 + 63,128, about 243,000.
     - low
     - Both figures are given.
     - Cell counts per level in the runs table (top-l placed: 57,616 own cells; top-p routed: 66,634 own cells, 195,066 in all levels by sign-off's count of logic cells).
   * - F5
     - The latency split was justified by the old macro distance. The macros now stand about 130 um from the feeder, not 240 um.
     - low
     - The split is kept for the grouping logic alone, and the 13 cycles are met exactly.
     - Sustained workload latency figure (13 cycles, ``make bench-top``).
