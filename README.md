# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-k), 523.8 x 261.9 um: eight tiles in two rows around the spine of map macros, after two rounds of detailed routing](runs/top_route_k.png)

**Status: not signed off, not released.** The tile is signed off: `signoff run` of the routed tile gives SIGNOFF PASS (tile-i, the rebuilt clock tree, 28 checks). The top is not. Its floorplan was revised in run top-l (map macros at the west end, runs/top-floorplan.rst): global route overflow fell from 2,039 (top-k) to 1, and the router's violations from 26,750 to 76 after twenty rounds. Top-l's ECO stage, against tile-i's views, trims the tree stage's excess clock padding with the slow corner alone (registers estimated at 505.5 to 589.7 ps at SS, from 515.8 to 634.3) and repairs setup and hold; its detailed route stopped once on a pin without access point and was started again (runs/top-eco.rst). Top-l's final stage, GDS and `signoff run` have not run, so the top's sign-off figures below are still top-k's. Figures are from the runs named in the table, with the flow of commit `8d723d1`. Release 1.0 has not been made (see Release 1.0). CI (`make test`) passed after the landing of `3279e90` (20 minutes).

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The RTL is frozen again at `08cd071`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10; top final netlist 10 of 10, after the testbench's core-reset check on `cfg_ack` was made to wait for the scan probe's end (the first run stopped all ten there, runs/signoff.rst) | tile-i, top-k |
| Line and branch coverage | 90% | 99.3% and 99.0% | top, commit `08cd071` |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 19 of 20 | same, tile-i |
| Tile size | about 24,000 cells | 20,541 synthesized, 22,603 after routing | tile-i |
| Tile utilization, square | 58% | 57.9% after routing, 76.95 um square (5,921.3 um2, goal 5,930) | tile-i |
| Tile setup at SS, 0.943 ns, routed, extracted | no negative slack | WNS +28.5 ps | tile-i sign-off |
| Tile hold at FF, routed, extracted | no negative slack | +7.5 ps | tile-i sign-off |
| Tile routing | no violation | 0 router violations, 0 DRC violations, LVS clean | tile-i sign-off |
| Tile static IR drop | 1% (the tile's share) | 0.39%, 11.42 mW at TT on the workload | tile-i sign-off |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | PASS, 28 checks, 18 minutes (tile-h passed before with the first tree) | tile-i |
| Top `signoff run` | SIGNOFF PASS | FAIL on the routed top-k, an ECO-free baseline (runs/signoff.rst). Lock, size, design, bench, coverage and mutants pass; placement, antenna, equivalence, RTL against netlist, grid, corners, parasitics, exceptions, constraints, SDC and levels failed only on pending rows that no longer had a miss, since removed; structure, crossings, gate-level runs and power pass in a second run after the fixes it called for | top-k |
| Scan shift, every chain | pass | tile routed 16 of 16; top routed 176 of 176, through the routed tiles | tile-i, top-k |
| SLVT share | at most 32% | tile 10.9%, top's own cells 10.7% | tile-i, top-k |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-h, top-h |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top setup at SS, after placement, ideal clocks | no negative slack | WNS +1.0 ps | top-j |
| Top outline and floorplan | 2:1, at most 137,200 um2, channels at most 10 um, pin sides, R0/MX rows, map macros west of the tile span | 523.8 x 261.9 um (137,180 um2), channels 5.4 um, spine 105.84 um; floorplan check 12 of 12 on the placement | top-l |
| Top global route | no overflow | 48 after three rounds at placement (none in the spine), 1 after ten in the route stage; FAILS by 1 | top-l |
| Top detailed route | no violation | 76 router violations after twenty rounds (32,860 after the first), FAILS | top-l, route stage without repair |
| Clock insertion and skew, tree stage estimate | at most 595 ps and 100 ps | every register 566.6 to 668.8 ps at SS in the stage's two-corner session (498.1 to 609.5 ps read with the slow corner alone), tile clk pins 404.9 to 405.7 ps, FAILS | top-l |
| Tile clock tree | 165 to 200 ps at SS, spread at most 35 ps | the view's clock tree paths 153.1 to 183.5 ps (spread 30.4 ps, early end 11.9 ps under the plan); sign-off's latency 189.1 ps, skew 18.8 ps; the flow's early-against-late figure 164.1 to 214.8 ps | tile-i |
| Clock insertion and skew, routed top-l after the ECO's trim, estimate | at most 595 ps and 100 ps | top registers 505.5 to 589.7 ps, memories 510.6 to 566.2, tiles' registers 513.3 to 550.9 at SS, from each removed buffer's routed delay (before the trim 515.8 to 634.3) | top-l ECO |
| Clock insertion and skew from the top's clk port | at most 595 ps and 100 ps | after the tree 538.5 to 715.7 ps at SS (tiles 625.7 to 667.9); routed and flat, every register 550.8 to 984.9 ps, skew 359.4 ps, the north tiles' clk pins 140 to 190 ps after the south tiles', FAILS | top-k |
| Top setup and hold after the ECO, routed and extracted (flow's report) | no negative slack | SS setup -100.6 ps (TNS -0.99 ns, sample input ports), hold -16.9 ps (SS) and -26.8 ps (FF); 80 router violations, no antenna violation; FAILS | top-l ECO |
| Top setup and hold after the ECO's repair, global route estimate | no negative slack | SS setup -22.7 ps (one endpoint), hold -73.4 ps (SS) and -48.1 ps (FF); -130.0 ps and -35.4 ps before repair with the route stage's parasitics | top-l ECO |
| Top setup and hold, routed and extracted, no repair after global route | no negative slack | SS WNS -897.9 ps (2,348 endpoints), hold -144.0 ps (SS) and -142.7 ps (FF), FAILS | top-k sign-off |
| Top routing | no violation | 26,750 router violations after two rounds, FAILS; no antenna violation (check_antennas) | top-k |
| Top GDS | written | written, all 1,084,667 signal vias of the database in it | top-k |
| Top IR drop, DRC, LVS | 1.0% per rail (the top's share), no marker, no short | IR 1.46% VDD and 1.53% VSS at 241.5 mW (TT, estimate); DRC 4,285 markers in 16 rules on 287 of 1,431 windows; LVS 1,039 shorts; FAILS | top-k sign-off |
| Flat timing across the hierarchy | no negative slack | stall +359.3 ps and tile reset +379.5 ps at SS; broadcast into the tiles -691.2 ps at SS; hold at FF -150.1 ps on the stall, -131.1 ps on the broadcast, FAILS | top-k |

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
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan checks on the final databases, the scan shift and flat timing, with independent steps side by side at fixed thread counts (at most 14 threads); not yet measured in one run; by the stage times of top-l more than five hours on 15 cores |
| `make handoff`, `make handoff-selftest` | the views of both levels for chip integration in `build/handoff/` (GDS, databases, netlists, SPEF by corner, SDC by mode, LEF and Liberty at three corners), each read back by the tool that consumes it, about six minutes; and the read-backs on nine bad inputs |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- Top-l's ECO stage (clock trim, repair, incremental route) has run to its global route; its first detailed route stopped in round 2 on a pin without access point (DRT-1231), and the second one, stopped after round 8 at 77 violations, showed that more rounds do not mend what is left; the ECO's route now runs seven rounds (iterations 0 to 6), and its third pass left 80 violations, setup -100.6 ps at SS (sample input ports) and hold -26.8 ps at FF, extracted (runs/top-eco.rst). The final stage, the GDS, `signoff run`, the scan shift and flat timing of top-l have not run, so DRC, LVS, IR drop, routed timing and the routed clock of the revised floorplan are not yet measured.
- From top-k, not yet repeated on a routed top-l: static IR drop 1.46% VDD and 1.53% VSS against 1.0% (the clock buffers are now centred on the M5 straps); DRC 4,285 markers; LVS 1,039 shorts; SS setup -897.9 ps and FF hold -142.7 ps; every register 550.8 to 984.9 ps; port registers spread 156.5 ps against 47.2 ps.
- The top's clock: the tree stage's padding measures with both corners loaded and overshoots; the ECO stage's trim corrects it on the routed top, and the tree stage itself still pads to the two-corner arrivals. The fill slots' branch, which has no padding, ends the tree at 589.7 ps (estimate), 6 ps inside the 595 ps limit.
- The route stage runs without repair after global route: the run with repair (`ROUTE_REPAIR = 1`) crashed in the router's pin access (signal 11) during the third incremental global route. The ECO stage repairs instead, and its detailed route reroutes the whole die in its first rounds (about 30 minutes a round with 14 threads), so `make signoff` from a clean checkout is estimated at more than the five hours asked for; it has not been measured in one run.
- Scan ports in func now keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The router's last violations on the top are M5 "Rect Only" markers on the clock trunk and tile H nets (69 of the route stage's 76), whose rule doubles the wire width: the wide wire's joints at its vias are not rectangles, which M5 requires. The fix, the double width kept off M5, needs a new tree and route of the top.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean checkout, then `make handoff`, and a top whose `signoff run` passes; the top has not been signed off since the floorplan revision. `make handoff` has run only on copies of top-k's and tile-h's databases (22 read-backs pass), so no hand-off view of a signed-off top exists.
