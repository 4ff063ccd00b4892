# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-l), 523.8 x 261.9 um: the map macros at the west end, eight tiles in two rows around the spine, the register files at the east end](runs/top_route_l.png)

**Status: not signed off, not released.** The tile is signed off: `signoff run` of the routed tile gives SIGNOFF PASS (tile-i, 28 checks). The top is not. Run top-l, with the map macros at the west end, went through its ECO stage, the final stage and `signoff run` (runs/top-signoff.rst): 18 checks pass, and setup misses by 88.4 ps at SS and hold by 26.8 ps at FF. Nine clock trunk and tile H nets are open, and nearly all routing, DRC, LVS and parasitics markers lie on them, because their rule doubled the wire width, which the deck does not allow. The tree stage now keeps the layers' own width, and the ECO repairs the slews of its hold buffers. Run top-m, built with these changes, routed with no overflow and 8 router violations, all at the map macros' pin edges (runs/top-signoff.rst); its ECO, final stage and sign-off had not finished at this commit, and its floorplan predates the last fix (the map macro banks one row apart). Figures are from the runs named in the table, with the flow of commit `56d9c11` for top-l and of commit `99c48c5` for top-m. Release 1.0 has not been made (see Release 1.0). CI (`make test`) passed after the landing of `56d9c11` (19 minutes).

## RTL freeze

