# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-n, route stage), 523.8 x 261.9 um: the map macros at the west end, eight tiles in two rows around the spine, the register files at the east end](runs/top_route_n.png)

**Status: not signed off, not released.** The tile is signed off: `signoff run` of the routed tile gives SIGNOFF PASS (tile-i, 28 checks). The top is not. Run top-n, the committed flow from the floorplan with the trunk at the layers' width, the map macro banks one row apart and the register files' straps at 1.8 um, routed with no overflow and 0 router violations (runs/top-signoff.rst). Its ECO's detailed route stopped on a pin without access point, so `signoff run` ran on the route stage's database, without the ECO (59 minutes): 21 checks pass, and routing, DRC, LVS and parasitics are clean, where top-l failed all four. Timing is the route stage's, without repair: setup -137.9 ps at SS, hold -13.4 ps at FF; static drop on VSS is 1.057% against 1.0%; 7 clock pins exceed 60 ps of slew at TT; and the flat clock tree reaches 684.2 ps with 176.4 ps of skew, untrimmed, because the tree stage padded every branch to one long leaf. The tree stage now splits that leaf's registers, and the route stage repairs after global route again (`ROUTE_REPAIR = 1`). Run top-o, the committed flow from the tree stage, reached the route stage's database before detailed routing with setup +0.5 ps at SS and hold -3.5 ps at FF by the global route estimate (runs/runs.rst); its detailed route was ended by the session's stop, and `make -f flow/top.mk detail-route-again` starts it again from there. Figures are from the runs named in the table: top-n with the flow of commit `fc92dbd`, top-m of `99c48c5`, top-l of `56d9c11`; this README is of the commit that carries it. Release 1.0 has not been made (see Release 1.0). CI (`make test`) passed after the previous landing (`c43e5e9`, 880 s).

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
| Top `signoff run` | SIGNOFF PASS | FAIL, 21 checks pass; routing, DRC, LVS and parasitics clean on top-n (they fail only on their pending rows of top-l, since removed); IR, slack, clocks, electrical and record open; gatesim 20 of 20 (top-l: 18 pass, routing, DRC, LVS and parasitics failing) | top-n sign-off, route stage database without ECO, 59 minutes |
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
| Clock insertion and skew from the top's clk port, routed and flat | at most 595 ps and 100 ps | top-n without the ECO's trim: every register 507.8 to 684.2 ps at SS, skew 176.4 ps, FAILS; 366.8 to 447.8 ps at FF, skew 81.0 ps (top-l: 406.9 to 564.4 ps, skew 101.2 ps, with nine trunk nets open) | top-n sign-off, `make flat-timing` |
| Top setup and hold, routed and extracted | no negative slack | top-n's route stage, without ECO: SS setup -137.9 ps (385 endpoints, TNS -11.34 ns), hold -14.0 ps (SS) and -13.4 ps (FF); FAILS (top-l after its ECO: -88.4 ps, -28.5 ps and -26.8 ps) | top-n sign-off |
| Top setup and hold after the ECO's repair, global route estimate | no negative slack | top-n: SS setup -123.7 ps (a sample input through three hold buffers), hold -68.7 ps (SS) and -44.1 ps (FF); top-m +46.9 ps, -65.4 ps and -45.6 ps; top-l -22.7 ps, -73.4 ps and -48.1 ps | top-n ECO |
| Top routing | no violation | 0 router violations and sign-off's routing check clean (top-l: 9 trunk and tile H nets open, 200 markers) | top-n sign-off |
| Top GDS | written | written, all 835,011 signal vias of the database in it | top-n (route stage database) |
| Top IR drop, DRC, LVS | 1.0% per rail (the top's share), no marker, no short | IR 0.666% on VDD and 1.057% on VSS at 234.9 mW (TT, estimate), VSS worst at a memory clock buffer at the east end, FAILS by 0.057 points; DRC no rule beyond a stock block's; LVS clean (top-l: 1.11% and 1.05%, 74 DRC markers, 2 shorts and 9 opens) | top-n sign-off |
| Flat timing across the hierarchy | no negative slack | top-n's route stage, without ECO: setup at SS -137.9 ps in all, broadcast -36.2 ps, stall +435.2 ps, tile reset +375.0 ps, from the tiles +15.3 ps; hold at FF -10.6 ps in all and from the tiles, stall +89.6 ps, tile reset +11.4 ps, broadcast +16.0 ps; FAILS | top-n sign-off, `make flat-timing` |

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
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan checks on the final databases, the scan shift and flat timing, with independent steps side by side at fixed thread counts (at most 14 threads); not yet measured in one run; by top-n's stage times well over five hours on 15 cores |
| `make handoff`, `make handoff-selftest` | the views of both levels for chip integration in `build/handoff/` (GDS, databases, netlists, SPEF by corner, SDC by mode, LEF and Liberty at three corners), each read back by the tool that consumes it, about seven minutes on top-l; and the read-backs on nine bad inputs |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- The top is not signed off. Its misses stand in `signoff/pending` with top-n's figures (runs/top-signoff.rst), from its route stage database without the ECO: slack, electrical (333 slew misses at SS), clocks, IR on VSS, record, flat timing and the clock tree. Routing, DRC, LVS and parasitics passed there. The next run rebuilds the top from the tree stage, with the tree's new group split and repair after global route, through the ECO; by top-n's stage times that takes about five hours before sign-off.
- The sample input ports lose setup to hold buffers: top-n's ECO put three on `smp_data[18]` (517 ps at SS, the first driving 13.3 fF at 239.5 ps of slew), and its global route estimate read -123.7 ps at SS (top-l's sign-off -88.4 ps behind two). The ports' input delays are referred to a register that the tree clocks 73 ps before the sample registers at FF (runs/top-signoff.rst), which sets how much hold delay these paths need; why the repair's buffers cost that much more once routed has not been read. The ECO's second round now repairs slews against the global route (top-m: 38 misses to 0; top-n: 108 to 46).
- Static IR drop on VSS reads 1.057% against the top's 1.0%, at a memory clock buffer beside the register files at the east end (top-n). The register files' M5 straps at 1.8 um took VDD from 1.11% to 0.666%.
- The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that the seeds draw. With the latencies that the stitched netlist's run drew before the testbench's fix, all legal (60 to 110 cycles), the design retired 768 groups in 770 cycles. No test holds the design to every legal latency sequence.
- Repair after global route (`ROUTE_REPAIR = 1`) is on again: on top-m's tree with the trunk at the layers' width it ran through in 1 hour 10 minutes (46 minutes of hold repair), where top-l had crashed with the double-width trunk; top-n was routed before the change. The ECO's detailed route stopped on top-n in its first round on a pin without access point (DRT-1231), now listed in `flow/shr_top/eco_access_pins.txt`. `make signoff` from a clean checkout has not been measured in one run. By stage times (top-n: floorplan and placement 16 minutes, tree 8, route 2 hours 38 minutes, ECO to global route 35 minutes; ECO detailed route about 1.5 hours on top-l; sign-off 59 minutes; repair after global route about an hour more; the tile beside) it takes well over the five hours asked for. Cutting it needs one detailed route fewer, for example the ECO's repairs made at global route ahead of a single detailed route, which has not been tried.
- Scan ports in func keep a tenth of the period outside (the shift mode keeps half of its 5 ns period): half the period left the tiles' `scan_out` paths 133 to 228 ps short across the spine, for data that nothing reads with `scan_en` low. The change follows the requirements' scan shift rate and is recorded in the func constraints.
- The tile's DEF marks its pin-edge blockage both soft and partial, which `read_def` refuses (DEFPARS-6543); the hand-off copy keeps only the partial density.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean checkout, then `make handoff`, and a top whose `signoff run` passes; the top has not been signed off since the floorplan revision. `make handoff` has run on top-l's and tile-i's databases: 19 of its 22 read-backs pass, and the three timing read-backs of the top's func views fail, because top-l's nine open clock nets have only part of their parasitics. No hand-off view of a signed-off top exists.
