Sign-off runs
=============

Top-k, the first run on a routed top
------------------------------------

The routed top of run top-k (flow of commit 26b5502, RTL of commit 08cd071) is the ECO-free baseline: no timing or electrical repair after global route, and two rounds of detailed routing. ``signoff run signoff/shr_top.toml -j 6`` read its final database, GDS and netlist::

    signoff 1.6d: shr_top (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  antenna      0 of 1 items passed, 48 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 95 s
    OPEN  structure    4 of 6 items passed, 122 s
    FAIL  placement    4 of 5 items passed, 122 s
    PASS  bench        14 of 14 items passed, 141 s
    OPEN  crossings    1 of 2 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 206 s
    FAIL  equiv        6 of 7 items passed, 254 s
    FAIL  grid         7 of 8 items passed, 334 s
    OPEN  power        0 of 1 items passed, 660 s
    OPEN  ir           0 of 1 items passed, 660 s
    OPEN  macros       14 of 15 items passed, 802 s
    OPEN  gatesim      10 of 20 items passed, 934 s
    FAIL  parasitics   3 of 4 items passed, 946 s
    OPEN  electrical   1 of 13 items passed, 947 s
    OPEN  slack        18 of 36 items passed, 960 s
    FAIL  corners      11 of 12 items passed, 960 s
    OPEN  lvs          6 of 7 items passed, 1447 s
    FAIL  rtl          6 of 7 items passed, 2822 s
    FAIL  exceptions   3 of 4 items passed, 2902 s
    OPEN  clocks       11 of 16 items passed, 2903 s
    FAIL  constrained  19 of 20 items passed, 2903 s
    FAIL  sdc          21 of 22 items passed, 2907 s
    OPEN  routing      4 of 41 items passed, 4324 s
    PASS  mutants      2 of 2 items passed, 4326 s
    OPEN  drc          3 of 19 items passed, 6755 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 synth_cells=45264 die_area_um2=1.3718e+05 core_area_um2=1.3549e+05 cell_area_um2=9815.1 wire_length_um=1.9795e+06 period_ns=0.943 setup_slack_ns=-0.89794 hold_slack_ns=-0.144 timed_endpoints=76946 exceptions=18 excepted_endpoints=724 max_delays_ns=0.943
    SIGNOFF FAIL shr_top (not signed off): 7 passed; failed: equiv, rtl, placement, grid, antenna, corners, parasitics, sdc, constrained, exceptions, levels; open: gatesim, structure, crossings, macros, routing, power, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Eleven checks (antenna, placement, equiv, grid, parasitics, corners, rtl, exceptions, constrained, sdc, levels) failed only because ``signoff/pending`` still held a row for them from before the top was routed, and nothing under the row failed. Those rows are removed. Equivalence of the final netlist with the RTL and with the synthesized netlist passes, compared with ``scan_en`` at 0, as do the power grid, the parasitics and the constraint checks.

The misses, each now a row of ``signoff/pending``:

* Slack: SS setup -897.9 ps (2,348 endpoints, 539.6 ns in all), the collector's ``rayed`` bit into the ray link's request register over one detoured 84 fF net (``runs/top-route.rst``); hold -144.0 ps at SS and -142.7 ps at FF, mostly scan shift paths and the stall into the tiles; ``scan_out`` port paths from the tiles 228 ps short of their output budget.
* Electrical: 709 pins over the 320 ps slew limit at SS. The worst are the copied clock gates' SE pins at 3.6 ns, whose scan-enable net spans the die, and three broadcast register outputs drive up to 59.4 fF against 46.1.
* Clocks: the registers at the ports spread 156.5 ps at SS against 47.2, and 104 register clock pins see over 60 ps of slew at TT (141.4 ps worst).
* Routing: 37 of 41 rule items fail, nearly all in the spine between y = 100 and 185 um; LVS finds 1,039 shorts there, VDD to VSS among them.
* Macros: the top's database holds the tile's master from its placed view, whose obstructions start 1.08 um from the west edge, and the route stage added obstructions over the whole outline on M1 to M6. Sign-off compares it with the routed view, whose obstructions start at 1.039 um, and finds 12 differences. Both views now obstruct the whole outline on every layer (``flow/scripts/lef_outline.tcl``), and the route stage adds nothing; no routed top has been made with them yet.
* Structure and crossings: ten constant outputs and four unread inputs that the register map and the retire lane format call for, and the register port handshake and the two resets, had no entries. They are now listed under ``[[allow]]`` and ``[[crossing]]`` in ``signoff/shr_top.toml``, and the check below was run again with them.
* Gate-level runs, power and IR drop: every test on the final netlist stops in the scan probe with ``BENCH FAIL cfg_ack high while rst_n is asserted (edge 35, 33313)``. During the probe the netlist's ``cfg_clk`` chain shifts through the ``cfg_ack`` register, which the RTL does not have. The bench already timed this check from the probe's end and already let the register port reset check wait for it, but did not hold the core reset check off while ``scan_en`` was high. That check now waits for the probe's end too. The synthesized netlist, which has no chains, passed all ten runs before. No activity was written, so power and IR drop were not judged.

With the testbench mended and the new entries, the affected checks were run again on the same databases (``signoff run signoff/shr_top.toml --only bench,gatesim,power,ir,structure,crossings``)::

    signoff 1.6d: shr_top (block, asap7)
    FAIL  structure    7 of 8 items passed, 81 s
    PASS  bench        14 of 14 items passed, 90 s
    FAIL  crossings    8 of 9 items passed, 114 s
    FAIL  gatesim      20 of 21 items passed, 448 s
    FAIL  power        4 of 5 items passed, 590 s
    OPEN  ir           0 of 2 items passed, 1627 s
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 power_mw=241.48
    SIGNOFF FAIL shr_top (not signed off): 1 passed; failed: gatesim, structure, crossings, power; open: ir; not run: lock, design, coverage, mutants, size, equiv, rtl, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Each FAIL there is only the pending row that the run was read against; the items themselves pass. All ten tests pass on the final netlist, with three seeds and all ones, and the bench on the RTL still passes. The workload draws 241.5 mW at TT, an estimate since each memory counts only with the power that the specification gives it and each tile with the 11.77 mW of its own run. The static IR drop is 1.46% on VDD and 1.53% on VSS against the top's 1.0%, worst at a clock trunk buffer in the spine (307, 148 um), and stays open.

DRC ran on 287 of the die's 1,431 windows of 10 um and found 4,285 markers in 16 rules that stock blocks do not break, mostly M4 spacing (2,290), M4 bends (960) and V4 spacing (344), in the spine where the router left its violations. A mutant in the register port's read load survives, as at top-h.

The project's own checks on the same databases: the scan shift passes through all 176 chains of the routed top (``make scan-shift``, 9 minutes), and the floorplan check of the final database passes (aspect 2.000:1, channels 5.418 um, 48 chains of 82 to 275 flops, SLVT 10.7%). Flat timing (``make flat-timing``, sign-off's netlists and parasitics of both levels, 243,053 leaf cells) fails::

    group           WNS_ps       TNS_ps   failing      (setup, SS)
    all             -897.9    -614210.7      3556
    to_tiles        -691.2     -56075.4       519
    from_tiles      -330.0      -7867.7        75
    stall            359.3          0.0         0
    tile_reset       379.5          0.0         0
    broadcast       -691.2     -47416.5       427

    group           WNS_ps       TNS_ps   failing      (hold, FF)
    all             -150.1    -179723.8      5837
    stall           -150.1      -1640.6        25
    broadcast       -131.1     -35360.5       720

