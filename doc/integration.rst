Integration notes
=================

Adamello-SHR is placed once in each of the 32 shader cores, between the G-buffer resolve stage (samples), the shadow-map producer (fill), the core's ray unit (ray requests and returns) and the shading stage that consumes the retired groups. It is delivered as the hard macro ``shr_top``, 523.8 x 261.9 um, which contains the eight filter tiles ``shr_tile`` and the 13 memories. Every port, record and rule that a neighbour must follow is in the Interface chapter. This chapter gives what chip integration needs beyond it.

Figures name the run that made them, as recorded in ``runs/``. Unless another run is named, they come from the release run (tile-j and top-p), in which the tile is signed off and the top is not. The top's misses are listed at the end of this chapter.

Views
-----

``make handoff`` writes the views of both levels from the final databases of the flow into ``build/handoff/shr_top`` and ``build/handoff/shr_tile``, reads each of them back with the tool that consumes it, and lists them with their sources and checksums in ``build/handoff/manifest.txt``. The files of a level are named after it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``shr_top.gds``
     - layout, with the tile's layout placed eight times and the memories as empty cells, since the kit has no layout for them
     - KLayout
   * - ``shr_top.odb``, ``shr_top.def``
     - routed database and DEF of the final stage
     - OpenROAD
   * - ``shr_top.v``
     - netlist of every cell, taps, fillers and decaps included, with the supply connections
     - OpenROAD, against the LEF views
   * - ``shr_top_sim.v``
     - the signed-off netlist, without taps, fillers and decaps, for simulation and timing
     - sta
   * - ``shr_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics, the same extraction under each corner's name, since the kit has one set of extraction rules
     - sta
   * - ``shr_top_func.sdc``, ``shr_top_shift.sdc``
     - constraints by mode
     - sta
   * - ``shr_top.lef``
     - abstract
     - OpenROAD
   * - ``shr_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views
     - sta, as one cell in a wrapper under the func constraints

The tile's files are the same, and its abstract is the one written from the routed tile (``build/shr_tile/abstract``), which the top's clock tree and route stages read. The top's timing views are written from the routed and extracted top, one corner in each session, because with several corners loaded the fast view takes the slow corner's delays. They are written from the func constraints without their driving cells, since a timing model counts the clock port's driver into every arc. The memories have only a typical Liberty view in the kit, which is read at every corner.

The constraint files source the sign-off environment's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that reads them needs that file at the same path.

Pins
----

Every signal pin lies on the die edge of its interface, centred on a track of its layer, as wide as a wire of that layer and four track pitches deep. Along a run of pins the layers alternate, M3 and M5 on the north and south edges and M4 and M6 on the west and east edges. The table gives the pin plan, read from top-l's routed database.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
     - Pin centres (um)
   * - Samples
     - ``smp_data[767:0]``, ``smp_valid``, ``smp_ready``
     - west, between the two blocks of map macros
     - M4, M6
     - y 95.0 to 166.0
   * - Fill
     - ``fill_data[255:0]``, ``fill_valid``, ``fill_ready``
     - north, east of the north block of map macros
     - M3, M5
     - x 80.8 to 98.1
   * - Ray requests
     - ``ray_req_valid``, ``ray_req_ready``, ``ray_req_data[63:0]``
     - north
     - M3, M5
     - x 424.0 to 500.0
   * - Ray returns
     - ``ray_ret_valid``, ``ray_ret_data[17:0]``
     - north
     - M3, M5
     - x 501.0 to 522.0
   * - Retire
     - ``ret_data[127:0]``, ``ret_valid``, ``ret_ready``
     - east, level with the spine
     - M4, M6
     - y 78.0 to 183.0
   * - Clock
     - ``clk``
     - south, over the south block of map macros
     - M5
     - x 3.0
   * - Core reset and scan enable
     - ``rst_n``, ``scan_en``
     - south
     - M3, M5
     - x 81.0
   * - Scan, west half
     - chains 0 to 23 and 48 to 111
     - south
     - ``scan_in`` M3, ``scan_out`` M5
     - x 80.9 to 98.1
   * - Scan, east half
     - chains 24 to 47 and 112 to 175
     - south
     - ``scan_in`` M3, ``scan_out`` M5
     - x 424.0 to 492.0
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - south
     - M3, M5
     - x 492.0 to 522.0

