# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-v), 523.8 x 261.9 um: the map macros at the west end, eight tiles in two rows around the spine, the register files at the east end](runs/top_route_v.png)

**Status: not signed off.** The figures come from tile-k (runs/top-feeder.rst) and top-v (runs/top-clock-mend.rst), built by the flow of commit `e8193b2`; this README is of the commit that carries it, which changes only records and documents after that. Top-v is top-t's placement, tree stage and ECO (a `make` from an empty build folder on this machine, whose detailed route differs from top-s's) followed by the timing ECO, a second ECO round that repairs against the extraction after the ECO. The tile is signed off: its `signoff run` gives SIGNOFF PASS with 28 checks. The top is not: top-v's `signoff run` gives SIGNOFF OPEN with 26 checks passing and routing, slack, electrical and record open. Setup at SS misses by 38.6 ps on 26 endpoints (TNS -0.40 ns), now on the sample input buffer's own paths; the ray request paths that the feeder change had broken are within -2.2 ps. Hold misses by 3.5 ps at FF on one sample input; 2 pins miss the slew limit at SS; 3 router violations stand at a map macro's pin edge and beside a VDD strap. LVS is clean, DRC shows no marker beyond a stock block's, the clocks and the IR drop pass, the floorplan check passes 12 of 12 and the scan shift 176 of 176 chains. Against the figures stated before the feeder change (top-q), top-v is better in top hold (-3.5 against -7.0 ps) and worse in the top's own setup (-38.6 against -16.8 ps); top-s, the best routed run, read -28.6 ps, and its database is no longer on this machine. So issue 27 is not resolved. Each miss stands in `signoff/pending` with its figure and cause, and the Open items below say what is closed and what is not. Release 1.0 (below) is still the release run's. `make test`, the CI test, passed on a clean clone of `a309472` with an empty HOME in 12 minutes 32 seconds; the commit after it changes only this README.

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The bench's `window_rate` run later showed that the feeder held a group of k > 1 windows for k + 1 cycles, where the requirements add one cycle for each further window, and commit `dda5303` changes the feeder so that a group's first beat leaves in the cycle in which it reaches the feeder. The layout was rebuilt from that RTL by a new `make signoff` rather than by an ECO, since no routed database of the earlier RTL was left on this machine. The RTL is frozen again at `dda5303`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