The RTL was frozen at commit `e6cce87`. The testbench's new mid-traffic core reset then showed that a two-cycle reset let the sample, fill, ray request and retire ports take or offer a transfer in the reset's first cycle, against the Interface chapter, and commit `08cd071` closes those ports with the synchronized reset. The RTL is frozen again at `08cd071`. Later changes go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the tile and top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs | all runs | tile final netlist 10 of 10; top final netlist 20 of 20 (top-l), after the testbench's ray unit model stopped taking the scan probe's toggles as requests (the first run read 998 groups per 1,000 cycles on the workload, runs/top-signoff.rst) | tile-i, top-l |
| Line and branch coverage | 90% | 99.3% and 99.0% | top, commit `08cd071` |
| Mutants caught | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 19 of 20 | same, tile-i |
| Tile size | about 24,000 cells | 20,541 synthesized, 22,603 after routing | tile-i |
| Tile utilization, square | 58% | 57.9% after routing, 76.95 um square (5,921.3 um2, goal 5,930) | tile-i |
| Tile setup at SS, 0.943 ns, routed, extracted | no negative slack | WNS +28.5 ps | tile-i sign-off |
| Tile hold at FF, routed, extracted | no negative slack | +7.5 ps | tile-i sign-off |
| Tile routing | no violation | 0 router violations, 0 DRC violations, LVS clean | tile-i sign-off |
| Tile static IR drop | 1% (the tile's share) | 0.39%, 11.42 mW at TT on the workload | tile-i sign-off |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | PASS, 28 checks, 18 minutes (tile-h passed before with the first tree) | tile-i |
| Top `signoff run` | SIGNOFF PASS | FAIL, 18 checks pass; gatesim and power pass in a second run after the testbench's fix; routing, DRC, LVS, parasitics, IR, slack, clocks, electrical and record miss (runs/top-signoff.rst) | top-l sign-off |
| Scan shift, every chain | pass | tile routed 16 of 16; top routed 176 of 176, through the routed tiles | tile-i, top-l |
| SLVT share | at most 32% | tile 10.9%, top's own cells 10.4% | tile-i, top-l |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-h, top-h |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top setup at SS, after placement, ideal clocks | no negative slack | WNS +1.0 ps | top-j |
| Top outline and floorplan | 2:1, at most 137,200 um2, channels at most 10 um, pin sides, R0/MX rows, map macros west of the tile span | 523.8 x 261.9 um (137,180 um2), channels 5.4 um, spine 105.84 um; floorplan check 12 of 12 on the final database | top-l |
| Top global route | no overflow | 0 in the route stage (top-n and top-m; top-l 1 after ten rounds) | top-n |
| Top detailed route | no violation | 0 router violations after 17 of 20 rounds, 0 antenna violations (top-m: 8 at the map macros' pin edges, 4 of them at abutting banks, now one row apart; top-l: 76, 71 on the double-width trunk) | top-n, route stage without repair |
| Clock insertion and skew, tree stage estimate | at most 595 ps and 100 ps | every register 566.6 to 668.8 ps at SS in the stage's two-corner session (498.1 to 609.5 ps read with the slow corner alone), tile clk pins 404.9 to 405.7 ps, FAILS | top-l |
| Tile clock tree | 165 to 200 ps at SS, spread at most 35 ps | the view's clock tree paths 153.1 to 183.5 ps (spread 30.4 ps, early end 11.9 ps under the plan); sign-off's latency 189.1 ps, skew 18.8 ps; the flow's early-against-late figure 164.1 to 214.8 ps | tile-i |
| Clock insertion and skew, routed top after the ECO's trim, estimate | at most 595 ps and 100 ps | top-n: top registers 507.8 to 635.9 ps, tiles' registers 585.9 to 625.6 ps at SS, FAILS: the tree stage padded every branch to one gate copy's leaf that reached registers 79 um apart, which the tree stage now splits (a trial of the tree stage moved the tile clk pins from 482 to 420 ps); top-m 492.3 to 580.2 ps; top-l 505.5 to 589.7 ps | top-n ECO |
| Clock insertion and skew from the top's clk port, routed and flat | at most 595 ps and 100 ps | every register 406.9 to 564.4 ps at SS, skew 101.2 ps, FAILS by 1.2 ps; 281.8 to 398.5 ps at FF, skew 77.5 ps; read with nine trunk and tile H nets open (top-k: 550.8 to 984.9 ps, skew 359.4 ps) | top-l sign-off |
| Top setup and hold, routed and extracted | no negative slack | SS setup -88.4 ps (55 endpoints, TNS -0.89 ns, sample input ports behind two hold buffers), hold -28.5 ps (SS) and -26.8 ps (FF, 246 shift paths); FAILS (top-k: -897.9 ps and -142.7 ps) | top-l sign-off |
| Top setup and hold after the ECO's repair, global route estimate | no negative slack | top-n: SS setup -123.7 ps (a sample input through three hold buffers), hold -68.7 ps (SS) and -44.1 ps (FF); top-m +46.9 ps, -65.4 ps and -45.6 ps; top-l -22.7 ps, -73.4 ps and -48.1 ps | top-n ECO |
| Top routing | no violation | 80 router violations after the ECO's route; sign-off finds 9 trunk and tile H nets open and 200 markers, 192 of them on those nets; FAILS (top-k: 26,750 router violations) | top-l sign-off |
| Top GDS | written | written, all 835,011 signal vias of the database in it | top-n (route stage database) |
| Top IR drop, DRC, LVS | 1.0% per rail (the top's share), no marker, no short | IR 1.11% VDD and 1.05% VSS at 234.7 mW (TT, estimate), worst at the east end's register files; DRC 74 markers in 7 rules on 287 of 1,431 windows, 72 at the double-width trunk; LVS 2 shorts and 9 opens; FAILS (top-k: 1.53%, 4,285 markers, 1,039 shorts) | top-l sign-off |
| Flat timing across the hierarchy | no negative slack | setup at SS: stall +412.1 ps, tile reset +444.0 ps, broadcast -72.1 ps (5 endpoints behind the open trunk), all -94.4 ps; hold at FF: stall +114.7 ps, tile reset +33.3 ps, broadcast +12.8 ps, from the tiles -26.5 ps; FAILS (top-k: broadcast -691.2 ps) | top-l sign-off |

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
| `make handoff`, `make handoff-selftest` | the views of both levels for chip integration in `build/handoff/` (GDS, databases, netlists, SPEF by corner, SDC by mode, LEF and Liberty at three corners), each read back by the tool that consumes it, about seven minutes on top-l; and the read-backs on nine bad inputs |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- The top is not signed off. Its misses stand in `signoff/pending` with top-l's figures (runs/top-signoff.rst). Nine clock trunk and tile H nets were left open by the router, and they carry nearly all routing, DRC, LVS and parasitics markers: their rule doubled the wire width, which the technology's width tables and the DRC deck do not allow on M2 to M7. The tree stage now keeps the layers' own width with double spacing from M4 up. Top-m, routed with this rule, has no violation on those nets; 8 remain at the map macros' pin edges, 4 of them where the banks of a block abutted, which now stand one row apart.
- Setup at SS misses by 88.4 ps on the sample input ports, behind hold buffers of the ECO whose nets were never repaired for slew (391 ps against 320). The ECO now repairs those nets after hold repair, with the hold buffers held, but on placement estimates: top-m's ECO still showed one hold buffer at 500 ps of slew once globally routed (38 slew misses in all, top-l 83), so a slew repair on the global route's parasitics is still to be added. Hold at FF misses by 26.8 ps on 246 shift paths, where the ECO's hold repair reached its cap of 2%; the cap is now 4%.
- Static IR drop reads 1.11% on VDD and 1.05% on VSS against the top's 1.0%, worst at the register files at the east end (top-l). Their supply pins now meet M5 straps every 1.8 um instead of 5.4 um (2.5 times the vias in the floorplan database); no IR analysis has run on a top with them.
- The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that the seeds draw. With the latencies that the stitched netlist's run drew before the testbench's fix, all legal (60 to 110 cycles), the design retired 768 groups in 770 cycles. No test holds the design to every legal latency sequence.
- Top-l's route stage ran without repair after global route: the run with repair (`ROUTE_REPAIR = 1`) crashed in the router's pin access (signal 11) during the third incremental global route, on a database whose trunk nets had the double width that the rules do not allow. It stays off until a route with the new trunk rule (at the layers' width) shows that the repair runs through; the ECO stage repairs instead. The ECO stage's detailed route rerouted the whole die in its first rounds (about 30 minutes a round with 14 threads). `make signoff` from a clean checkout has not been measured in one run; by the stage times (route 2 hours 15 minutes on top-m against 3 hours 51 minutes on top-l, ECO about two hours, top sign-off 1 hour 22 minutes, besides synthesis, placement and the tile) it takes more than the five hours asked for.
- Scan ports in func keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean checkout, then `make handoff`, and a top whose `signoff run` passes; the top has not been signed off since the floorplan revision. `make handoff` has run on top-l's and tile-i's databases: 19 of its 22 read-backs pass, and the three timing read-backs of the top's func views fail, because top-l's nine open clock nets have only part of their parasitics. No hand-off view of a signed-off top exists.
