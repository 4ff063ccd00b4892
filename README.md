# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-p, release run), 523.8 x 261.9 um: the map macros at the west end, eight tiles in two rows around the spine, the register files at the east end](runs/top_route_p.png)

**Status: not signed off.** The figures below come from the release run of commit `2678cdc` (tile-j and top-p, runs/release.rst): one `make signoff` from an empty build folder on the 15-core machine, which took 4 hours 58 minutes up to the top's failed sign-off, where make stopped; the flat timing (2 minutes 50 seconds) and `make handoff` (2 minutes 41 seconds) were then started by hand. `make signoff` now runs the flat timing after a failed sign-off too. The tile is signed off: its `signoff run` gives SIGNOFF PASS with 28 checks, and so does `signoff run --release`. The top is not: its `signoff run` gives SIGNOFF FAIL, with 22 checks passing. It meets hold (+3.7 ps at FF), IR drop (0.67% on VDD, 0.61% on VSS), the port register skew, parasitics and the gate-level workload, and the flat clock tree from the clk port meets its limits (497.1 to 580.7 ps at SS, skew 83.6 ps). It misses setup at SS by 79.5 ps on 41 endpoints (sample inputs through hold buffers), slew at 33 pins, clock slew at TT at 12 register clock pins (65.7 ps against 60 ps), and keeps 65 router violations, which give 23 DRC markers and 8 LVS shorts. Most of these misses lie in one place: the sample input registers under the first supply strap pair at the west edge. Each miss stands in `signoff/pending` with its figure and cause, and the Open items below say what is closed and what is not. This README is of the commit that carries it. `make test`, the CI test, passed on a clean clone of `2678cdc` with an empty HOME in 11 minutes 23 seconds.

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The RTL is frozen again at `08cd071`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