Tile figures are from tile-k, equal to the release run's tile-j, and top figures from top-v (runs/top-clock-mend.rst), unless a row names another run. Top-v shares top-s's and top-r's synthesis and placement (runs/top-feeder.rst), and top-t's tree stage and ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Feeder, a group of k windows (requirement 2) | one cycle for each further window, k cycles in all | back-to-back groups of 1, 2, 3, 5 and 8 windows accepted exactly 1, 2, 3, 5 and 8 cycles apart | bench run `window_rate`, commit `dda5303` |
| Sample to ray request, no contention | at most 13 cycles | 13 | `signoff run`, bench |
| Bit-exact against the model | all runs | 11 of 11 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10, top final netlist 22 of 22 | tile-k, top-v |
| Line and branch coverage | 90% | 99.3% and 99.1% | top, commit `dda5303` |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 19 of 20 | top-r (top-v's sign-off passes its mutants check), tile-k |
| Tile size | about 24,000 cells | 20,541 synthesized, 22,603 after routing | tile-k |
| Tile utilization, square | 58% | 57.9% after routing, 76.95 um square (5,921.3 um2, goal 5,930) | tile-k |
| Tile setup at SS, 0.943 ns, routed, extracted | no negative slack | WNS +28.5 ps | tile-k sign-off |
| Tile hold at FF, routed, extracted | no negative slack | +7.5 ps | tile-k sign-off |
| Tile routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations beyond a stock block's, LVS clean | tile-k sign-off |
| Tile static IR drop | 1% (the tile's share) | 0.39%, 11.42 mW at TT on the workload | tile-k sign-off |
| Tile clock tree | 165 to 200 ps at SS, spread at most 35 ps | the view's clock tree paths 153.1 to 183.5 ps (spread 30.4 ps, early end 11.9 ps under the plan); sign-off's latency 189.1 ps, skew 18.8 ps | tile-k (equal to tile-j) |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | PASS, 28 checks, 8 minutes; `--release` PASS, 28 checks, 20 minutes on tile-j | tile-k, tile-j |
| Top `signoff run` | SIGNOFF PASS | OPEN, 26 checks pass; routing, slack, electrical and record open (44 minutes) | top-v |
| Scan shift, every chain | pass | tile 16 of 16, top 176 of 176 through the routed tiles | tile-k, top-v |
| SLVT share | at most 32% | tile 10.9%, top 8.4% of its 72,533 cells | tile-k, top-v |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 280 | tile-k, top-v |
| Top's own size | plan 34,000, bar 51,000 synthesized | 49,236 synthesized (45,285 before the feeder change) | top-r |
| Top outline and floorplan | 2:1, at most 137,200 um2, channels at most 10 um, pin sides, R0/MX rows, map macros west of the tile span | 523.8 x 261.9 um (137,180 um2), channels 5.4 um, spine 105.84 um; floorplan check 12 of 12 (tile 7 of 7) on the final database | top-r, top-v (check) |
| Top setup at SS after placement, ideal clocks | no negative slack | WNS +2.2 ps | top-r |
| Top global route | no overflow | 1 (one edge at 136.2, 131.1 um) | top-s and top-t route stage, FAILS |
| Top detailed route | no violation | 7 after the route stage's 20 rounds, 3 after the ECO's 21 and 3 after the timing ECO's 18 (M4 spacing and end of line at map buffer 1's bank 3, M3 spacing to VDD) | top-t, top-v, FAILS |
| Clock insertion, ECO's trim, routed estimate | at most 595 ps | registers of the top 513.3 to 586.7 ps at SS, of the tiles 506.1 to 547.7 ps | top-t ECO |
| Clock insertion and skew from the top's clk port, routed and flat | at most 595 ps and 100 ps | every register 449.2 to 587.1 ps at SS, skew 73.6 ps; 305.7 to 426.0 ps at FF, skew 74.5 ps | top-v, `make flat-timing` |
| Top setup and hold, routed and extracted | no negative slack | setup -38.6 ps at SS (26 endpoints, TNS -0.40 ns), from the sample input buffer's landed group to its field pointers and from its landed fields to the feeder's waiting bits; ray request paths within -2.2 ps; hold +14.4 ps at SS, +4.8 ps at TT, -3.5 ps at FF on one sample input | top-v sign-off, FAILS |
| Top slew and clock slew | 320 ps; 60 ps at register clock pins at TT | 2 pins over at SS (337.2 ps worst); no clock pin over at TT (42.8 ps worst); port register skew 30.5 ps (limit 47.2 ps) | top-v sign-off, slew FAILS |
| Top routing, DRC, LVS | no violation, no marker beyond a stock block's, no short | 3 router violations; no DRC marker beyond a stock block's (287 of 1,431 windows); LVS clean | top-v sign-off, routing FAILS |
| Top IR drop | 1.0% per rail (the top's share) | 0.666% on the worse rail at 237.3 mW (TT, estimate) | top-v sign-off |
| Flat timing across the hierarchy | no negative slack | setup at SS -38.6 ps (25 endpoints, TNS -0.40 ns), the top's own sample input paths above; broadcast +18.5 ps, stall +400.6 ps, tile reset +382.9 ps, from the tiles +192.2 ps; hold at FF -17.6 ps on `smp_data[378]` (1 endpoint, -3.5 ps in the top's own sign-off), every other path +0.3 ps or more, into the tiles +36.7 ps, from them +13.5 ps; FAILS | top-v, `make flat-timing` |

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
| `make model` | runs the Murphi models and their failing variants (outside CI, about three minutes) |
| `make tile-place`, `make top-synth`, `make top-place` | flow stages through placement; a stage reruns when the content of its checked-in inputs changes |
| `make -f flow/common.mk DESIGN=shr_tile cts route final views` | the tile from its clock tree to GDS and its views for the top |
| `make -f flow/top.mk congestion cts route final picture` | the top's global route check, clock tree, routing, GDS and a picture of the routed top |
| `make -f flow/top.mk detail-route-again` | the top's detailed route again from the database saved after global route |
| `make -f flow/top.mk eco` | the ECO stage on the routed top: clock trim with the slow corner alone, repair, incremental route, written as `5_eco.odb`, from which the timing ECO starts |
| `make -f flow/top.mk timing-eco` | a second ECO round on `5_eco.odb` against its extraction: slews, setup (15 ps of margin, no buffer removed) and hold (no margin) repaired with the changed nets read by their placement estimate, every changed net made again for the incremental global route, the first round's router violation nets routed again, written as `timing_eco/5_eco.odb`, from which the final stage and the GDS start |
| `make -f flow/top.mk eco-route-again` | the ECO's detailed route again from its global route, after a stop |
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan checks on the final databases, the scan shift and flat timing, with independent steps side by side at fixed thread counts (at most 14 threads); 4 hours 20 minutes from an empty build folder on 15 cores in tile-k and top-r, flat timing included, with the tile's stages started 36 minutes ahead by `make tile-routed` (the release run: 4 hours 58 minutes up to the top's sign-off); top-s from its tree stage: 3 hours 18 minutes of stages to the GDS, with two of the ECO's detailed routes stopped on pins without access point, then 34 minutes of sign-off and flat timing; top-t on a slower machine: 3 hours 46 minutes from an empty build folder to the end of the top's route stage, whose detailed route took 2 hours |
| `make handoff`, `make handoff-selftest` | the views of both levels for chip integration in `build/handoff/` (GDS, databases, netlists, SPEF by corner, SDC by mode, LEF and Liberty at three corners), each read back by the tool that consumes it, 2 minutes 41 seconds in the release run; and the read-backs on nine bad inputs |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

