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

The covering run of R12 still fails. The first placed top overflowed by 217,304 in global route, because the window was assembled in window order and sent out in two copies, and because the resizer split each broadcast net into one tree for each tile row. The window now goes out in map order from one register, and each broadcast net has a buffer for each tile column. The overflow of the latest placement is 143,348 after three rip-up rounds, concentrated in the band of the spine between the macro row and the south tiles.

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
