# Adamello-SHR

Adamello-SHR is the hybrid shadow resolver of a shader core: it filters eight screen samples per clock against a double-buffered shadow map with a percentage-closer filter, sends an occlusion ray for every sample whose class is enabled for rays, merges the returned visibilities in a 128-group reorder buffer and retires the groups in order. It is written in SystemVerilog and hardened on ASAP7 at 1.06 GHz in two levels: the filter tile `shr_tile`, placed eight times, and the top `shr_top` with the feeders, the reorder buffer and 13 SRAM macros.

![Placed top, 501 x 251 um: eight tiles in two rows around the spine of map macros](runs/top_place.png)

**Status: not signed off.** The RTL, model, testbench and protocol models are complete, and both levels are placed at the real clock with ideal clocks, but the top's spine does not yet route. The clock trees, routing, GDS and the sign-off runs of both levels are open. Figures below come from commit `0cdf0db` and the runs named in the table; the runs are recorded in `runs/`. `make test`, the CI run, took about 19 minutes on 15 cores from a clean checkout of that commit.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, coherent footprints, one ray per group | 1,000 groups per 1,000 cycles | 1,000 | bench `+test=workload` |
| Sample to ray request, no contention | at most 13 cycles | 13 | bench `+test=workload` |
| Bit-exact against the model | all runs | 10 of 10 runs pass | `make bench-top` |
| Line and branch coverage | 90% | pass | `make bench-top` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `make bench-top` |
| Tile setup at SS, 0.943 ns, after placement | within 5% of the period | WNS -7.6 ps, TNS -0.26 ns | tile-e |
| Tile hold at FF, ideal clocks | 0 | +4.9 ps | tile-e |
| Tile size | about 24,000 cells | 22,575 synthesized, 23,458 placed | tile-e |
| Tile utilization, square | 58% | 57.7%, 76.68 um square | tile-e |
| SLVT share | at most 32% | 12.6% in the tile | tile-e |
| Scan chains | at most 300 flops | 16 tile chains of 166 to 167 | tile-e |
| Top's own size | plan 34,000, bar 51,000 synthesized | 48,708 without buffers and ties | top-b |
| Top setup at SS, 0.943 ns, after placement | within 5% of the period | WNS -20.5 ps, TNS -0.094 ns | top-c |
| Top global route | no overflow | total overflow 217,304, the spine saturated on M2, M4 and M6 | top-c |
| Top outline and floorplan | 2:1, channels at most 10 um, pin sides, R0/MX rows | 501.1 x 250.6 um, channels 5.4 um, spine 95 um, all seven checks pass | top-c |
| Top scan chains | at most 300 flops | 48 chains of 82 to 298 | top-c |
| Hold at FF | 0 | top -16.2 ps with ideal clocks, not yet repaired | top-c |
| Clock insertion (595 ps) and skew (100 ps), IR drop (1.0% per level), DRC, LVS | see the specification | not yet run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `shr_pkg.sv` holds the constants |
| `sim/` | behavioural models of the two SRAM macros, for simulation only |
| `tb/` | top testbench, tile testbench, four-state testbench, a behavioural clock-gate model for the project's own Verilator runs |
| `model/` | reference model (`shr_model.py`) and case generator (`gen_cases.py`) |
| `tests/cases/` | test cases written by the generator |
| `formal/` | Murphi models of the ray link and reorder buffer protocol |
| `flow/` | synthesis settings, Tcl stages, constraints by mode |
| `signoff/` | sign-off configuration and locked limits of each level |
| `doc/` | specification, interface, integration notes, protocol model, design review |
| `runs/` | table and records of the runs |

## Use

The tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which is the project's sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test and case check, testbench with coverage and mutants, tile bench at three footprints, four-state run, tile flow through placement, floorplan check, early sign-off of both levels |
| `make cases` | writes the test cases again from the model |
| `make model` | runs the Murphi models and their failing variants (outside CI, about seven minutes) |
| `make tile-place`, `make top-synth`, `make top-place` (top figures come from `make -f flow/top.mk place`) | flow stages; a stage reruns when the content of its inputs changes |
| `make bench-top` | `signoff run` of the testbench, coverage and mutants |

## Open items

- The top's placement stage stops after writing its database, in the global-route congestion step (a missing MIN_CLK_ROUTING_LAYER setting), so no congestion map of the top exists yet.
- Clock trees, routing, antenna repair, fill, GDS and the tile's routed abstract, and a whole `signoff run` of both levels in both modes.
- Flat timing across the hierarchy, the scan shift simulation, IR drop and the other targets that the sign-off command does not measure.
- The tile's worst setup paths at placement are the scan enable pins, about 8 ps short.
- One mutant survives: it changes `cfg_rdata` only while `cfg_ack` is low, where the interface leaves the value undefined (see the Verification chapter).
