Feeder change and rebuild (tile-k, top-r)
==========================================

Tile-k and top-r are one ``make signoff`` from an empty build folder on a new machine, on the content of commit ``53f20c5``: the feeder of commit ``dda5303`` and the ECO clock trim of ``53f20c5``. The tile's stages were started first (``make tile-routed`` at 11:19, on the tile's files, which ``dda5303`` leaves unchanged), and ``make signoff`` at 11:55:27 took the rest. The top was built from synthesis, since the feeder changed its RTL.

Cause
-----

The bench's new ``window_rate`` run offers back-to-back groups that need exactly k windows, with no rays and every ready high. On the feeder of commit ``2ddef7d`` groups of 2, 3, 5 and 8 windows were accepted 3, 4, 6 and 9 cycles apart, where the requirements add one cycle for each further window. The feeder issued a fresh group's first beat at once only when the group fits one window, a test that it makes from the landing copy of the fields or from a register filled a cycle ahead from the queued entry. A group of several windows waited one cycle for its lane-pair relations, which were registered from the head entry.

Change
------

* ``shr_front_pairs`` computes the lane-pair relations (cascade, spans, same cascade, end cleared, fit at a lane's own base) from the fields of one group, and ``shr_front_beat`` the take bits, last flag, cascade and base of a beat from them and the waiting lanes.
* The feeder computes a fresh group's relations from the same two copies as the one-window test, the landing copy directly and the queued entry into a register a cycle ahead, and its first beat from them with every lane waiting. The relations are held in registers from the group's first cycle for its later beats. A group of k windows then occupies the feeder for k cycles.
* The top's synthesized count rose from 45,285 cells (44,403.5 um2, the RTL of ``2ddef7d``, synthesized in a separate folder) to 49,236 cells (44,749.3 um2).
* ``top_clock_trim.tcl`` may take the tile trunk's delay buffers out while the tiles' latest register is estimated after 570 ps, as long as the tiles stay within the tolerance of the latest sink that no trim can bring earlier. In this run that sink stood at 603.0 ps against the tiles' 607.9 ps, so none came out.

Runs and results
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-q (runs/top-band.rst)
     - Top-r
   * - placement
     - setup -50.4 ps at SS, ideal clocks
     - setup +2.2 ps at SS, ideal clocks
   * - tree stage
     - top registers 617.9 ps median, tile clk pins 440.4 to 442.1 ps; setup -7.9 ps, hold +2.6 ps at FF
     - top registers 629.4 ps median (latest 675.6 ps after 450 delay buffers), tile clk pins 465.8 to 466.5 ps; setup -35.5 ps at SS, hold -11.4 ps at FF
   * - global route and repair
     - overflow 1; setup 0.0 ps, hold +2.4 ps at FF
     - overflow 0; 76 buffers and 373 cells resized for setup (1,029 endpoints), 586 hold buffers (1,504 endpoints); setup 0.0 ps at SS, hold -3.7 ps at SS and -7.9 ps at FF
   * - detailed route
     - 32,214 after the first round, 2 after 20 (57 minutes)
     - 36,833 after the first round, 0 after 20 (1 hour 9 minutes)
   * - extracted after the route stage
     - setup -94.6 ps at SS, hold -18.9 ps at FF
     - setup -68.4 ps at SS (TNS -3.40 ns), hold -16.8 ps at SS and -12.5 ps at FF
   * - ECO
     - 34 delay buffers trimmed; 956 hold buffers; 2 violations; setup -16.8 ps, hold -7.0 ps at FF; 36 slews
     - tile registers 566.1 to 607.9 ps by the trim's estimate, latest untrimmable sink 603.0 ps; 3 delay buffers trimmed, no tile trunk buffer; 183 buffers for slew and fanout, 394 cells resized for setup, 398 hold buffers (455 endpoints), wires of 1,750 nets taken up; two stops on pins without access point (``u_ray_queue.g_lane[3].g_slot[0].value[40]/SE``, ``u_collector.g_lane[0].blocker[8]/D``), each rerouted by the stage; 0 violations; setup -74.0 ps at SS (TNS -1.16 ns), hold +6.4 ps at SS and +4.7 ps at FF; 5 slews (328.3 ps)

Stage times (stage logs): tile synthesis to views 11:19 to 11:48 (29 minutes), tile sign-off 11:55 to 12:03, top synthesis and floorplan 11:55 to 11:56, placement to 12:05, tree stage to 12:09, route stage to 13:56 (1 hour 47 minutes), ECO to 15:04 (1 hour 7 minutes), final stage and GDS to 15:06, top sign-off to 15:36, flat timing to 15:39.

``make signoff`` ended at 15:39:03, 3 hours 44 minutes after its start and 4 hours 20 minutes after the tile's first stage; the top's sign-off took 30 minutes and the four flat timing runs about 2 minutes each, side by side.

Sign-off
--------

The tile's ``signoff run``: SIGNOFF PASS, 28 checks, every figure equal to tile-j's (setup +28.5 ps at SS, hold +7.5 ps at FF, 22,603 cells, 11.42 mW, IR 0.39%). Its floorplan check passed 7 of 7 and its scan shift 16 of 16 chains.

The top's ``signoff run -j 12 signoff/shr_top.toml``: SIGNOFF FAIL, 26 checks pass (top-q: 23). Routing failed only because its pending row had nothing left to hold; open are slack, electrical and record.

.. list-table::
   :header-rows: 1

   * - Check
     - Top-q
     - Top-r
   * - routing
     - 2 router violations
     - 0 violations, 0 shorts, 0 of 75,254 nets open; failed only on its pending row
   * - drc, lvs
     - no marker beyond a stock block's; clean
     - no marker beyond a stock block's (287 of 1,431 windows); clean
   * - clocks
     - clock slew 51.0 ps at TT; port register skew 24.6 ps
     - clock slew 39.1 ps at TT; port register skew 39.0 ps at SS (limit 47.2 ps)
   * - slack
     - setup -16.8 ps at SS (30 endpoints); hold -1.9 ps (SS), -5.4 ps (TT), -7.0 ps (FF)
     - setup -74.0 ps at SS (52 endpoints, TNS -1.16 ns), the ray request path above, and -2.8 ps on the output ``ray_req_valid``; hold -8.5 ps (SS, 2 endpoints), -1.5 ps (TT), -0.08 ps (FF), a scan input and a sample input
   * - electrical
     - 36 slews over 320 ps at SS (362.2 ps)
     - 5 slews at SS (328.3 ps), 1 at TT
   * - ir, power
     - VDD 0.666%, VSS 0.615%; 234.9 mW
     - VDD 0.666%, VSS 0.615%; 237.0 mW at TT on the workload
   * - bench, gatesim, coverage, mutants, equiv
     - pass
     - pass: 11 runs, final netlist 22 of 22, 99.3% lines and 99.1% branches, 30 of 30 and 19 of 20 control mutants

The floorplan check passed 12 of 12 on the final database (72,087 cells, SLVT 8.3%, 48 chains of 82 to 280 flops), and the scan shift 176 of 176 chains. ``signoff run -j 12 signoff/shr_top.toml --only routing`` on the same build, without the routing row, passes 6 of 6 items (597 s).

Flat timing (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Group
     - Top-q
     - Top-r
   * - clock tree at SS
     - 462.4 to 599.3 ps, skew 68.4 ps
     - 483.5 to 634.0 ps, skew 83.6 ps: insertion over 595 ps by 39.0 ps (tile 0's registers; the top's reach 627.2 ps), FAILS
   * - clock tree at FF
     - 318.6 to 421.9 ps, skew 56.7 ps
     - 331.2 to 438.3 ps, skew 61.4 ps: passes
   * - setup at SS, all
     - -52.5 ps (52 endpoints)
     - -74.0 ps (52 endpoints), the top's ray request path only
   * - setup at SS, broadcast, stall, tile reset, from the tiles
     - -52.5, +438.8, +473.6, +70.7 ps
     - +21.9, +414.8, +398.5, +130.3 ps
   * - hold at FF
     - -7.0 ps (8 endpoints)
     - -1.8 ps (3 endpoints: ``smp_data[326]``, ``fill_data[7]``, ``scan_in[35]``); into the tiles +13.3 ps, from them +11.7 ps, stall +101.3 ps, tile reset +25.3 ps

What it shows
-------------

* The feeder change holds at the ports: ``window_rate`` passes with spacing k for k = 1, 2, 3, 5 and 8, the ten earlier runs pass unchanged, and the workload keeps 1,000 groups per 1,000 cycles and 13 edges of ray latency. The new relation logic met setup after placement and after the route stage's repair (``u_feeder.queued_fits_own_base_q[1]`` ended the repair at +8 ps by its estimate).
* The setup miss is a clock skew: the ray link's output register, behind its clock gate, is clocked 94 ps before the collector's registers after the route stage (489.9 against 584.0 ps) and 105 ps before them after the ECO (493.1 against 598.0 ps), and the path from the collector's rayed bits and the stall copy to the request data has about 890 ps of logic and wire. The tree stage evened the gated branch out to a target that the collector's branch then overran, and the ECO's trim left six delay buffers above the collector's lane 2 registers (622.7 ps), since taking one out would put another sink of the branch under the trim's floor of 532.9 ps.
* The tree came out 11.5 ps later at the median than on top-q and put the tile clk pins 24 ps later, so the flat clock insertion misses by more than on top-q. The trim's new tile trunk step did not act, because the top's own latest untrimmable sink (603.0 ps) stood within 5 ps of the tiles' latest register.
* Routing closed (0 violations after both detailed routes), hold is positive at every corner after the ECO, and slews fell from 36 to 5.
* Fixes that follow, not run: the tree stage aims the tile clk pins at a fixed arrival inside the insertion limit instead of the top registers' median; and the ray link's output register is brought within the collector's window, by the tree stage's evening or by delay cells in front of its clock gate in the ECO.
* Not run: ``make handoff`` on this run, and ``make model`` on a build of this run (it ran in a folder of its own, 2 minutes 29 seconds, doc/protocol_model.rst).
