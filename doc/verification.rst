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
     - map-edge footprints, depth-range ends with extreme gradients, saturation, the shared-window and diagonal groups, biased taps at the compare boundary, multi-beat groups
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
     - core resets of two to forty cycles in mid-fill and mid-traffic with rays outstanding, accesses in the first cycle after reset
   * - ``cfg_reset``
     - random
     - register port resets in mid-traffic and mid-handshake
   * - ``registers``
     - edges
     - reset values, every writable bit, unlisted addresses, write-1-to-clear, accesses across a core reset
   * - ``stray``
     - random
     - stray and duplicate ray returns

The bench reports a run as passed only when its last line is ``BENCH PASS``. While the design was written, 21 faults planted in a behavioural stand-in of the top were each reported by the bench.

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
     - an unplaced database; a settings file with 50% utilization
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

Coverage and mutants are judged by ``signoff run``. The last run caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The one survivor loads ``cfg_rdata`` while the core is in reset with a handshake waiting. It changes ``cfg_rdata`` only while ``cfg_ack`` is low, where the Interface chapter does not define it, so no test can fail on it.

Known weaknesses
----------------

* The protocol models are far smaller than the design (four slots and two lanes against 128 and eight). Their results carry over only through the lag and latency arguments in the Protocol model chapter.
* A duplicate ray return that arrives after its slot was reallocated with the same lane rayed is merged and cannot be told from a real one. The ray unit must return each request once.
* The bench's slot-reuse path (a slot reused while its old group waits in the retire output) was never exercised.
* Configuration writes during traffic are specified as free in order and are not checked against the model.
* The testbench requires ``scan_out`` to stay low, which holds in the RTL but not in a netlist with stitched chains, so every run of the tile's final netlist fails there (sign-off run of the routed tile). The synthesized netlists of both levels pass all runs.
* Three mutants survive at the tile level: two bits of the excess sum in the classify stage, and ``rst`` stuck at 0 in the ``last_q`` pipeline.
* The scan shift simulation has run on the routed tile and on an earlier placed top, and flat timing has not run, since the top is not routed.
