# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-q), 523.8 x 261.9 um: the map macros at the west end, eight tiles in two rows around the spine, the register files at the east end](runs/top_route_q.png)

**Status: not signed off.** The tile's figures come from the release run of commit `2678cdc` (tile-j, runs/release.rst), and the top's from top-q (runs/top-band.rst): one `make signoff` on the checkout of commit `c407314`, in the release run's build folder, so that make rebuilt the top from its floorplan and ran the tile's sign-off again (SIGNOFF PASS); it took 4 hours 9 minutes. The release run, from an empty build folder, took 4 hours 58 minutes up to the top's sign-off and about 3 minutes more for the flat timing. The tile is signed off: its `signoff run` gives SIGNOFF PASS with 28 checks, and so does `signoff run --release`. The top is not: its `signoff run` gives SIGNOFF FAIL with 23 checks passing. Top-q keeps the sample input registers off the supply straps at the west edge, and with that the router violations fell from 65 to 2 (both at map macro pin edges), the DRC markers beyond a stock block's from 23 to none, the LVS shorts from 8 to none, the clock slew misses from 12 to none (51.0 ps worst at TT) and the port register skew from 46.4 to 24.6 ps; in that run the DRC, LVS and clocks checks fail only because their pending rows had nothing left to hold, and the rows are gone in this commit. The top still misses setup at SS by 16.8 ps (30 endpoints, the buffer select's fan-out into the broadcast window copy), hold by 7.0 ps at FF on scan input paths between sample registers, slew at 36 pins, and keeps 2 router violations; flat timing across the hierarchy misses the clock insertion limit by 4.3 ps (599.3 ps against 595 ps at SS), setup by 52.5 ps on the broadcast into the tiles and hold by 7.0 ps. Each miss stands in `signoff/pending` with its figure and cause, and the Open items below say what is closed and what is not. Release 1.0 (below) is still the release run's. This README is of the commit that carries it. `make test`, the CI test, passed on a clean clone of `eba0191` with an empty HOME in 12 minutes 49 seconds. `signoff run --only lvs,clocks,drc` on top-q's build with this commit's pending rows passes all three; a full `signoff run` with them was not run.

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The RTL is frozen again at `08cd071`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

Tile figures are from the release run (tile-j), top figures from top-q, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10, top final netlist 20 of 20 | tile-j, top-q |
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
| Top `signoff run` | SIGNOFF PASS | FAIL, 23 checks pass; routing, slack, electrical and record open; DRC, LVS and clocks failed only on pending rows with nothing left under them (39 minutes) | top-q |
| Scan shift, every chain | pass | tile 16 of 16, top 176 of 176 through the routed tiles | tile-j, top-q |
| SLVT share | at most 32% | tile 10.9%, top 9.7% of its 67,521 cells | tile-j, top-q |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-j, top-p |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top outline and floorplan | 2:1, at most 137,200 um2, channels at most 10 um, pin sides, R0/MX rows, map macros west of the tile span | 523.8 x 261.9 um (137,180 um2), channels 5.4 um, spine 105.84 um; floorplan check 12 of 12 (tile 7 of 7) on the final database | top-q |
| Top setup at SS after placement, ideal clocks | no negative slack | WNS -50.4 ps, the buffer select's fan-out into the broadcast window copy (top-p: +3.5 ps) | top-q, FAILS |
| Top global route | no overflow | 1, on M6 over buffer 1 bank 3 near its pin edge (top-p: 0) | top-q, FAILS |
| Top detailed route | no violation | 2 router violations after the route stage's 20 rounds and after the ECO's 21, both spacings at map macro pin edges (top-p: 10 and 65) | top-q, FAILS |
| Clock insertion and skew, ECO's trim, routed estimate | at most 595 ps and 100 ps | every register of both levels 529.2 to 596.9 ps at SS, skew 67.7 ps; tile clk pins 440.4 to 442.1 ps at the tree stage | top-q ECO |
| Clock insertion and skew from the top's clk port, routed and flat | at most 595 ps and 100 ps | every register 462.4 to 599.3 ps at SS, skew 68.4 ps: insertion 4.3 ps over; 318.6 to 421.9 ps at FF, skew 56.7 ps (top-p: 497.1 to 580.7 ps, skew 83.6 ps, passed) | top-q, `make flat-timing`, FAILS |
| Top setup and hold, routed and extracted | no negative slack | setup -16.8 ps at SS (30 endpoints, TNS -0.17 ns), the buffer select's fan-out into the broadcast window copy; hold -7.0 ps at FF, -5.4 ps at TT, -1.9 ps at SS on scan input paths between sample registers | top-q sign-off, FAILS |
| Top slew and clock slew | 320 ps; 60 ps at register clock pins at TT | 36 pins over at SS (362.2 ps worst), in the spine and the feeder; no clock pin over at TT (51.0 ps worst) | top-q sign-off, slew FAILS |
| Top routing, DRC, LVS | no violation, no marker beyond a stock block's, no short | 2 router violations; no DRC marker beyond a stock block's (287 of 1,431 windows); LVS clean, 0 shorts and 0 opens | top-q sign-off, routing FAILS |
| Top IR drop | 1.0% per rail (the top's share) | VDD 0.666%, VSS 0.615% at 234.9 mW (TT, estimate) | top-q sign-off |
| Flat timing across the hierarchy | no negative slack | setup at SS -52.5 ps in all (52 endpoints), the broadcast copies into tile 1 (4 endpoints); stall +438.8 ps, tile reset +473.6 ps, from the tiles +70.7 ps; hold at FF -7.0 ps (8 endpoints, the sample registers' scan inputs; from the tiles -2.0 ps); FAILS | top-q, `make flat-timing` |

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

Closed in the release run (top-p): the floorplan (check 12 of 12), the clock tree from the clk port through both levels (flat, 497.1 to 580.7 ps at SS with 83.6 ps of skew), hold at every corner, static IR drop at both levels, the port register skew, the scan shift through all 176 chains, the tile's sign-off, and a `make signoff` of about five hours. Closed in top-q: the router violations, DRC markers, LVS shorts, slews and clock slews at the west edge's sample registers (no DRC marker beyond a stock block's, LVS clean, every clock pin within 60 ps), and the setup of the sample inputs. Top-q reopened three items that top-p had met: hold (-7.0 ps at FF), the flat clock insertion (599.3 ps) and global routing without overflow (1).

- The top is not signed off (runs/top-band.rst). Two router violations stay at map macro pin edges: an M4 spacing at buffer 0 bank 3 and an M2 spacing to the M2 strip that top-q put beside buffer 1's pin edges, at the same 13 nm gap that top-p had to the macro itself; the strip did not help.
- Setup at SS misses by 16.8 ps on 30 endpoints, the buffer select register's fan-out tree of BUFx2 stages into the broadcast window copy, which placement read at -50.4 ps and the route stage at -94.6 ps. Hold misses by 7.0 ps at FF (1 to 7 endpoints at each corner) on scan input paths between neighbouring sample registers whose clocks differ by up to 70 ps after the ECO's trim. 36 pins miss the slew limit at SS, in the spine and the feeder.
- Flat timing: the clock insertion is 599.3 ps at SS against 595 ps, since the tree stage aims the tile clk pins at the top registers' median, which came 22 ps later than on top-p, and the ECO's trim stops at its sink floor; the skew (68.4 ps) and the fast corner pass. Setup misses by 52.5 ps on 4 broadcast endpoints into tile 1, which the top's sign-off, timing the tile by its view, does not show: the tile's views give each input one setup and hold value at the edge of a BUFx4 driver (31.5 ps at SS), while the top gives the broadcast inputs 50 to 223 ps (probed on top-p), and the tile's input delay cells slow down with the edge (139.2 ps at 31.5 ps, 252.0 ps in flat timing on top-p). The fix is not run: a slew limit at the tile inputs that the views are written for, or the tiles' input delay cells behind a buffer.
- The record check fails until a passing top is recorded in `runs/signoff.csv`.
- The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that the seeds draw. With the latencies that the stitched netlist's run drew before the testbench's fix, all legal (60 to 110 cycles), the design retired 768 groups in 770 cycles. No test holds the design to every legal latency sequence.
- Scan ports in func keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 is the release run of commit `2678cdc` (runs/release.rst): `make signoff` from an empty build folder, then `make handoff`. **The block is not signed off.** `signoff run --release` passes for `shr_tile` (SIGNOFF PASS, 28 checks); it was not run for `shr_top`, whose plain `signoff run` already fails, with the pending rows `shr_top:slack`, `electrical`, `clocks`, `routing`, `drc`, `lvs`, `record` and `flat_timing` standing, as given in Open items. The hand-off views were built from these databases and every read-back passed (22 of 22). They serve chip integration for floorplanning, timing budgets and the grid, and are not for tape-out. Top-q, the later run that the figures above come from, changed the top's placement; `make handoff` was not run on it.

`make handoff` writes them to `build/handoff/` with a manifest of sources and checksums (`build/handoff/manifest.txt`); nothing built is committed.

| Level | Views |
|---|---|
| `shr_top` | `shr_top.gds` (the tile's layout merged, memories as empty cells), `shr_top.odb`, `shr_top.def`, `shr_top.v` (every cell, with supplies), `shr_top_sim.v` (without physical cells), `shr_top_{slow,typical,fast}.spef`, `shr_top_{func,shift}.sdc`, `shr_top.lef` (pins on the edges and layers of the floorplan, M1 to M7 obstructed), `shr_top_{slow,typical,fast}.lib` (from the routed, extracted top, with the clock's insertion) |
| `shr_tile` | the same files for the tile, with `shr_tile.lef` and `shr_tile_{slow,typical,fast}.lib` being the abstract that the top reads |