Figures are from the release run (tile-j, top-p) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10, top final netlist 20 of 20 | tile-j, top-p |
| Line and branch coverage | 90% | 99.3% and 99.0% | top, commit `08cd071` |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 19 of 20 | top-p, tile-j |
| Tile size | about 24,000 cells | 20,541 synthesized, 22,603 after routing | tile-j |
| Tile utilization, square | 58% | 57.9% after routing, 76.95 um square (5,921.3 um2, goal 5,930) | tile-j |
| Tile setup at SS, 0.943 ns, routed, extracted | no negative slack | WNS +28.5 ps | tile-j sign-off |
| Tile hold at FF, routed, extracted | no negative slack | +7.5 ps | tile-j sign-off |
| Tile routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations beyond a stock block's, LVS clean | tile-j sign-off |
| Tile static IR drop | 1% (the tile's share) | 0.39%, 11.42 mW at TT on the workload | tile-j sign-off |
| Tile clock tree | 165 to 200 ps at SS, spread at most 35 ps | the view's clock tree paths 153.1 to 183.5 ps (spread 30.4 ps, early end 11.9 ps under the plan); sign-off's latency 189.1 ps, skew 18.8 ps | tile-j (equal to tile-i) |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | PASS, 28 checks, 803 s; `--release` PASS, 28 checks, 20 minutes | tile-j |
| Top `signoff run` | SIGNOFF PASS | FAIL, 22 checks pass; routing, DRC, LVS, slack, clocks, electrical and record fail (37 minutes) | top-p |
| Scan shift, every chain | pass | tile 16 of 16, top 176 of 176 through the routed tiles | tile-j, top-p |
| SLVT share | at most 32% | tile 10.9%, top 9.8% of its 66,634 cells | tile-j, top-p |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-j, top-p |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top outline and floorplan | 2:1, at most 137,200 um2, channels at most 10 um, pin sides, R0/MX rows, map macros west of the tile span | 523.8 x 261.9 um (137,180 um2), channels 5.4 um, spine 105.84 um; floorplan check 12 of 12 (tile 7 of 7) on the final database | top-p |
| Top setup at SS after placement, ideal clocks | no negative slack | WNS +3.5 ps | top-p |
| Top global route | no overflow | 0 | top-p |
| Top detailed route | no violation | 10 router violations after the route stage's 20 rounds, 65 after the ECO's 6 (top-n, without repair after global route: 0) | top-p, FAILS |
| Clock insertion and skew, ECO's trim, routed estimate | at most 595 ps and 100 ps | every register of both levels 497.7 to 573.9 ps at SS, skew 76.2 ps; tile clk pins 418.0 to 419.9 ps at the tree stage | top-p ECO |
| Clock insertion and skew from the top's clk port, routed and flat | at most 595 ps and 100 ps | every register 497.1 to 580.7 ps at SS, skew 83.6 ps; 347.7 to 407.1 ps at FF, skew 59.4 ps; passes (top-n: 507.8 to 684.2 ps, 176.4 ps) | top-p, `make flat-timing` |
| Top setup and hold, routed and extracted | no negative slack | setup -79.5 ps at SS (41 endpoints, TNS -0.53 ns), `smp_data[78]` into the sample registers; hold +3.7 ps at FF and +12.1 ps at SS | top-p sign-off, FAILS |
| Top slew and clock slew | 320 ps; 60 ps at register clock pins at TT | 33 pins over at SS (372.1 ps worst); 12 of 12,966 clock pins over at TT (65.7 ps worst) | top-p sign-off, FAILS |
| Top routing, DRC, LVS | no violation, no marker beyond a stock block's, no short | 65 router violations, 23 DRC markers in 6 rules beyond a stock block's (287 of 1,431 windows), 8 LVS shorts, at the west edge's sample registers and a few places in the spine | top-p sign-off, FAILS |
| Top IR drop | 1.0% per rail (the top's share) | VDD 0.67%, VSS 0.61% at 235.2 mW (TT, estimate) | top-p sign-off |
| Flat timing across the hierarchy | no negative slack | setup at SS -91.5 ps in all (58 endpoints, the sample inputs), broadcast -45.0 ps (4 shadow threshold copies into tile 3), stall +463.9 ps, tile reset +430.4 ps, from the tiles +22.2 ps; hold at FF +3.0 ps in all, every group positive; FAILS on setup | top-p, `make flat-timing` |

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
| `make -f flow/top.mk congestion cts route final picture` | the top's global route check, clock tree, routing, GDS and a picture of the routed top |
| `make -f flow/top.mk detail-route-again` | the top's detailed route again from the database saved after global route |
| `make -f flow/top.mk eco` | the ECO stage on the routed top: clock trim with the slow corner alone, repair, incremental route, written as `5_eco.odb`, from which the final stage and the GDS start |
| `make -f flow/top.mk eco-route-again` | the ECO's detailed route again from its global route, after a stop |
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan checks on the final databases, the scan shift and flat timing, with independent steps side by side at fixed thread counts (at most 14 threads); 4 hours 58 minutes up to the top's sign-off on 15 cores in the release run, and about 3 minutes more for the flat timing |
| `make handoff`, `make handoff-selftest` | the views of both levels for chip integration in `build/handoff/` (GDS, databases, netlists, SPEF by corner, SDC by mode, LEF and Liberty at three corners), each read back by the tool that consumes it, 2 minutes 41 seconds in the release run; and the read-backs on nine bad inputs |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

Closed in the release run: the floorplan (check 12 of 12), global routing without overflow, the clock tree from the clk port through both levels (flat, 497.1 to 580.7 ps at SS with 83.6 ps of skew, against 595 ps and 100 ps), hold at every corner, static IR drop at both levels, the port register skew, the scan shift through all 176 chains, the tile's sign-off, and a `make signoff` of about five hours.

- The top is not signed off (runs/release.rst). Its routing leaves 65 router violations, which sign-off reads as routing markers, 23 DRC markers and 8 LVS shorts. About two thirds lie where the sample input registers stand in three columns under the first VDD and VSS strap pair on M5, 5 to 7 um inside the west edge, whose via stacks reach M1 in every row beside 103 sample pins on 9 um of edge. The route stage's 20 rounds left 10 violations there, and the ECO's reroute of 1,225 nets and 6 rounds left 65; 20 further rounds on a copy of the ECO's database (a trial outside the flow) left 7, five at that strap pair and two at the pin edges of two map macros. The fix that follows from it, keeping the register columns clear of the strap's via stacks, has not been run.
- Setup at SS misses by 79.5 ps (flat: 91.5 ps) on the sample inputs, through hold buffers whose routed wires in that cluster reach 364 ps of slew. The same cluster holds the 12 clock pins over 60 ps of slew at TT and most of the 33 slew misses. The ports' input delays are referred to a register that the tree clocks earlier than the sample registers, which sets the hold delay these paths need (73.4 ps at FF on top-n).
- Flat timing finds 4 broadcast endpoints at -45.0 ps at SS, from the shadow threshold copies into tile 3, which the top's sign-off, timing the tile by its view, does not show.
- The record check fails until a passing top is recorded in `runs/signoff.csv`.
- The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that the seeds draw. With the latencies that the stitched netlist's run drew before the testbench's fix, all legal (60 to 110 cycles), the design retired 768 groups in 770 cycles. No test holds the design to every legal latency sequence.
- Scan ports in func keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 is the release run of commit `2678cdc` (runs/release.rst): `make signoff` from an empty build folder, then `make handoff`. **The block is not signed off.** `signoff run --release` passes for `shr_tile` (SIGNOFF PASS, 28 checks); it was not run for `shr_top`, whose plain `signoff run` already fails, with the pending rows `shr_top:slack`, `electrical`, `clocks`, `routing`, `drc`, `lvs`, `record` and `flat_timing` standing, as given in Open items. The hand-off views were built from these databases and every read-back passed (22 of 22). They serve chip integration for floorplanning, timing budgets and the grid, and are not for tape-out.

`make handoff` writes them to `build/handoff/` with a manifest of sources and checksums (`build/handoff/manifest.txt`); nothing built is committed.

| Level | Views |
|---|---|
| `shr_top` | `shr_top.gds` (the tile's layout merged, memories as empty cells), `shr_top.odb`, `shr_top.def`, `shr_top.v` (every cell, with supplies), `shr_top_sim.v` (without physical cells), `shr_top_{slow,typical,fast}.spef`, `shr_top_{func,shift}.sdc`, `shr_top.lef` (pins on the edges and layers of the floorplan, M1 to M7 obstructed), `shr_top_{slow,typical,fast}.lib` (from the routed, extracted top, with the clock's insertion) |
| `shr_tile` | the same files for the tile, with `shr_tile.lef` and `shr_tile_{slow,typical,fast}.lib` being the abstract that the top reads |