The clock tree report across the hierarchy (SS) puts the north tiles' clk pins at 747 to 761 ps and the south tiles' at 573 to 608 ps, so that every register lies between 550.8 and 984.9 ps, a skew of 359.4 ps against 595 ps of insertion and 100 ps of skew. After the tree the tile clk pins were estimated at 453 to 455 ps (``reports/4_cts_tiles.txt``, wires at M5's resistance). Routed without the non-default rule, the south tiles' branches came out 120 to 150 ps slower than that estimate and the north tiles' about 300 ps, since those cross the congested spine.

Tile-h rebuilt
--------------

On the new machine the tile was built again from the checkout and ``signoff run signoff/shr_tile.toml -j 4`` gave SIGNOFF PASS, 27 checks, with the record check comparing its figures with ``runs/signoff.csv``: setup +27.7 ps at SS against the recorded +26.5 ps, hold +7.7 ps, 22,489 cells, the same outline and wire length. The tile's scan shift passes through all 16 chains, and the floorplan check of its final database passes.

Tile-h
------

The routed tile of run tile-h (commit d651f2e, RTL of commit 08cd071) gives SIGNOFF PASS. The run was made with ``--record``, which rewrote the tile's row of ``runs/signoff.csv``. Setup and hold equal the flow's own figures after extraction (+26.5 ps at SS, +7.7 ps at FF). Static IR drop is 0.35% on VDD and 0.40% on VSS against the tile's 1%, with 11.77 mW on the workload run at TT. DRC ran on 36 of the die's 64 windows. One control mutant survives, which no test can show (Verification chapter).

Tile, ``signoff run signoff/shr_tile.toml --record``::

    signoff 1.6d: shr_tile (block, asap7); logs in /var/cache/shr-build/signoff/shr_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  routing      6 of 6 items passed, 229 s
    PASS  crossings    2 of 2 items passed, 334 s
    PASS  equiv        5 of 5 items passed, 429 s
    PASS  grid         7 of 7 items passed, 510 s
    PASS  rtl          5 of 5 items passed, 518 s
    PASS  bench        8 of 8 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  electrical   13 of 13 items passed, 549 s
    PASS  slack        30 of 30 items passed, 550 s
    PASS  corners      11 of 11 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 830 s
    PASS  power        3 of 3 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1146 s
    PASS  gatesim      10 of 10 items passed, 1196 s
    PASS  exceptions   3 of 3 items passed, 1278 s
    PASS  clocks       10 of 10 items passed, 1279 s
    PASS  constrained  19 of 19 items passed, 1279 s
    PASS  sdc          20 of 20 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  mutants      2 of 2 items passed, 1449 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 synth_cells=20541 die_area_um2=5921.3 core_area_um2=5593.5 cell_area_um2=3215.4 wire_length_um=1.3038e+05 power_mw=11.768 period_ns=0.943 setup_slack_ns=0.026452 hold_slack_ns=0.007734 timed_endpoints=13503 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS shr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/shr_top.toml`` on the top of run top-h after its clock tree (commit c262471), which has no final database, so every check that reads one stands open on its row of ``signoff/pending``. Gate-level runs pass 10 of 10 on the synthesized netlist of the RTL of commit 08cd071, and the final netlist is missing::

    signoff 1.6d: shr_top (block, asap7); logs in /var/cache/shr-build/signoff/shr_top
    OPEN  placement    0 of 1 items passed, 0 s
    OPEN  antenna      0 of 1 items passed, 0 s
    OPEN  grid         0 of 1 items passed, 0 s
    OPEN  rtl          0 of 1 items passed, 0 s
    OPEN  structure    0 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  routing      0 of 1 items passed, 0 s
    OPEN  lvs          0 of 1 items passed, 0 s
    OPEN  macros       0 of 1 items passed, 0 s
    OPEN  drc          0 of 1 items passed, 0 s
    OPEN  ir           0 of 1 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  crossings    0 of 1 items passed, 0 s
    OPEN  parasitics   0 of 1 items passed, 0 s
    OPEN  slack        0 of 1 items passed, 0 s
    OPEN  clocks       0 of 1 items passed, 0 s
    OPEN  electrical   0 of 1 items passed, 0 s
    OPEN  power        0 of 1 items passed, 0 s
    OPEN  sdc          0 of 1 items passed, 0 s
    OPEN  constrained  0 of 1 items passed, 0 s
    OPEN  exceptions   0 of 1 items passed, 0 s
    OPEN  corners      5 of 6 items passed, 0 s
    OPEN  equiv        0 of 1 items passed, 26 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        14 of 14 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 181 s
    OPEN  gatesim      10 of 11 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 545 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 synth_cells=45264
    SIGNOFF OPEN shr_top (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

First pass
----------

Both levels were run through ``signoff run`` in this pass. The tile's run is on its routed database and GDS (tile-g), the top's on its placed top (top-e), which has no final database, so every check that reads one errors. The tile's run was made with ``--record``, which wrote ``runs/signoff.csv``. The top's run was made before ``signoff/pending`` listed its misses, so its verdict reads FAIL rather than OPEN.

Tile, ``signoff run signoff/shr_tile.toml --record``::

    signoff 1.6d: shr_tile (block, asap7); logs in /var/cache/shr-build/signoff/shr_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        5 of 5 items passed, 90 s
    PASS  crossings    2 of 2 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 101 s
    FAIL  electrical   11 of 13 items passed, 101 s
    FAIL  slack        29 of 30 items passed, 103 s
    PASS  corners      11 of 11 items passed, 103 s
    PASS  bench        8 of 8 items passed, 121 s
    PASS  rtl          5 of 5 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 130 s
    FAIL  lvs          6 of 7 items passed, 170 s
    FAIL  routing      4 of 32 items passed, 262 s
    ERROR power        0 of 1 items passed, 470 s
    ERROR ir           0 of 1 items passed, 470 s
    FAIL  gatesim      5 of 10 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 547 s
    PASS  clocks       10 of 10 items passed, 547 s
    PASS  constrained  19 of 19 items passed, 547 s
    PASS  sdc          20 of 20 items passed, 550 s
    PASS  drc          3 of 3 items passed, 573 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 synth_cells=20541 die_area_um2=5593.5 core_area_um2=5275.1 cell_area_um2=3203.5 wire_length_um=1.4255e+05 period_ns=0.943 setup_slack_ns=-0.018779 hold_slack_ns=0.006507 timed_endpoints=13503 exceptions=1 excepted_endpoints=0
    SIGNOFF FAIL shr_tile (not signed off): 19 passed; failed: gatesim, routing, power, ir, lvs, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The setup figure (-18.779 ps) equals the flow's own report after extraction. The gate-level runs, power and IR drop all stop on one testbench check: the bench requires ``scan_out`` to stay low, as the RTL ties it, but in the final netlist the stitched chains drive it. The check must leave out the ports that ``[[inserted]]`` lists. Three mutants survive at the tile level (two bits of the excess sum in ``shr_tile_classify``, and ``rst`` stuck at 0 in the ``last_q`` pipeline), within the bar but waiting for better tests. DRC ran on 36 of the die's 64 windows.

Top, ``signoff run signoff/shr_top.toml`` on the placed top::

    signoff 1.6d: shr_top (block, asap7); logs in /var/cache/shr-build/signoff/shr_top
    ERROR macros       0 of 1 items passed, 0 s
    ERROR drc          0 of 1 items passed, 0 s
    ERROR placement    0 of 1 items passed, 0 s
    ERROR rtl          0 of 1 items passed, 0 s
    ERROR lvs          0 of 1 items passed, 0 s
    ERROR grid         0 of 1 items passed, 0 s
    ERROR structure    0 of 1 items passed, 0 s
    ERROR antenna      0 of 1 items passed, 0 s
    ERROR ir           0 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    ERROR routing      0 of 1 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    ERROR crossings    0 of 1 items passed, 0 s
    ERROR parasitics   0 of 1 items passed, 0 s
    ERROR power        0 of 1 items passed, 0 s
    ERROR slack        0 of 1 items passed, 0 s
    ERROR clocks       0 of 1 items passed, 0 s
    ERROR electrical   0 of 1 items passed, 0 s
    ERROR sdc          0 of 1 items passed, 0 s
    ERROR constrained  0 of 1 items passed, 0 s
    ERROR exceptions   0 of 1 items passed, 0 s
    ERROR corners      5 of 6 items passed, 0 s
    ERROR equiv        0 of 1 items passed, 31 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  bench        14 of 14 items passed, 282 s
    ERROR gatesim      10 of 11 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 858 s
    ERROR levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_groups_per_kcycle=1000 bench_max_ray_latency_cycles=13 synth_cells=46599
    SIGNOFF FAIL shr_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults
