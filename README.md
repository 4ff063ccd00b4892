# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Routed top (top-j), 523.8 x 261.9 um: eight tiles in two rows around the spine of map macros, after two rounds of detailed routing](runs/top_route_j.png)

**Status: not signed off.** The tile is signed off: `signoff run` of the routed tile (run tile-h) gives SIGNOFF PASS. The top is not. Its latest pass, top-j, has a taller spine (105.84 um; die 523.8 x 261.9 um), the project's own clock trunk and a first, dirty detailed route: global route left 1,981 of overflow after ten rounds, timing was not repaired after global route (each incremental global route after repair ran over half an hour), and detailed routing stopped after two rounds with 25,902 violations (runs/top-route.rst). Figures below come from the runs named in the table and recorded in `runs/`, made with the flow of the commit that carries this README and the RTL of commit `08cd071`. CI (`make test`) was last seen green on commit `814d6b6`, in 13 minutes, and passed again after the last landing (`6db7528`, 15 minutes).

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
| Top `signoff run` | SIGNOFF PASS | OPEN on top-h after its clock tree: lock, size, design, bench, coverage, mutants and goals pass; not run on the routed top-j (`signoff/pending`) | top-h |
| Scan shift, every chain | pass | tile routed 16 of 16; top 176 of 176 after its clock tree, through the routed tiles | tile-h, top-h |
| SLVT share | at most 32% | tile 10.4% | tile-h |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-h, top-h |
| Top's own size | plan 34,000, bar 51,000 synthesized | 45,285 synthesized | top-h |
| Top setup at SS, after placement, ideal clocks | no negative slack | WNS +1.0 ps | top-j |
| Top outline and floorplan | 2:1, channels at most 10 um, pin sides, R0/MX rows | 523.8 x 261.9 um, channels 5.4 um, spine 105.84 um | top-j |
| Top global route | no overflow | 3,797 after three rounds at placement, 1,981 after ten in the route stage, FAILS | top-j |
| Clock insertion and skew from the top's clk port | at most 595 ps and 100 ps | after the tree 538.5 to 715.7 ps at SS (tiles 625.7 to 667.9); routed 526.4 to 856.3 ps, skew 329.9 ps, FAILS | top-j |
| Top setup and hold, routed and extracted, no repair after global route | no negative slack | SS WNS -559.4 ps, hold -119.5 ps (SS) and -112.1 ps (FF), FAILS | top-j |
| Top routing | no violation | 25,902 router violations after two rounds, FAILS; no antenna violation (check_antennas) | top-j |
| Top GDS | written | written, every signal via of the database in it | top-j |
| Top IR drop, DRC, LVS, `signoff run` on the routed top | see the specification | not run this session | |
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
| `make -f flow/top.mk congestion cts route final picture` | the top's global route check, clock tree, routing, GDS and a picture of the routed top |
| `make -f flow/top.mk detail-route-again` | the top's detailed route again from the database saved after global route |
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan check on the final databases, the scan shift and flat timing; hours, and the top's part is not yet clean (see the open items) |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- The top's routing (top-j, runs/top-route.rst): 25,902 router violations after two rounds of detailed routing, from 1,981 of global route overflow, mostly at the macro row's south edge and in the north band. Timing and antennas were not repaired after global route, since each incremental global route after repair ran over half an hour; repair belongs in an ECO stage on the routed database. The route stage moves the memories (12 nm) and tiles (36 to 72 nm) onto the tracks; the floorplan should place them there.
- The top's clock (runs/top-clock.rst): the project's own trunk brought the registers to 626 to 692 ps at SS between the 1st and 99th percentile after the tree, but the routed tree spreads 526 to 856 ps, against 595 and 100 ps. The copied clock gates' scan-enable pins hang on one net that spans the die (6.6 ns of slew): they need the scan-enable tree.
- Port paths from the scan_in ports into the north tiles miss setup by about 100 ps: their budget counts from the registers' mean arrival while the tile clock pins are 200 ps earlier, and the paths cross a south tile.
- No sign-off run, IR drop, DRC, LVS, flat timing or scan shift on the routed top this session; all stand in `signoff/pending`.
- One mutant survives at each level, in control logic, where no test can show it (Verification chapter).
