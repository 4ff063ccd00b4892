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

The window selection and the route to the farthest macro (about 240 um from the west zone) do not fit one cycle together, so they take edges 2 and 3. The empty-queue bypass wins the push cycle back, and the first ray request of a group of one beat leaves 13 edges after the group was accepted.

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

The top is a 2:1 rectangle of 523.8 x 261.9 um (137,180 um2), the outline at RTL freeze and the die-area goal. Two rows of four tiles flank an east-west spine of 105.84 um. The north row is placed R0 and the south row MX, so that every tile's pin edge faces the spine, and the channels between tiles are 5.4 um. The core margin is 1.08 um. The tile columns leave an end zone of 98.82 um at each end.

The eight map macros stand at the west end, which is open over the full core height, as two blocks flush with the core's west edge, one at the north edge and one at the south edge. Each block stacks two bank pairs of 46.8 um. In a pair the buffer-0 macro is mirrored (MY) and stands west of the buffer-1 macro (R0) of the same bank, so both pin edges (M4) face each other across a pin gap of 12.42 um, which holds the memories' hold buffers and lets the 512 read nets turn out. A block is 78.9 um wide and 93.6 um tall, so it reaches 16.7 um into the spine's band, and the band left between the blocks is 72.5 um tall. That band holds the sample input registers, the feeder, the buffer select and part of the broadcast register, and the sample pins sit on the west edge level with it. The fill pins and the fill input register and FIFO stand in the strip between the north block and the tiles. The strip between the south block and the tiles holds no logic, so that the south banks' read nets leave their block northwards on M5 and M7 and not across the memories on M6, the only horizontal layer that the memories leave free.

The spine between the tile rows holds no macro. It carries the window (1,024 bits from one register, with one buffer for each tile column standing in one of 24 lanes spread over the spine's height and driving the pins of its north and south tile), the 768-bit sample bus thinning eastward, the stall and tile reset copies, and the tile results running east to the collector. At the west end of the tile span that is about 1,900 east-west nets against about 62 horizontal tracks per micron on M2, M4 and M6, about 6,500 in the spine. The first floorplan put the macros in one row in the spine under the tile columns. That row blocked M1 to M4 over 80% of the tile span, and its global route overflowed in every run, by 2,039 after ten rounds in the route stage of top-k.

The east end zone holds the five register files in a column with their pins facing west, the collector, reorder buffer, ray queue and ray link. Results leave on the east edge level with the spine. The ray ports are on the north edge over the east zone, and the register port, reset and scan ports are on the south edge, the west half's scan ports in the strip east of the south macro block. The clock enters at the south-west corner on M5, over the south macro block.

Tiles and memories are placed on the track grid of their pin layers in the floorplan stage, so that the route stage moves nothing.

A tile is a square of 76.95 um at 58% utilization, uses M1 to M6 and has its supply pins on M6. Its pin edge carries about 1,250 signal pins on M3 and M5. The top adds M7 straps over the tiles and the spine.

The static IR-drop limit of 2% per rail is shared between the levels, 1.0% in the tile and 1.0% at the top, since their drops add. For the analysis each 64x256 macro takes 3.0 mW and each 128x64 macro 1.5 mW. Every clock buffer of the top is centred on a pair of M5 straps, because the thin M1 and M2 rails between two straps set the drop at a strong buffer.

Clock
-----

The clock enters at the south-west corner. The top's own trunk of SLVT BUFx16f stages carries it from a buffer at the port to one tap for each 60 um square region that holds registers or clock gates, through four-way nodes with a repeater every 180 um. Where a region holds both, its clock gates hang on a second tap beside the registers' tap, fed from the same trunk net, so that a gate sees the trunk as early as the registers' tree does. The clock gates are SLVT ICGx4. The tree builder draws only the trees below the taps and below the clock gates, and every memory clock pin gets a buffer of its own from the nearest tap. The branches are then padded with delay buffers to within 10 ps of the latest natural arrival, counting a buffer's delay high, since a branch padded past that arrival stays there. The tiles hang on an H of their own: a root in the middle of the tile span on the spine's centre line, fed from the net that feeds the trunk's root, an arm to the middle of each tile pair, a buffer for each column and one beside it for each tile, whose drop to the tile's ``clk`` pin (the middle of its pin edge) is half the spine. The H is aimed so that the tiles' latest register lands at the arrival to which the top's branches are padded, and no later than 590 ps by the tree stage's estimate, 5 ps inside the insertion limit. At the tree stage, a clock gate whose registers miss setup as capture, while the paths out of them have slack, gets delay buffers in front of it, as long as its registers stay inside the insertion limit; on the routed top, the ECO's trim of the padding keeps the delay buffers above such registers under the same rule. The trunk and the H keep double spacing from M4 up, at the layers' own width, since the rules take no even multiple of a layer's minimum width.

The insertion delay from the top's ``clk`` port to every register of the hierarchy must be at most 595 ps at SS, with a skew of at most 100 ps. The budget is:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - tile ``clk`` pin to the tile's registers
     - 165 to 200 ps, spread at most 35 ps
   * - top ``clk`` port to the eight tile ``clk`` pins
     - 280 to 300 ps, matched within 20 ps
   * - top ``clk`` port to the top's registers and memories
     - inside the tile registers' window
   * - every register of the hierarchy
     - one window of at most 100 ps ending by 595 ps

The top's port registers (sample, fill, ray and retire) must lie within 5% of the period of each other, and the port budgets count from their mean arrival. A stage of the trunk costs about 45 ps at SS and 100 um of its wire about 15 ps, so the trunk has as few stages as the slew limit allows.

As built in top-s (runs/top-clock-mend.rst), the H brings the tile ``clk`` pins to 402.4 to 404.3 ps by the tree stage's estimate, about 100 ps later than budgeted, because the top's own tree reaches its registers later than the plan's 445 to 500 ps: its latest branch without padding, a ray queue head gate's, ends at 586.7 ps on the routed top. The tile's own tree (153.1 to 183.5 ps) places the tile registers by 587.8 ps by that estimate, and the top's registers are padded to 619.4 ps by it and trimmed on the routed top. Flat timing from the ``clk`` port reads every register of the hierarchy at 447.9 to 586.2 ps at SS, a window of 74.1 ps ending 8.8 ps before the limit, and 304.4 to 425.3 ps at FF; in top-v, the current top with the same tree stage, 449.2 to 587.1 ps at SS and 305.7 to 426.0 ps at FF. So the limit is held by the window of the whole hierarchy, not by the budget of each part. In the release run (top-p) the same window was 497.1 to 580.7 ps.

Scan
----

Every flop is a scan flop, with chains of at most 300 flops in each clock domain. Each tile brings 16 chains to its pin edge, and the top adds 48 chains of its own, with the ``cfg_clk`` flops on their own chains. The clock gates pass the clock while ``scan_en`` is high.
