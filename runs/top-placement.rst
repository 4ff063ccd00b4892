Top placement at 0.943 ns
=========================

The top is placed from ``make -f flow/top.mk place``, with the eight tiles as macros read from the placed tile's abstract (LEF, and Liberty written at each corner in its own session) and the 13 SRAM macros. The first placements stopped in detailed placement: 13 instances could not be legalized (DPL-0036), and a later run failed the placement checks (DPL-0033). The floorplan's blockages and rows were reworked until legalization succeeded (top-c). The report of top-c::

    slow  setup WNS  -0.0205 ns  TNS    -0.0939 ns  hold WNS   0.0220 ns
    fast  setup WNS   0.0826 ns  TNS     0.0000 ns  hold WNS  -0.0162 ns
     0.0297    0.8721     11  u_cfg.front.address[3]$_DFF_P_/QN   u_cfg.regs.read_data[10]$_SDFF_PP0_/D

The floorplan check on the placed database passes all seven of the top's checks: a die of 501.1 x 250.6 um (2:1), every port on its interface's edge, two rows of four tiles with channels of at most 5.4 um, a 95 um spine holding the eight map macros in one row with each bank pair's pins facing, 13 of 13 macros in their designed orientation, routing up to M7, and 48 chains of 82 to 298 flops.

The outline is larger than the planned 470 x 235 um because the tile came out at 76.7 um square against the planned 67 um.

The worst setup paths (-20.5 ps) run from ``smp_data[756]`` to ``smp_data[759]`` through five BUFx16f cells to sample input entry flops placed several hundred um from their pins, a placement cause that a fence in the west zone addresses. An earlier run of the same flow, killed before its reports were final, read +1.3 ps.

Global route (``make -f flow/top.mk congestion``) failed badly::

    M2             1790934        760337           42.45%            20 /  2 / 112294
    M4             1775029        604345           34.05%            24 /  1 / 61985
    M6             1315887        455152           34.59%            24 /  1 / 34344
    Total         10340965       3401478           32.89%            75 / 38 / 217304

The whole spine is saturated (``runs/top_congestion.png``). The plan sized the spine for about 2,000 east-west nets at its middle, and the placed netlist needs far more, so the spine height, the broadcast structure or the pin plan must change before detailed routing is started. This is the covering run of review finding R12, and it fails.

What else went unchecked: Hold at FF is -16.2 ps with ideal clocks and has not been repaired. The tile's timing inside the top comes from its Liberty view, which leaves out paths inside the tile.
