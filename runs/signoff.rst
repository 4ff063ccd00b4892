Sign-off runs
=============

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
