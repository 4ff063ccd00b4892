Adamello-SHR specification
==========================

Adamello-SHR is the hybrid shadow resolver of one shader core. It accepts a group of eight visible screen samples per core clock from the G-buffer resolve stage, filters each sample against a shadow map with a percentage-closer filter, and refines the samples whose class calls for it with an occlusion ray. The top finds the 8x8-texel window that covers a group's footprints, reads it from a double-buffered map buffer and broadcasts it to eight identical filter tiles. It collects the eight results into a reorder buffer, issues the rays, merges their returns and retires groups in order.

The block is hardened in two levels on ASAP7: the filter tile ``shr_tile``, placed eight times, and the top ``shr_top`` with the feeders, the reorder buffer and 13 SRAM macros. Ports, records, arithmetic and ordering rules are given in the Interface chapter, which is the reference for verification. This chapter gives the structure, the sizes and margins, the floorplan and the clocking.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - Functional period
     - Scan shift period
   * - ``clk``
     - core: datapath, map buffer, reorder buffer, configuration registers
     - 0.943 ns
     - 5.0 ns
   * - ``cfg_clk``
     - register port front end, asynchronous to ``clk``
     - 4.0 ns
     - 5.0 ns

The modes are ``func`` and ``shift``. In ``shift`` the ``scan_en`` input is high and both clocks run at 200 MHz. Each domain has its own active-low reset input, synchronized into its domain by a two-flop wrapper and used as a synchronous reset, because the kit's scan flops have no asynchronous reset. Datapath registers are not reset.

The only crossings are the register port handshake (request and acknowledge through two-flop synchronizers, read data held stable and captured under the synchronized acknowledge) and the two reset inputs.

Timing targets at the SS corner (0.63 V, 100 C) with 5% OCV are a setup uncertainty of 30 ps on ``clk`` and 120 ps on ``cfg_clk`` and a hold uncertainty of 8 ps. Hold is also met at the FF corner.

Data flow and latency
---------------------

A group is counted through the pipeline by the rising edge at which each register takes it. Edge 1 accepts the group.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - sample input register at the west edge
   * - 2
     - feeder: window base, take bits, cascade, buffer select and last flag, in the west zone
   * - 3
     - bank addresses taken by the map macros, after the route along the spine
   * - 4
     - the four bank words, in map order, taken into the broadcast register
   * - 5
     - tile input register at the tile's pin edge
   * - 6 to 11
     - tile stages, the sixth being the result register
   * - 12
     - collector register; the reorder slot is allocated and the records are written from it
   * - 13
     - ray request register, through the empty-queue bypass

The window selection and the route to the farthest macro (about 240 um from the west zone) do not fit one cycle together, so they take edges 2 and 3. The empty-queue bypass wins the push cycle back, and a ray request leaves 13 edges after its group was accepted.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``shr_sample_in``
     - input register and two-entry skid buffer behind a registered ``smp_ready``
   * - ``shr_feeder``
     - window selection per beat, back-pressure for groups of several beats, screen tile count
   * - ``shr_fill``
     - fill input register and beat FIFO, buffer valid bits and swap
   * - ``shr_map_buffer``
     - eight map macros, read stage with repeated reads in a stall, fill writes
   * - ``shr_broadcast``
     - the broadcast register, one copy for all eight tiles
   * - ``shr_tile``
     - filter of one lane (eight instances, hardened)
   * - ``shr_collector``
     - merges the lanes of a group's beats and hands the group to the reorder buffer
   * - ``shr_rob``
     - 128 slots: record memories, ray result memory, pending mask, in-order retire
   * - ``shr_ray_queue``
     - one FIFO per lane with round-robin pop and an empty-queue bypass
   * - ``shr_ray_link``
     - ray request output register, ray return input register, hold-off after a core reset
   * - ``shr_retire_out``
     - two-entry retire output register
   * - ``shr_stall``
     - registered stall and tile reset replicas
   * - ``shr_cfg``
     - register port front end on ``cfg_clk`` and the configuration registers on ``clk``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram7_64x256`` (single port)
     - 8
     - map buffer: two buffers of four banks, one 4x4-texel block per word
   * - ``fakeregfile_128x64`` (1R1W)
     - 4
     - reorder records, two lanes of 32 bits per word
   * - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 1
     - ray results, one byte per lane

A bank holds the blocks whose row and column parities select it, so the four blocks of any window whose base is a multiple of four lie in four different banks and are read in one cycle. The word is cascade x 16 + (block row / 2) x 4 + block column / 2.

The window is broadcast in map order, not in window order: map texel (x, y) stands at window place (x mod 8, y mod 8), which lies in bank (y bit 2, x bit 2) at word place (x mod 4, y mod 4). The window assembly is then wiring alone, each bank word stays under its own tile column, and one broadcast register serves all eight tiles, so every window bit runs along the spine once. A tile finds a texel at the low three bits of its map coordinates and needs no window base.

The record memories are wider than a record (15 of 32 bits per lane are used) because the macro is the narrowest 128-word 1R1W view of the kit. The unused bits are written as zero.

Sizes and margins
-----------------

The reorder buffer holds a group from allocation (edge 12) until its retire read. With one group per cycle, one ray per group, a ray latency of up to 110 cycles, one cycle in the return register and one for the write, a slot lives about 114 cycles, so 128 slots sustain one group per cycle with the reserve below.

The stall is registered twice: the condition (reorder buffer nearly full, ray lane FIFO nearly full, output blocked) is registered, and the stall replicas are registered from it. From the cycle in which a condition arises, the collector can still move two groups, so the reorder buffer and every lane FIFO raise their condition with three free entries left (the two of the lag and one spare). A lane pushes at most one ray per group, so the lane FIFOs are counted in groups as well. Each lane FIFO is eight entries deep, so five entries are usable before the stall.

A core reset may leave rays outstanding in the ray unit, whose returns arrive up to 110 cycles after their request. For 110 cycles after a core reset ends no request is issued and every return is dropped, so no stale return can meet a reallocated slot.

The fill input keeps pace with the resolve only if the writes of the next map start in the cycle after the old front buffer is released. The fill therefore accepts up to four beats ahead into a FIFO while the filled back buffer waits for the swap, and the new map's valid indication is timed so that the first read follows its last write directly.

Filter tile
-----------

The tile has an input register at its pin edge and six stages:

#. selection of the F x F taps from the window (rows, then columns) and the per-sample bias term d - b - floor(gx fu / 256) - floor(gy fv / 256) as a registered multiply-add,
#. per-tap bias gx (a - h) + gy (b - h) by shift and add, clamping and comparison,
#. tent weights from the 8-bit fractions and the weighted row sums,
#. balanced adder trees of the weighted compares, of the blocker depths and of the blocker count,
#. rounding to 0.12 with ties to even and the blocker average by an exact reciprocal,
#. classification and the result register.

The stall reaches the tile as one pin and gates every stage register through clock-gate wrappers. The ``rst`` pin clears the valid bits, so nothing of a beat in flight at a core reset leaves the tile afterwards.

The footprint F sets the tile's size most. It is planned at 4x4 and may be 3x3 to 5x5. The throughput does not depend on it.

Floorplan
---------

The top is a rectangle of about 470 x 235 um (2:1). Two rows of four tiles flank an east-west spine. The north row is placed R0 and the south row MX, so that every tile's pin edge faces the spine. The channels between tiles are at most 10 um wide.

The spine holds the eight map macros in one row, the macros of each bank pair side by side with their pin edges facing each other, and the broadcast register copies between the macros and the tile pin edges. The west end zone holds the sample input registers and the feeder, with the fill registers in its north part. The east end zone holds the five register files, the collector, reorder buffer, ray queue and ray link. Samples enter on the west edge and results leave on the east edge. The fill and ray ports are on the north edge (fill in the west half, rays in the east half), and the register port, reset and scan ports are on the south edge. The clock enters at the south-west corner.

The tiles block M1 to M6, so every east-west net of the top runs in the spine: the bank words, the samples and results of the far tiles and the fill data, about 2,000 nets at the spine's middle. The spine height is set by that track count rather than by the macro height, which gives about 95 um.

A tile is a square of about 67 um at 58% utilization, uses M1 to M6 and has its supply pins on M6. Its pin edge carries about 1,250 signal pins on M3 and M5. The top adds M7 straps over the tiles and the spine.

The static IR-drop limit of 2% per rail is shared between the levels, 1.0% in the tile and 1.0% at the top, since their drops add. For the analysis each 64x256 macro takes 3.0 mW and each 128x64 macro 1.5 mW.

Clock
-----

The clock runs from the south-west corner as a trunk to the centre of the spine and then as a balanced tree to each tile's ``clk`` pin (the centre of its pin edge) and to the spine and end-zone registers. The tiles' own insertion delay is counted in the balance, so that the insertion delay from the top port to every register of the hierarchy is at most 595 ps and the skew at most 100 ps. The skew between the spine and the far tiles comes out of the broadcast and stall cycle, which is the cycle that the floorplan makes longest.

Scan
----

Every flop is a scan flop, with chains of at most 300 flops in each clock domain. Each tile brings 16 chains to its pin edge, and the top adds 48 chains of its own, with the ``cfg_clk`` flops on their own chains. The clock gates pass the clock while ``scan_en`` is high.