Port timing
-----------

The budgets below are the external delays that the block's constraints assume, counted from the mean clock arrival at the block's registers. The constraints take as reference the register whose clock arrival lies nearest the mean at every corner. Every input lands in a register and every output leaves a register, so the neighbour owns the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - External delay
   * - Samples
     - ``smp_*``
     - 425 ps
   * - Fill
     - ``fill_*``
     - 470 ps
   * - Ray requests and returns
     - ``ray_req_*``, ``ray_ret_*``
     - 515 ps
   * - Retire
     - ``ret_*``
     - 380 ps
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - 1.6 ns on ``cfg_clk``
   * - Scan data
     - ``scan_in``, ``scan_out``
     - half the shift period, 2.5 ns, in the shift mode. In the func mode ``scan_en`` is held low and nothing reads the chains, so the ports keep a tenth of the period of the chain's clock outside (94.3 ps on ``clk``, 400 ps on ``cfg_clk`` for chain 47)
   * - Resets
     - ``rst_n``, ``cfg_rst_n``
     - none, since they are asynchronous, but the route from the port to the first synchronizer flop is held to 943 ps

The constraints drive every input with a BUFx4 of the kit (``BUFx4_ASAP7_75t_R``) and load every port with 4 fF. ``scan_en`` is a static mode signal and is not timed against ``clk``.

The floorplan keeps the paths behind the ports short. The input and output registers stand at their pins: the sample input registers in the gaps between the first five supply strap pairs inside the core's west edge, with the cells of the sample band kept off those straps, the fill input register under the fill pins, the retire output register in the 10.8 um strip between the register files and the east edge, and the ray link's registers in the east zone. In the release run the port paths meet hold at every corner, and the sample inputs miss setup at SS by up to 79.5 ps (``smp_data[78]``, 41 endpoints in all). These paths pass hold buffers, and at the west edge they share the routing with the sample input registers and the first supply strap pair, where the router left violations and the buffers' routed wires reach 364 ps of slew. The sample input registers are clocked later than the register at the mean arrival to which the ports' delays are referred (73.4 ps at FF on top-n), so their hold repair adds delay that the setup side then lacks. Every other port path meets its budget. In top-q, a later run with the registers kept off the straps, the sample inputs meet setup and hold at every corner, and no port path misses its budget (runs/top-band.rst).

Clocks
------

``clk`` is the shader core clock, 0.943 ns (1.06 GHz). It enters at the south-west corner of the block, which is the core's clock drop. Inside, a trunk of SLVT BUFx16f buffers runs from the port to one tap for each 60 um square that holds registers, the clock tree builder's trees hang below the taps and the clock gates, and the eight tiles hang on a trunk of their own that ends at each tile's ``clk`` pin in the middle of its pin edge. Counted from the top's ``clk`` port to every register of the hierarchy, tiles included, the insertion delay must be at most 595 ps and the skew at most 100 ps.

.. list-table:: Clock at the registers, top-p, flat across the hierarchy (``make flat-timing``)
   :header-rows: 1

   * - Corner
     - Registers (34,172)
     - Skew
   * - SS
     - 497.1 to 580.7 ps
     - 83.6 ps
   * - FF
     - 347.7 to 407.1 ps
     - 59.4 ps

Both corners meet the limits, with 14.3 ps of insertion and 16.4 ps of skew to spare at SS. The tile ``clk`` pins stand at 418.0 to 419.9 ps at SS by the tree stage's estimate, later than the plan's 280 to 300 ps, and the tile's own tree adds 153.1 to 183.5 ps. The top's own registers are placed inside that window by the tree stage's delay buffers and the ECO's clock trim, which took out 10 delay buffers on the routed top. Before that, top-n read every register 507.8 to 684.2 ps after the port at SS, 176.4 ps of skew, because the tree stage had padded every branch to one late leaf. The top's timing views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``cfg_clk``. Twelve register clock pins, sample input registers at the west edge, reach 65.7 ps of slew at TT, over the 60 ps limit.

After the release, top-s (runs/top-clock-mend.rst) hangs the top's clock gates on taps of their own beside the registers' taps and aims the tile ``clk`` pins so that the tiles' registers end inside the limit; flat timing read every register 447.9 to 586.2 ps at SS (skew 74.1 ps) and 304.4 to 425.3 ps at FF there, and reads 449.2 to 587.1 ps at SS (skew 73.6 ps) and 305.7 to 426.0 ps at FF in top-v, the current top, whose tree stage is the same. The views of release 1.0 are top-p's.

``cfg_clk`` is the register bus clock, 4.0 ns, asynchronous to ``clk``. It enters on the south edge at the register port and clocks 82 registers (top-l). In scan shift both clocks run at 5.0 ns with ``scan_en`` high. In the func mode ``scan_en`` is held low.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port's ``cfg_clk`` front end. Both are active low and asynchronous. Each is synchronized into its own clock by two flops and then acts synchronously, because the kit's scan flops have no asynchronous reset. Datapath registers and map contents are not reset.

#. At power-up both resets are asserted with both clocks running, each for at least two cycles of its own clock. Both are needed, as the Interface chapter gives in section Reset behaviour.
#. The resets are released. When ``cfg_ack`` can rise around either reset is given in the Interface chapter, section Reset behaviour.
#. The ports stay closed for the first cycles after ``rst_n`` rises, and ray requests and returns wait for the hold-off, as given in the Interface chapter, sections Reset behaviour and Ray requests and returns.
#. The configuration registers are written through the register port. Their reset values are in the Interface chapter.
#. Traffic starts: the fill producer at beat 0 of a map and the sample producer at group 0 of a screen tile.

What a core reset or a register port reset alone does during operation is given in the Interface chapter, section Reset behaviour. The ray unit's latency must never exceed 110 cycles, so that the hold-off drops every return to a ray issued before a core reset. After every core reset the sequence is taken up again at step 3.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``, with its pins at the east end of the south edge. The handshake and the register map are given in the Interface chapter. An access takes about four ``cfg_clk`` cycles and six ``clk`` cycles, and the requester must not rely on that figure. The request, the acknowledge and the resets cross between the clocks through two-flop synchronizers, and every path between the clocks is bounded inside the block by one ``clk`` period. The chip's register bus therefore needs no relation between ``cfg_clk`` and ``clk``.

Scan
----

The block has 176 scan chains on ``scan_in[175:0]`` and ``scan_out[175:0]``, which are shifted with ``scan_en`` high and both clocks at 5.0 ns. The clock gates pass the clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
     - Clock
     - Flops per chain
   * - 0 to 46
     - the top's own registers
     - ``clk``
     - 82 to 275 (top-p)
   * - 47
     - the top's ``cfg_clk`` registers
     - ``cfg_clk``
     - 82 (top-p)
   * - 48 + 16t + k
     - chain k of tile t
     - ``clk``
     - 166 or 167 (tile-j)

No chain holds more than 300 flops, and every chain stays in one clock domain. The scan flops of ASAP7 have only an inverted output, so a chain may invert its data from input to output. The chain reports (``reports/scan_chains.txt`` in the build folder of each level) give the length of each chain, and the tile's also its inversion. A simulation of the routed top shifts through all 176 chains (top-p, ``make scan-shift``).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has rails on M1 and M2 at every row boundary and pairs of straps on M5 (0.12 um) and M6 (0.288 um) every 5.4 um. The tiles use M1 to M6 and bring their supplies out on their M6 straps. The memories bring theirs out on M4. The top adds M7 straps over the whole die, which are its supply pins.