Closed in the release run (top-p): the floorplan (check 12 of 12), static IR drop at both levels, the port register skew, the scan shift through all 176 chains, the tile's sign-off, and a `make signoff` of under five hours. Closed in top-q: the misses at the west edge's sample registers. Closed in top-r: the feeder's cycle for each further window. Closed in top-s: the clock insertion across the hierarchy (586.2 ps at SS against 595 ps; top-r 634.0 ps, top-q 599.3 ps), the broadcast, stall and tile reset paths in flat timing at both corners, and the top's hold at SS and TT; top-v keeps them (587.1 ps at SS).

- The top is not signed off (runs/top-clock-mend.rst). Setup at SS misses by 38.6 ps on 26 endpoints: from the sample input buffer's landed group to its field pointers (-38.6 ps), where the launching register is clocked 86 ps after the capturing one, and from its landed fields to the feeder's waiting bits (-25.8 ps). The timing ECO's repair read +15.0 ps on these paths with the changed nets by their placement estimate; what moves them between its reading and the extraction was not traced. That is worse than top-q's -16.8 ps on 30 endpoints, the figure stated before the feeder change, and than top-s's -28.6 ps; the ray request paths that the feeder change broke are within -2.2 ps. The slew buffer `wire38666` of the timing ECO is legalized 57.8 um from where the repair put it. Hold misses by 3.5 ps at FF on one sample input (`smp_data[378]`), where setup leaves no room for a buffer; 2 pins miss the slew limit at SS.
- Routing: 3 router violations (M4 spacing and end of line between map buffer 1's bank 3 and `read_window[824]`, M3 spacing between `read_window[354]` and VDD) after the timing ECO's 18 rounds; the timing ECO routed those nets again and they came back. Top-r had none.
- Flat timing: setup at SS -38.6 ps on the same paths; hold at FF -17.6 ps on `smp_data[378]` to a sample register, which the top's own sign-off reads at -3.5 ps. Flat timing picks the port budgets' reference register among the tiles' registers too, and on top-t's route stage it read every core input's hold 20.9 ps worse at FF than the top's own reading. An allowance of 25 ps for it in the timing ECO's hold repair added at most one buffer in each try, since the sample inputs have no room between setup and hold, and was dropped. The clock tree passes at both corners.
- The tiles' views give each input one setup and hold value at the edge of the SDC's BUFx4 driver, while the top drives the broadcast inputs with slower edges (up to 223 ps, probed on top-p), so the top's own sign-off can be optimistic on the broadcast. Top-v's flat timing reads the broadcast at +18.5 ps at SS, top-r's at +21.9 ps; top-p and top-q read it at -45.0 and -52.5 ps.
- The record check fails until a passing top is recorded in `runs/signoff.csv`.
- The build folder's top is top-v. `make` does not rebuild top-s, the best routed setup so far: the detailed route is not repeatable across machines at a fixed thread count (runs/top-clock-mend.rst, top-t). Not run on top-v: `make handoff`, `signoff run --release`, `make model`.
- The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that the seeds draw. With the latencies that the stitched netlist's run drew before the testbench's fix, all legal (60 to 110 cycles), the design retired 768 groups in 770 cycles. No test holds the design to every legal latency sequence.
- Scan ports in func keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 is the release run of commit `2678cdc` (runs/release.rst): `make signoff` from an empty build folder, then `make handoff`. **The block is not signed off.** `signoff run --release` passes for `shr_tile` (SIGNOFF PASS, 28 checks); it was not run for `shr_top`, whose plain `signoff run` already fails, with the pending rows `shr_top:slack`, `electrical`, `clocks`, `routing`, `drc`, `lvs`, `record` and `flat_timing` standing, as given in Open items. The hand-off views were built from these databases and every read-back passed (22 of 22). They serve chip integration for floorplanning, timing budgets and the grid, and are not for tape-out. Top-q, top-r and top-s, the later runs, changed the top's placement, the feeder's RTL and the top's clock tree; `make handoff` was not run on any of them.

`make handoff` writes them to `build/handoff/` with a manifest of sources and checksums (`build/handoff/manifest.txt`); nothing built is committed.

| Level | Views |
|---|---|
| `shr_top` | `shr_top.gds` (the tile's layout merged, memories as empty cells), `shr_top.odb`, `shr_top.def`, `shr_top.v` (every cell, with supplies), `shr_top_sim.v` (without physical cells), `shr_top_{slow,typical,fast}.spef`, `shr_top_{func,shift}.sdc`, `shr_top.lef` (pins on the edges and layers of the floorplan, M1 to M7 obstructed), `shr_top_{slow,typical,fast}.lib` (from the routed, extracted top, with the clock's insertion) |
| `shr_tile` | the same files for the tile, with `shr_tile.lef` and `shr_tile_{slow,typical,fast}.lib` being the abstract that the top reads |
