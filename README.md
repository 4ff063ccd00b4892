# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Global route congestion of the placed top (top-h), 502 x 251 um: eight tiles in two rows around the spine of map macros](runs/top_congestion_h.png)

**Status: not signed off.** The tile is signed off: `signoff run` of the routed tile (run tile-h) gives SIGNOFF PASS. The top is not: it is placed (top-h) with its clock tree built, and its first route did not get past global routing in this pass (runs/top-route.rst). Its global route still overflows (15,560 at placement, down from 143,348 in top-e), and the builder's register tree misses the insertion and skew targets, so the top has no routed database, GDS or sign-off timing in this state. Figures below come from the runs named in the table and recorded in `runs/`, made with the flow of commit `581b90e` and the RTL of commit `08cd071`. CI (`make test`) was last seen green on commit `814d6b6`, in 13 minutes.

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The RTL is frozen again at `08cd071`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10; top synthesized netlist 10 of 10 (before `08cd071`) | tile-h sign-off |
| Line and branch coverage | 90% | 99.3% and 99.0% | top, commit `08cd071` |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 19 of 20 | same, tile-h |
| Tile size | about 24,000 cells | 20,541 synthesized, 22,489 after routing | tile-h |
| Tile utilization, square | 58% | 57.9% after routing, 76.95 um square | tile-h |
| Tile setup at SS, 0.943 ns, routed, extracted | no negative slack | WNS +26.5 ps | tile-h |
| Tile hold at FF, routed, extracted | no negative slack | +7.7 ps | tile-h |
| Tile routing | no violation | 0 router violations (round 7), no antenna violation, GDS holds every via | tile-h |
| Tile static IR drop | 1% (the tile's share) | 0.35% VDD, 0.40% VSS, 11.77 mW at TT | tile-h sign-off |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | PASS, 26 checks | tile-h |
| Top `signoff run` | SIGNOFF PASS | OPEN: lock, size, design, bench, coverage, mutants and goals pass; the rest wait for the routed top (`signoff/pending`) | top-h, after its clock tree |
| Scan shift, every chain | pass | tile routed 16 of 16; top 176 of 176 after its clock tree, through the routed tiles | tile-h, top-h |
| SLVT share | at most 32% | tile 10.4% | tile-h |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-h, top-h |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top setup at SS, after placement, ideal clocks | no negative slack | WNS +2.2 ps | top-h |
| Top outline and floorplan | 2:1, channels at most 10 um, pin sides, R0/MX rows | 502.2 x 251.1 um, channels 5.4 um, spine 95 um | top-h |
| Top global route | no overflow | 15,560 after three rounds at placement, FAILS | top-h |
| Clock insertion and skew from the top's clk port, tiles included | at most 595 ps and 100 ps | 576 to 1,027 ps at SS, skew 451 ps, FAILS | top-h clock tree |
| Top setup and hold after the clock tree | no negative slack | SS WNS -124.8 ps, FF hold -141.9 ps, FAILS | top-h clock tree |
| Top routing, GDS, timing with parasitics, IR drop, DRC, LVS | see the specification | not run: the top is not routed | |
| Flat timing across the hierarchy | no negative slack | not run: needs the routed top | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `shr_pkg.sv` holds the constants |
| `sim/` | behavioural models of the two SRAM macros, for simulation only |
| `tb/` | top testbench, tile testbench, four-state testbench, scan shift testbench generator, a behavioural clock-gate model for the project's own simulations |
| `model/` | reference model (`shr_model.py`) and case generator (`gen_cases.py`) |
| `tests/cases/` | test cases written by the generator |
| `formal/` | Murphi models of the ray link and reorder buffer protocol |
| `flow/` | synthesis settings, Tcl stages from floorplan to GDS and views, constraints by mode |
| `signoff/` | sign-off configuration and locked limits of each level |
| `doc/` | specification, interface, integration notes, protocol model, design review |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, flat timing and clock tree, tile bench, four-state run |
| `runs/` | table and records of the runs |

## Use

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD and its `sta`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test and case check, testbench with coverage and mutants, tile bench at three footprints, four-state run, tile flow through placement, floorplan check, early sign-off of both levels |
| `make cases` | writes the test cases again from the model |
| `make model` | runs the Murphi models and their failing variants (outside CI, about seven minutes) |
| `make tile-place`, `make top-synth`, `make top-place` | flow stages through placement; a stage reruns when the content of its checked-in inputs changes |
| `make -f flow/common.mk DESIGN=shr_tile cts route final views` | the tile from its clock tree to GDS and its views for the top |
| `make -f flow/top.mk congestion cts route final` | the top's global route check, clock tree, routing and GDS |
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan check on the final databases, the scan shift and flat timing; hours, and the top's part is not yet clean (see the open items) |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- The top's clock tree. The builder's register tree spreads the top's registers over 276 ps at SS (insertion 658 to 935 ps), because wide clock gates span the die, and the memories hung on its leaves reach 1,027 ps. It needs a trunk or H-tree of the project's own above the gates (runs/top-clock.rst). With that spread, hold repair at the top is capped and leaves misses (FF -141.9 ps after the tree), and setup misses by 124.8 ps.
- The top's routing. Global route overflows by 15,560 at placement (top-h), mostly where the column nets and the memories' pin nets cross the macro row on M5 and M7 (runs/top-spine.rst). The route stage's global route ran about an hour of rip-up rounds without finishing. No top detailed route, GDS, extraction, IR drop, DRC, LVS, flat timing or sign-off timing exists yet; these stand in `signoff/pending`. The tiles are also placed off the M5 track grid, which the route stage mends by moving each tile by up to 72 nm; the floorplan should place them on it.
- The scan shift simulation of the top was run after its clock tree (176 of 176 chains), not on a routed top.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).