.. list-table:: M7 supply straps of ``shr_top``
   :header-rows: 1

   * - Item
     - Value
   * - Direction
     - vertical, over the full height of the die
   * - Width and spacing
     - 0.544 um, 0.544 um between the VSS and VDD strap of a pair
   * - Pitch of the pairs
     - 10.8 um, 49 pairs
   * - Left edges
     - ``VSS`` at x = 2.808 + 10.8n um, ``VDD`` at x = 3.896 + 10.8n um

The chip's grid must feed every M7 strap from above, with M8 straps across the whole block. Besides the 49 pairs, top-l's database holds short VSS straps on M7 at x = 179.5 um over the tile rows alone. Over the register files the M5 straps stand every 1.8 um, in the flow from commit ``99c48c5`` on and in top-n.

The static IR-drop limit of 2% per rail is shared between the levels, 1.0% in a tile and 1.0% in the top, since their drops add. The chip's grid down to the top's M7 straps is therefore not part of the block's budget. For the analysis each 64x256 memory takes 3.0 mW and each 128x64 memory 1.5 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power at TT
     - IR drop, VDD
     - IR drop, VSS
     - Limit
   * - ``shr_tile``
     - tile-j
     - 11.42 mW
     - 0.36%
     - 0.39%
     - 1.0%
   * - ``shr_top``
     - top-p
     - 235.2 mW, an estimate
     - 0.67%
     - 0.61%
     - 1.0%

Power is that of the bench's workload on the final netlist at TT. The top's figure is an estimate, because the memories have only a typical model and each counts with the power given above, and each tile counts with the 11.42 mW of its own run. The top's worst drop on VDD lies at the supply pins of a reorder record file (``u_rob.g_record[2]``, 507.7, 130.9 um), and on VSS at tile 1's supply pins (138.4, 41.3 um). The ECO stage centres the clock cells beside the macros on the core's straps, which took the VSS drop from 1.057% on top-n, at a memory clock buffer 3.75 um of rail from the last strap, to 0.61%.

Abstract
--------

``shr_top.lef`` describes a block of 523.8 x 261.9 um. It obstructs the whole outline on M1 to M7 and on the threshold-voltage implant layers, so the chip may route over the block only on M8 and M9. The signal pins are those of the table above, and ``VDD`` and ``VSS`` are the M7 straps. The tile's LEF obstructs its 76.95 um square outline in the same way on M1 to M6, and its supply pins are its M6 straps.

The timing views model the block as one cell, with setup and hold arcs on the inputs, clock-to-output arcs on the outputs and the clock tree path arcs on the clocks, at SS (0.63 V, 100 C), TT and FF. ``VDD`` and ``VSS`` appear in them as inputs without timing, and the netlists leave them unconnected. The cell's area attribute is the sum of its cells' areas, not the outline.

What was not checked
--------------------

* The top is not signed off. Its release run misses setup at SS on the sample inputs (-79.5 ps), slew at 33 pins, clock slew at TT at 12 register clock pins (65.7 ps), and keeps 65 router violations, which sign-off reads as 23 DRC markers and 8 LVS shorts, most of them at the sample input registers at the west edge. Flat timing also finds the broadcast's shadow threshold copies into tile 3 at -45.0 ps of setup at SS. The views below are therefore those of an unsigned top (runs/release.rst). Top-r, the latest run, on the changed feeder, routes without violation, shows no DRC marker beyond a stock block's, is LVS clean and keeps every clock pin within 60 ps, and misses setup by 74.0 ps on the ray request path, hold by 8.5 ps and slew at 5 pins, with the flat clock insertion at 634.0 ps against 595 ps; its views were not written (runs/top-feeder.rst).
* ``make handoff`` ran on the release run's databases, and all 22 of its read-backs passed.
* The read-back shows that each view is read without error and that the views agree on the ports and on the instances. It does not compare the timing of the views with the flat timing of the netlists.
* The memories' layout is not in the GDS, and their timing and power rest on the kit's typical view alone, read at every corner with a derate of 10% against the cells' 5%.
* The block's ports carry no antenna data in the LEF, and no antenna check was made at the chip level.
* The chip's grid, DRC and LVS with the block in place, crosstalk and electromigration were not checked.
