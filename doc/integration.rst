Integration notes
=================

Adamello-SHR is placed once in every shader core, between the G-buffer resolve stage (samples), the shadow-map producer (fill), the core's ray unit (ray requests and returns) and the shading stage that consumes the retired groups. Every port, record and rule that a neighbour must follow is in the Interface chapter. This chapter gives what chip integration needs beyond it.

Clocks and resets
-----------------

``clk`` is the shader core clock, 0.943 ns, entering at the south-west corner of the block, which is the core's clock drop. ``cfg_clk`` is the register bus clock, 4.0 ns, asynchronous to ``clk``. In scan shift both run at 5.0 ns with ``scan_en`` high.

Both resets must be asserted at power-up, for at least two cycles of their own clock, because only ``cfg_rst_n`` clears the core side of the register handshake. After a core reset the fill producer must restart at beat 0 of a map and the sample producer at group 0 of a screen tile, and the configuration registers must be written again. The ray unit may keep returning rays issued before the reset. They are dropped for 110 cycles after the reset, so the ray unit's latency must never exceed 110 cycles.

Port timing
-----------

The budgets below are the external delays that the block's constraints assume, counted from the mean clock arrival at the block's registers. Every input lands in a register and every output leaves a register, so the neighbour owns the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - External delay
   * - Samples
     - ``smp_*``
     - west
     - 425 ps
   * - Fill
     - ``fill_*``
     - north, west half
     - 470 ps
   * - Ray requests
     - ``ray_req_*``
     - north, east half
     - 515 ps
   * - Ray returns
     - ``ray_ret_*``
     - north, east half
     - 515 ps
   * - Retire
     - ``ret_*``
     - east
     - 380 ps
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - south
     - 1.6 ns on ``cfg_clk``
   * - Reset and scan
     - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - asynchronous resets; scan at 5.0 ns

The ports are driven by a BUFx4 of the kit and see a load of 4 fF in the block's constraints.

Hierarchy and views
-------------------

The block is hardened in two levels. ``shr_tile`` is placed eight times inside ``shr_top``. The north row of tiles is placed R0 and the south row MX. The top is built from the tile's abstract (LEF) and timing views (Liberty, one file per corner, each written in its own session).

The hand-off views of each level are its netlist, the routed database, GDS, LEF, Liberty for the slow and fast corners, SPEF and the constraints by mode (``flow/constraints``). The top's abstract is written from its routed database.

Power
-----

The tiles use M1 to M6 and bring their supplies out on M6 straps. The top adds M7 straps over the tiles and the spine, which chip integration feeds from above. The static IR-drop limit of 2% per rail is shared, 1.0% inside a tile and 1.0% in the top, so the chip's grid down to the top's M7 straps is not part of the block's budget. For IR analysis each 64x256 macro takes 3.0 mW and each 128x64 macro 1.5 mW.

Scan
----

The block has 176 scan chains on ``scan_in[175:0]`` and ``scan_out[175:0]``. Chains 0 to 47 are the top's own flops, and chain 48 + 16t + k is chain k of tile t. No chain holds more than 300 flops, and every chain stays in one clock domain. The scan flops of ASAP7 have only an inverted output, so a chain may invert its data from input to output. The chain report of each level gives the inversion of each chain.
