Verification
============

The reference model (``model/shr_model.py``) is the definition of correct results: tile results, ray requests and retired groups, bit-exact. The case generator (``model/gen_cases.py``) writes each test case's inputs and expected outputs into ``tests/cases``, and the testbenches compare the design against them. The top-level testbench was written from the Interface chapter by an engineer who did not write the RTL.

Top-level testbench
-------------------

``tb/shr_top_tb.sv`` drives the sample and fill links, models the ray unit (each request returned once, 60 to 110 cycles after it was accepted, at most one return per cycle) and checks every ray request and every retired group against the case files. The ray unit returns the visibility ((tag & 0xFF) ^ 0x5A ^ (lane x 0x11)) & 0xFF. It is run by ``signoff run`` with Verilator, once for each of these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it exercises
   * - ``workload``
     - workload
     - four screen tiles of coherent groups with at most one ray per group, ready always high; prints ``FIGURE groups_per_kcycle`` and ``FIGURE max_ray_latency_cycles``, and gives the activity for power
   * - ``edges``
     - edges
     - map-edge footprints, depth-range ends with extreme gradients, saturation, the shared-window and diagonal groups, biased taps at the compare boundary, multi-beat groups, and a third short screen tile whose lanes sit exactly on the ambiguity margin and one step past it (1, 2, 3, 4, 8, 9 and 16 blockers, and an all-zero block)
   * - ``random``
     - random
     - random samples with random back-pressure on every link
   * - ``bursts``
     - bursts
     - every lane rayed with ``ray_req_ready`` held low for hundreds of cycles
   * - ``stalls``
     - random, workload
     - ``ret_ready`` dips at shifting offsets, the reorder buffer filled to its reserve, a buffer swap while stalled, ``ret_ready`` low only while the output is empty
   * - ``late_fill``
     - edges
     - fills that complete after their samples are offered, samples right after reset
   * - ``core_reset``
     - random
     - core resets of two to forty cycles in mid-fill and mid-traffic with rays outstanding, accesses in the first cycle after reset, and last a two-cycle reset in mid-traffic with a fill beat and a group offered in the first cycle after it
   * - ``cfg_reset``
     - random
     - register port resets in mid-traffic and mid-handshake
   * - ``registers``
     - edges
     - reset values, every writable bit, unlisted addresses, write-1-to-clear, accesses across a core reset
   * - ``stray``
     - random
     - stray and duplicate ray returns
   * - ``window_rate``
     - workload
     - groups of 1, 2, 3, 5 and 8 windows (24 of each) regrouped from the case's unrayed lanes, with RAY_ENABLE at 0 and maps 0 and 1 filled first, each group of k windows after the fourth of its count accepted exactly k cycles after the one before, and the bench's window rules checked against the model's beat count of every group in ``edges`` and ``workload``

