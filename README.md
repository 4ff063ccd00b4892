# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Global route congestion of the placed top, 494 x 247 um: eight tiles in two rows around the spine of map macros](runs/top_congestion_e.png)

**Status: not signed off.** RTL is frozen at commit `e6cce87` (see below). The first full pass reached the routed tile with its GDS, views and sign-off run, and the placed top. The top does not route yet: its global route still overflows (143,348 after three rip-up rounds, run top-e), so it has no routed database, GDS or extracted timing, and every layout and timing check of its sign-off run errors for want of them. Figures below come from the runs named in the table and recorded in `runs/`: the top's placement and global route (top-e) from the flow of commit `7cf9820`, the routed tile (tile-g) and both sign-off runs from that of commit `1f5fabd`. CI (`make test`) was last seen green on commit `0cdf0db`, in about 15 minutes.

## RTL freeze

The RTL is frozen at commit `e6cce87`, the change that the top's first global route called for (the window in map order from one broadcast register). Later changes to it go in as ECOs, with the frozen RTL and scripts left as they are. Coverage is part of CI (`make bench-top`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | `signoff run` of the top, bench |
| Sample to ray request, no contention | at most 13 cycles | 13 | same |
| Bit-exact against the model | all runs | 10 of 10 top runs, tile bench at F = 3, 4 and 5 | same, `make tile-bench` |
| Gate-level runs on the top's synthesized netlist | all runs | 10 of 10 | `signoff run` of the top, gatesim |
| Line and branch coverage | 90% | 99.3% and 99.0% | same, coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | same, mutants |
| Tile size | about 24,000 cells | 20,541 synthesized, 21,339 placed | tile-f |
| Tile utilization, square | 58% | 57.6%, 74.79 um square | tile-f |
| Tile setup at SS, 0.943 ns, routed, extracted | within 5% of the period | WNS -18.8 ps, TNS -0.115 ns | tile-g |
| Tile hold at FF, routed, extracted | 0 (10 ps margin in the flow) | +3.5 ps | tile-g |
| Tile clock insertion and spread at SS | see the top's budget | 194 to 262 ps, spread 68 ps | tile-g |
| Tile routing | no violation | 1,030 router violations after six rounds, 1,017 at the pin edge; no antenna violation | tile-g |
| Tile GDS | every via streamed | all vias of the DEF in the GDS | tile-g |
| Tile `signoff run`, func and shift, SS and FF, with SPEF | SIGNOFF PASS | FAIL: 19 checks pass; slack, electrical, routing, LVS, gatesim, power and IR fail (see `signoff/pending`) | tile-g |
| Top `signoff run` | SIGNOFF PASS | FAIL: lock, size, design, bench, coverage, mutants and goals pass; the rest need the routed top | top-e |
| Tile utilization after routing | 58% | 61.2% without fill, FAILS | tile-g |
| Scan shift, every chain | pass | tile routed 16 of 16; top 176 of 176 on the earlier placed top | tile-g, top-c |
| SLVT share | at most 32% | tile 9.7%, top 6.8% | tile-f, top-e |
| Scan chains | at most 300 flops | tile 16 of 166 to 167, top 48 of 82 to 275 | tile-f, top-e |
| Top's own size | plan 34,000, bar 51,000 synthesized | 46,620 synthesized (46,599 as sign-off counts) | top-d |
| Top setup at SS, after placement, ideal clocks | within 5% of the period | WNS -6.9 ps, TNS -0.019 ns | top-e |
| Top hold at FF, ideal clocks | 0 | -14.4 ps, repaired only after the tree | top-e |
| Top outline and floorplan | 2:1, channels at most 10 um, pin sides, R0/MX rows | 493.6 x 246.8 um, channels 5.4 um, spine 95 um, all eight checks pass | top-e |
| Top global route | no overflow | 143,348 after three rounds, FAILS | top-e |
| Top clock tree, insertion 595 ps and skew 100 ps through the tiles | see the specification | not measured: the stage stopped (clock gates on the macro tree, enables at -556 ps) | runs/top-clock.rst |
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
| `make tile-place`, `make top-synth`, `make top-place` | flow stages through placement; the tile's stages rerun when the content of their inputs changes, the top's when their inputs are newer |
| `make -f flow/common.mk DESIGN=shr_tile cts route final views` | the tile from its clock tree to GDS and its views for the top |
| `make -f flow/top.mk congestion cts route final` | the top's global route check, clock tree, routing and GDS |
| `make signoff` | both levels to GDS, `signoff run` of each, the floorplan check on the final databases, the scan shift and flat timing; hours, and today it stops at the top's route stage (overflow) |
| `make scan-shift`, `make scan-shift-selftest` | scan shift through every chain of the routed levels, and its failing inputs |
| `make flat-timing` | flat timing and clock insertion and skew across the hierarchy, from the sign-off runs' netlists and parasitics |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |


## Open items

- The top does not route: global route still overflows by 143,348 (top-e), in the spine band between the macro row and the south tiles. Its cause is open (runs/top-spine.rst). With no routed top there is no top GDS, extraction, timing with parasitics, IR drop, DRC, LVS, flat timing or clock insertion and skew through the tiles; these stand in `signoff/pending`.
- The top's clock tree stage puts the 104 clock gates on the macro tree that it balances to the tiles' insertion, and their enables then miss by up to 556 ps (runs/top-clock.rst).
- The tile's detailed route leaves 1,030 violations after six rounds, nearly all within 10 um of its pin edge (runs/tile-route.rst). Its setup is -18.8 ps at SS after extraction, and its utilization after routing is 61.2% against 58 +- 2.
- The tile's sign-off run (runs/signoff.rst) gives SIGNOFF FAIL with 19 checks passed. It fails slack (-18.8 ps), electrical (14 slew misses), routing and LVS (the pin-edge violations), and gatesim, power and IR drop, which all stop on the testbench's check that `scan_out` stays low, a check that the stitched chains break in the final netlist. Three tile mutants survive (runs/signoff.rst).
- One mutant survives: it changes `cfg_rdata` only while `cfg_ack` is low, where the interface leaves the value undefined (see the Verification chapter).
- The scan shift simulation of the top was run on the earlier placed top (176 of 176 chains), not on a routed top.