Every run starts with a scan probe. During the first 304 cycles of the power-up reset ``scan_en`` is high and a single one is shifted into every ``scan_in``. A chain stitched in a netlist then shows both levels on its ``scan_out`` bit, while the RTL ties every bit low. From then on every bit that did not toggle must stay low, so the RTL keeps the full check. The ray unit model takes no request while ``scan_en`` is high, because the probe shifts through the ray request register of a netlist: on top-l's netlists it took 55 such toggles as requests made before the reset, drew a return latency for each, and every later ray then returned at another time than in the RTL run (runs/top-signoff.rst). A bit tied high in a scratch copy of the tile failed at edge 307. The bench reports a run as passed only when its last line is ``BENCH PASS``. The two-cycle reset at the end of ``core_reset`` failed on the RTL of commit e6cce87: the ready and valid registers of the four ports cleared only at the end of the synchronized reset's first cycle, so a fill beat offered in the first cycle after ``rst_n`` rose was taken and then lost, and a stale ray request was offered inside the hold-off. The ports are now closed by the synchronized reset itself (commit 08cd071), and the run passes. The ``window_rate`` run fails on the feeder of commit 2ddef7d, which held a group of k > 1 windows for k + 1 cycles (groups of 2, 3, 5 and 8 windows accepted 3, 4, 6 and 9 cycles apart). While the design was written, 21 faults planted in a behavioural stand-in of the top were each reported by the bench.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - model self-test and case check
     - ``make check-cases``
     - ties rounded half up in the model; four flipped bits in a case file
   * - tile bench at F = 3, 4 and 5
     - ``scripts/run_tile_bench.sh``
     - a corrupted expected word; windows in the old window order (F = 4, first mismatch at vector 18)
   * - four-state run, no control output unknown after reset
     - ``scripts/run_xcheck.sh``
     - an undriven ``ret_ready`` (build define ``XCHECK_FLOAT_RET_READY``)
   * - protocol models
     - ``make model``
     - each failing variant (short hold-off, small reserves, retire in the merge cycle) is run and must fail
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py``
     - an unplaced database; a settings file with 50% utilization; the placed tile of tile-h against a 50% setting (54.9%, at most 52 before the tree); the routed tile of tile-g (61.2%)
   * - scan shift through every chain (tile 16, top 48 plus 128 through the tiles)
     - ``make scan-shift``
     - a bypassed flop, an unknown SI, a chain length off by one and a missing chain report (``make scan-shift-selftest``)
   * - flat timing across the hierarchy at SS and FF (all paths, tile inputs and outputs, stall, tile reset, broadcast)
     - ``make flat-timing`` (``scripts/flat_timing.sh slack``)
     - a missing tile netlist; a tile netlist without the tile module; a least-slack limit of 200 ps
   * - clock insertion (at most 595 ps) and skew (at most 100 ps) from the clk port to every register of the hierarchy
     - ``make flat-timing`` (``scripts/flat_timing.sh clock``)
     - a missing tile netlist; an unbuffered top clock net (insertion 45 ns)

Mutants and coverage
--------------------

Coverage and mutants are judged by ``signoff run``. At commit 08cd071 the top's run covered 99.3% of lines and 99.0% of branches and caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The one survivor loads ``cfg_rdata`` while the core is in reset with a handshake waiting. It changes ``cfg_rdata`` only while ``cfg_ack`` is low, where the Interface chapter does not define it, so no test can fail on it.

The tile's run caught 30 of 30 and 19 of 20. Two mutants of the classify stage's excess sum (bit 5 inverted, bit 10 stuck at 0) change a class only when the excess is exactly 0 or -32, which no lane of the earlier cases reached. The exact-margin lanes of ``edges`` catch both. The survivor holds ``rst`` at 0 in the ``last_q`` pipeline. ``valid_q`` and ``last_q`` shift together, and ``rst`` still clears ``valid_q``, so a stale ``last_q`` bit only ever stands beside a low ``res_valid``. The top reads ``res_last`` only together with ``res_valid``, and the Interface chapter clears only the valid bits on ``rst``, so no test can fail on it.

Known weaknesses
----------------

* The protocol models are far smaller than the design (four slots and two lanes against 128 and eight). Their results carry over only through the lag and latency arguments in the Protocol model chapter.
* A duplicate ray return that arrives after its slot was reallocated with the same lane rayed is merged and cannot be told from a real one. The ray unit must return each request once.
* The bench's slot-reuse path (a slot reused while its old group waits in the retire output) was never exercised.
* Configuration writes during traffic are specified as free in order and are not checked against the model.
* The scan probe flushes a chain of up to 300 flops only in the ``clk`` domain. The top's ``cfg_clk`` chain sees about 76 of its cycles, so in a top netlist it is found by its contents toggling, not by a full flush.
* The probe adds 304 cycles of reset to every run, which lengthens the workload run from 1,977 ns to 2,265 ns and lowers the average power taken over the whole run.
* The scan shift simulation has run on the routed tile (16 of 16 chains, tile-i) and on the routed top, through the routed tiles (176 of 176, top-l).
* The workload's figure of 1,000 groups per 1,000 cycles holds for the ray latencies that its seeds draw. Retirement is in order, so a ray whose latency exceeds every earlier one inside the measured window delays the output stream for good. With the latencies that top-l's netlist runs drew before the ray unit model ignored the scan probe, all between 60 and 110 cycles, the design retired 768 groups in 770 cycles (998 per 1,000). No run holds the design to every legal latency sequence.
