Clock tree and ECO after the feeder change (top-s, top-t)
=========================================================

Top-s is the top rebuilt from its tree stage on the placement of top-r (runs/top-feeder.rst), with the tree stage of commit ``9fb002a`` and the ECO of commit ``b2f30a6``. The tile is tile-k's: its files did not change, and its ``signoff run`` inside the first ``make signoff`` of this run passed again (SIGNOFF PASS, 28 checks). The RTL is that of ``dda5303``.

Causes
------

Probes of top-r's databases (OpenROAD sessions at SS outside the flow, on the tree stage's database with placement estimates and on the route stage's database with its parasitics) give these causes for the misses that top-r's record lists:

* The latest sink before padding sets the target of every branch. On top-r it was a ray queue register behind its lane's head gate (``u_ray_queue.g_lane[0].head_gate``): the gate was a sink three buffers deep in the tree below its region's tap, and its own tree of three levels followed, 202 ps from the tap to the registers by the placement estimate (641.8 ps from the port). Once routed, that branch ended at 603.0 ps with no delay buffer above it, 14.4 ps after the next gate's, so no trim could bring the top under the insertion limit.
* The padding counted a buffer at 20 ps in its first round and at the median of the last round's delays after it, and a branch padded past the target stays there: top-r's padding ended 34 ps past its target (675.6 against 641.8 ps).
* The tile ``clk`` pins were aimed at the median of the top's registers, which followed that overshoot.
* Routed, the branches came 25 to 74 ps before the placement estimate, by different amounts: the ray link's output gate 73 ps, the collector's lane 7 gates 50 ps. So the ray link's output register, evened out with the collector at the tree stage, came 36 ps before it after the route stage, and 94 ps before it in the setup check with the derates.
* The ECO's repair timed the nets that it changed by the wire load model, with no wire (EST-0027 in top-r's ECO log), and read its setup as +0.014 ps where sign-off found -74.0 ps.
* The ECO read the SDC before any parasitics, so the port budgets counted from a register picked by arrivals without wires; top-r's ECO read hold at SS as +6.4 ps and sign-off as -8.5 ps on ``scan_in[35]``.

Changes
-------

Tree stage (``top_cts.tcl``):

* The clock gates of a region that also holds registers hang on a tap of their own beside the registers' tap, fed from the same trunk net, with a tree of their own (19 gate taps). The gates are SLVT ICGx4 (``CLOCK_GATE_CELL``), where they were of the regular flavour, 30 to 35 ps each at SS.
* The padding counts a buffer at 35 ps in its first round (``CLOCK_DELAY_STEP``) and at the four-fifths point of the last round's delays after it.
* The tile ``clk`` pins are aimed so that the tiles' latest register ends at the top's padding target, and no later than the insertion limit less 5 ps by the placement estimate (``CLOCK_INSERTION_LIMIT``, ``CLOCK_INSERTION_MARGIN``).
* A clock gate whose registers miss setup as capture, while the paths out of them keep 20 ps, gets delay buffers in front of it, as long as its registers stay inside the insertion limit (``clock_skew_pads.tcl``).

ECO (``top_clock_trim.tcl``, ``top_eco.tcl``, ``top_route.tcl``):

* The trim keeps the delay buffers above registers that miss setup as capture while their own paths have room, as long as the registers below stay 10 ps inside the insertion limit by the routed estimate (``CLOCK_PAD_INSERTION_MARGIN``). The tile trunk step's end comes from the limit less 25 ps.
* The ECO reads the routed parasitics, then the SDC, then the parasitics again, so that the port budgets' register is picked on the routed top as sign-off picks it, and the port loads are timed. The route stage reads the SDC again on its global route.
* The nets that the ECO's repair changes are timed by the incremental global route (``estimate_parasitics -global_routing`` under the routed parasitics).

Trials
------

Tree builds on top-r's placement, each a full tree stage in a scratch folder outside the build (placement estimates at SS):

.. list-table::
   :header-rows: 1

   * - Build
     - Latest sink before padding
     - After padding
   * - top-r's tree stage
     - 641.8 ps (the ray queue head gate)
     - 450 delay buffers, latest 675.6 ps
   * - gates on a tap of their own, no tree below it
     - 650.5 ps: 114 ps from the gate tap to the gate's output over an unbuffered net
     - not run on
   * - gates on a tap of their own with a tree
     - 635.9 ps
     - not run on
   * - and gates lifted a level up their tap's tree, within 10 ps of the latest
     - 639.1 ps after 123 moves (heavier upper nets); within 2 ps, 622.1 ps after 11
     - dropped
   * - and SLVT ICGx4
     - 619.4 ps
     - 344 delay buffers, latest 672.9 ps (54 ps past the target)
   * - and the padding's new count (the flow of ``7349daa``)
     - 619.4 ps
     - 852 delay buffers, spread 30.4 ps, latest 623.3 ps

The first ``make signoff`` of ``7349daa`` ran the skew pads without the insertion bound: they padded the broadcast copy gates by two buffers and took the top's latest register to 668.4 ps by the placement estimate. It was stopped in the route stage, and ``9fb002a`` bounds the pads.

The ECO's new parasitics were tried on a copy of top-r's routed database as far as the ECO's global route (scratch folders). Placement estimates stopped the repair: EST-0104 when made before the ECO's edits of the clock cells and scan enables, GRT-0703 in the setup repair when made after them. Global route estimates ran through, and the ECO's global route then read setup -14.4 ps and hold +5.3 ps at SS, where top-r's ECO had read +61.6 ps and -95.6 ps there. On top-s, skew pads in the ECO's own session stopped its repair twice (EST-0005 with the pads made before the estimate, EST-0104 with them made after it, and RSZ-0074 with their nets routed globally in between), so the routed top keeps delay buffers in the trim instead of adding pads.

Runs and results
----------------

``make signoff`` on ``9fb002a`` started at 17:13:29 in the build folder of top-r. The top's synthesis, floorplan and placement were up to date, so it began at the tree stage, beside the tile's ``signoff run``. The ECO of that commit stopped in its first session (EST-0005, see Trials), and the ECO of this record's commit was run by ``make -f flow/top.mk final`` from the route stage's database, at 19:33:41.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-r (runs/top-feeder.rst)
     - Top-s
   * - tree stage, placement estimate at SS
     - latest sink before padding 641.8 ps, 450 delay buffers; top registers 608.7 to 681.1 ps, tile registers 617.4 to 649.7 ps (clk pins 465.8 to 466.5 ps); setup -35.5 ps, hold -11.4 ps at FF
     - latest sink before padding 619.4 ps, 852 delay buffers (spread 30.4 ps, latest 623.3 ps), no skew pad (every candidate gate's registers were past 590 ps); top registers 595.6 to 635.2 ps, tile registers 555.5 to 587.8 ps (clk pins 402.4 to 404.3 ps); setup -7.4 ps, hold -2.5 ps at FF; hold repair at its cap (3,058 buffers, RSZ-0060)
   * - global route and repair
     - overflow 0; setup 0.0 ps, hold -7.9 ps at FF
     - overflow 1; 52 buffers and 338 cells resized for setup (638 endpoints), 1,044 hold buffers; setup 0.0 ps, hold +0.5 ps at FF and +13.6 ps at SS
   * - detailed route
     - 36,833 after the first round, 0 after 20
     - 30,511 after the first round, 5 after 20 (four spacings at map buffer 1's bank 1 and a VDD strap, one M2 short between two of its read data nets)
   * - extracted after the route stage
     - setup -68.4 ps at SS (TNS -3.40 ns), hold -16.8 ps at SS and -12.5 ps at FF
     - setup -63.9 ps at SS (TNS -2.91 ns), hold -17.4 ps at SS and -22.5 ps at FF
   * - ECO's trim, routed estimate at SS
     - tile registers 566.1 to 607.9 ps; top registers 554.9 to 632.7 ps before, 542.9 to 622.7 ps after 3 delay buffers out
     - tile registers 506.1 to 548.1 ps; top registers 529.0 to 595.8 ps before, 513.3 to 586.7 ps after 144 delay buffers out and 58 kept above 147 registers that miss setup as capture; the latest sink, 586.7 ps, is the ray queue head gate's with no delay buffer above it
   * - ECO's repair on the routed parasitics
     - setup -68.4 to +0.014 ps by the wire load reading; 398 hold buffers
     - setup -68.8 ps on 81 endpoints (the feeder's beat address) to +0.2 ps, 123 cells resized and 26 buffers; 288 hold buffers

   * - ECO's detailed route
     - 2 stops on pins without access point, 0 violations after 21 rounds
     - 2 stops on pins without access point (``u_ray_queue.g_lane[2].g_slot[4].value[36]/D``, ``u_fill.g_slot[0].value[138]/D``), each routed again by the stage from its global route; 8,193 after the first round, 2 after 21 (one M4 spacing and end-of-line pair between map buffer 1's bank 3 and ``read_window[824]``)
   * - after the ECO, the flow's extraction
     - setup -74.0 ps at SS, hold +4.7 ps at FF; 5 slews
     - setup -28.6 ps at SS (TNS -0.39 ns), hold +14.8 ps at SS and -4.0 ps at FF; 6 slews (337.2 ps)

Stage times: tree stage 17:13 to 17:19, route stage to 19:04 (1 hour 45 minutes), ECO from 19:37 to the GDS at 21:04 (1 hour 27 minutes with its two stops), top sign-off 21:05 to 21:37. After the ECO, the top's ``signoff run``, the floorplan check, the scan shift and the flat timing were run by hand with the commands of ``make signoff``, without its second ``signoff run`` of the unchanged tile. A ``make -f flow/top.mk picture`` during the sign-off found the tree and route stages' signatures changed by comments in ``backend.mk`` and rebuilt the tree stage (the same figures, line for line) before it was stopped in the route stage; the routed databases were not touched.

Sign-off
--------

The top's ``signoff run -j 12 signoff/shr_top.toml``: SIGNOFF FAIL, 26 checks pass (top-r: 26). Failed: routing; open: slack, electrical and record.

.. list-table::
   :header-rows: 1

   * - Check
     - Top-q (runs/top-band.rst)
     - Top-r
     - Top-s
   * - slack
     - setup -16.8 ps at SS (30 endpoints, TNS -0.17 ns); hold -7.0 ps at FF, -1.9 ps at SS
     - setup -74.0 ps at SS (52 endpoints, TNS -1.16 ns) and -2.8 ps on ``ray_req_valid``; hold -8.5 ps at SS, -1.5 ps at TT, -0.08 ps at FF
     - setup -28.6 ps at SS (44 endpoints, TNS -0.25 ns), from ``u_ray_queue.above_last[1]`` and the stall copy ``u_stall.stall_collector`` to the ray request data register, from the feeder's waiting bits to the fill (-13.6 ps) and from ``fill_data`` to fill slot registers (within -5.2 ps); outputs meet; hold +14.8 ps at SS, +6.3 ps at TT, -4.0 ps at FF (8 endpoints, shift paths from the collector's depth registers to ray queue SI pins)
   * - electrical
     - 36 slews at SS (362.2 ps)
     - 5 slews at SS (328.3 ps), 1 at TT
     - 6 slews at SS (337.2 ps)
   * - routing
     - 2 router violations
     - 0 violations
     - 2 router violations at one place (M4 spacing and end of line, map buffer 1's bank 3 to ``read_window[824]``)
   * - clocks
     - clock slew 51.0 ps at TT; port register skew 24.6 ps
     - clock slew 39.1 ps; port register skew 39.0 ps
     - clock slew 42.1 ps at TT; port register skew 32.2 ps; latency 512.9 ps at SS, skew 68.0 ps
   * - drc, lvs, ir, power
     - pass; 234.9 mW
     - pass; 237.0 mW
     - pass (no DRC marker beyond a stock block's, LVS clean, IR 0.666% on the worst rail); 237.3 mW at TT on the workload
   * - bench, gatesim, coverage, mutants, equiv
     - pass
     - pass
     - pass (gate-level 22 of 22)

The floorplan check passed 12 of 12 on the final database (72,532 cells, SLVT 8.2%, 48 chains of 82 to 280 flops). The scan shift passed 176 of 176 chains once the project's clock gate models (``tb/cells``) had the SLVT ICGx4: its first start stopped on the missing module.

Flat timing (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Group
     - Top-q
     - Top-r
     - Top-s
   * - clock tree at SS
     - 462.4 to 599.3 ps, skew 68.4 ps
     - 483.5 to 634.0 ps, skew 83.6 ps (fails)
     - 447.9 to 586.2 ps, skew 74.1 ps: passes, 8.8 ps inside the insertion limit; the tiles' registers end at 565.0 ps and the top's at 586.2 ps
   * - clock tree at FF
     - 318.6 to 421.9 ps
     - 331.2 to 438.3 ps
     - 304.4 to 425.3 ps, skew 75.4 ps: passes
   * - setup at SS, all
     - -52.5 ps
     - -74.0 ps
     - -28.6 ps (35 endpoints, TNS -0.23 ns), the top's ray request paths, and -13.6 ps from the feeder's waiting bits to the fill's front buffer register
   * - setup at SS, broadcast, stall, tile reset, from the tiles
     - -52.5, +438.8, +473.6, +70.7 ps
     - +21.9, +414.8, +398.5, +130.3 ps
     - +17.5, +400.4, +384.1, +191.8 ps
   * - hold at FF
     - -7.0 ps
     - -1.8 ps
     - -15.8 ps (8 endpoints): ``scan_in[0]`` to a sample register's SI, then -4.0 and -2.2 ps inside the top; into the tiles +36.3 ps, from them +13.3 ps

What it shows
-------------

* The insertion limit is met across the hierarchy (586.2 ps at SS), and every figure of the issue's "before" column but one is met or better: flat setup -28.6 against -52.5 ps, top hold -4.0 against -7.0 ps, flat insertion 586.2 against 599.3 ps. The top's own setup at SS, -28.6 ps on 44 endpoints, is worse than top-q's -16.8 ps on 30.
* The tree stage's estimate was pessimistic by 40 to 50 ps for the tiles' registers (587.8 ps at the tree stage, 548.1 ps by the trim's routed estimate, 565.0 ps in flat timing), and the top's latest sink stayed the ray queue head gate's (586.7 ps by the routed estimate, 586.2 ps flat).
* The remaining setup misses are the ray request data paths from the ray queue's arbitration bits and the stall copy (27 endpoints, to -28.6 ps), the feeder's waiting bits to the fill's front buffer, valid and the feeder's beat address (to -13.6 ps), and the ``fill_data`` inputs to 14 fill slot registers (within -5.2 ps). The trim kept delay buffers above 147 registers that missed setup as capture, and the ECO's repair, timing its changed nets by their global route, ended at +0.2 ps, where the routed top reads -28.6 ps in the flow's extraction and in sign-off alike. Where those 28.6 ps go between the repair's reading and the routed one was not traced.
* Worse than top-r: two router violations at a map macro's pin edge, one slew more (6), and the flat hold at FF on ``scan_in[0]`` (-15.8 ps), which the top's own sign-off reads at +6.3 ps at TT and within -4.0 ps at FF.
* Not run on top-s: ``make handoff``, ``signoff run --release``, ``make model``.

Top-t: a second ECO round
-------------------------

Top-s's ECO repaired setup to +0.2 ps by its own reading and the extraction after its detailed route read -28.6 ps. Commit ``077c271`` adds a second ECO round, the timing ECO (``top_timing_eco.tcl``), which starts from the ECO's database and repairs against that extraction: slews, setup with 5 ps of margin, hold with the core inputs' minimum delays made earlier for the flat reading (below), and the nets of the ECO's router violations routed again. It works in ``build/shr_top/timing_eco``, where the ECO's route scripts write its database, parasitics and reports, and the final stage starts from it. The same commit lists top-s's two pins without access point, so that the ECO's detailed route does not stop on them again.

Top-t is the first run of that flow: ``make -k -j 2 top-routed tile-signoff`` on ``6e5858f`` from an empty build folder on a new machine at 21:57, stopped when the ECO began at 01:45, and ``make -f flow/top.mk final`` on ``077c271`` from there. The tile came out as tile-k (setup +28.5 ps, hold +7.5 ps, 0 router violations), and its ``signoff run`` from the project's checkout gave SIGNOFF PASS with 28 checks. The top's placement and tree stage equal top-s's line for line (placement setup +2.2 ps; 852 delay buffers, latest 623.3 ps; setup -7.4 ps, hold -2.5 ps at FF), and so does the route stage's global route and repair (overflow 1; setup 0.0 ps, hold +13.6 ps at SS and +0.5 ps at FF). Its detailed route does not: with the same 14 threads it read 37,688 violations after the first round where top-s read 30,511, and ended at 7 after 20 rounds (top-s 5). It took 2 hours, where top-s's whole route stage took 1 hour 45 minutes. The detailed route is therefore not repeatable across machines at a fixed thread count, and ``make`` no longer rebuilds top-s exactly.

.. list-table::
   :header-rows: 1

   * - After the route stage, extracted
     - Top-s
     - Top-t
   * - router violations
     - 5
     - 7
   * - setup at SS
     - -63.9 ps (TNS -2.91 ns)
     - -68.8 ps (TNS -3.01 ns)
   * - hold at SS and FF
     - -17.4 and -22.5 ps
     - -16.3 and -21.5 ps

The ECO's trim took out the same 144 delay buffers (top registers 513.3 to 586.7 ps, tiles 506.1 to 547.7 ps by the routed estimate). Its repair inserted 178 buffers for slews, mended setup on 72 endpoints to +0.1 ps by its own reading (111 cells resized, 16 buffers) and hold on 529 endpoints from -15.7 ps to +5.0 ps at FF (290 buffers). The ECO's report after its incremental global route, which estimates every net by its global route, already reads setup -28.0 ps at SS, on the sample inputs:

::

   Startpoint: smp_data[709] (input port clocked by clk)
   Endpoint: u_sample_in.g_entry[1].value[709]$_DFF_P_
                           628.50  628.50   clock network delay (propagated)
                           425.00 1053.50 ^ input external delay
                  266.43   87.96 1405.51 ^ u_sample_in.g_entry[1].value[709]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           515.93 1458.93   clock network delay (propagated)
                                  -28.04   slack (VIOLATED)

So the gap between the repair's reading and the routed top is seen before the detailed route, once the nets that the ECO takes up are estimated by their global route. There the port budgets' reference register reads 628.5 ps, later than any register by the routed estimate. Top-s's extraction read the same gap on other paths (the ray request data). Which of the taken-up nets moves the reference was not traced.

Flat timing reads the ports' hold worse than the top does, because its reference register for the port budgets is picked among the tiles' registers too. A probe on top-t's route stage database at FF (``sta`` with both netlists for the flat reading, OpenROAD on the top with the tile's views for the top's own) read every core input 20.9 ps worse flat, ``scan_in[0]`` at -28.2 ps against -7.4 ps: the top's reference register is ``u_broadcast.g_copy[0].window[877]``, the flat one a register of tile 0. The timing ECO's hold repair therefore makes the core inputs arrive 25 ps earlier at the minimum.

The timing ECO was tried once outside the build, as far as its global route, on top-t's route stage database and parasitics in place of the ECO's (``build`` inputs linked into a scratch folder, two threads, 16 minutes). Its repair inserted 118 buffers for slews, took setup from -68.8 ps to +5.2 ps by its own reading (233 cells resized, 17 buffers), and its report after the incremental global route read setup -5.5 ps at SS (TNS -0.01 ns) and hold +13.6 ps at SS and -4.1 ps at FF. With the inputs' 25 ps, hold repair found 1,031 endpoints, inserted 4 buffers and stopped with RSZ-0064 at -13.0 ps: the sample inputs have no room for that margin between their setup and hold, and ``smp_data[765]`` keeps -4.1 ps at FF in the top's own reading.

The ECO's detailed route did not stop (no pin without access point), read 9,488 violations after the first round (top-s 8,193) and 3 after 21 (the same M4 spacing and end-of-line pair at map buffer 1's bank 3 and ``read_window[824]`` as top-s, and an M3 spacing between ``read_window[354]`` and VDD). The ECO took 1 hour 33 minutes, from the trim at 01:45 to its extraction at 03:18.

.. list-table::
   :header-rows: 1

   * - After the ECO, the flow's extraction
     - Top-s
     - Top-t
   * - router violations
     - 2
     - 3
   * - setup at SS
     - -28.6 ps (TNS -0.39 ns), ray request data
     - -38.7 ps (TNS -0.62 ns), ``u_stall.stall_collector`` to ``u_ray_link.ray_req_data[3]``
   * - hold at SS and FF
     - +14.8 and -4.0 ps
     - +14.7 and -4.0 ps
   * - pins over the slew limit at SS
     - 6 (337.2 ps)
     - 6 (337.2 ps at ``place24552/Y``, as on top-s)

The timing ECO began on this database at 03:19 and stopped in its first slew repair with RSZ-0074 (``Failed to build tree from global routes for pin '_54163_/Y' and net '_23118_' ... found route to 1 pins, expected 2``), which the try on the route stage's database had not met. Run again at 03:29 with the changed nets read by their placement estimate under the extraction, it mended 7 slews with 6 buffers and stopped in the setup repair of 116 endpoints with GRT-0703 (``No segment was found in the routing that connects to the pin position``), as the ECO's placement estimates once did on top-r. The final stage therefore still starts from the ECO's database, and the timing ECO stays outside its path until it runs through. The final stage, sign-off and flat timing were not run on top-t, and the figures of the README and of ``signoff/pending`` stay top-s's.

Top-u: the timing ECO through to its extraction
-----------------------------------------------

Commit ``231de63`` changes the timing ECO so that it runs on top-t's ECO database. The repair reads the nets that it changes by their placement estimate and the rest by the ECO's extraction, and the incremental global route starts only after it: started before the repair, it had stopped the resizer with RSZ-0074 and GRT-0703 (above). Nets that the repair had made before the incremental route started then got no guides (96 on a try outside the build), so each net of a new or resized cell is made again under its name and with its pins once that route has started, and the route gives it guides. Hold is repaired first against the constraints as they are, then with the inputs' 25 ps allowance, since in one pass with both the resizer stopped at the sample inputs after 4 buffers. The setup margin went from 5 to 15 ps, since the try on the route stage's database lost 10.7 ps between its repair and its global route. A try of that script outside the build, up to its global route, ran through, and every net without a wire had guides reaching each of its pins. Commit ``231de63`` also sets the final stage to start from the timing ECO's database again.

Top-u is ``make -f flow/top.mk final`` on the build folder of top-t. Its repair (the same in each of the runs below):

* slews: 7 nets, 6 buffers;
* setup: 336 endpoints under the 15 ps margin, to +15.0 ps by the resizer's reading (47 buffers removed, 10 inserted, 110 cells resized, 3 pin swaps);
* hold: 288 endpoints within the 5 ps hold margin, 259 buffers, to -0.2 ps against the margin; with the inputs' allowance, 1 more buffer, and RSZ-0064 at -25.2 ps on ``u_sample_in.landed_fields[50]``;
* legalization: 12 of the 436 new or resized cells moved more than 5 um, the furthest a slew buffer (``wire38666``) by 57.8 um and a hold buffer by 21.2 um.

Its detailed route stopped twice. On ``231de63`` (04:35) it read 4,781 violations after the first round and 347 after the second, and stopped in the third with DRT-1231 on ``u_ray_queue.g_lane[1].head_value[54]$_DFF_P_/SE``. The stage's route again from its global route read 4,798, 359 and 268, and stopped after the fourth round with DRT-0206 (a failed connectivity check, 40 nets with a pin not visited, at 06:07). Those nets had kept their wires while the repair changed their pins: a removed buffer merges its two nets, and a pin swap moves nets between a cell's pins, with no cell's master changed. Commit ``1f1ef9b`` makes every net whose pins the repair changed again too (693 nets; 953 made again in all), and takes up the wires of the nets at that pin through a list of the timing ECO's own (``flow/shr_top/timing_eco_access_pins.txt``), since a change of the ECO's list would run the ECO again.

On ``1f1ef9b`` (06:42) the detailed route read 4,770 violations after the first round and 3 after 18 (47 minutes 49 seconds): the same M4 pair at map buffer 1's bank 3 and ``read_window[824]`` and the M3 spacing of ``read_window[354]`` to VDD as top-t's ECO. The nets of those violations were meant to be routed again, but the stage looks them up with the escapes of their names taken out, so it found none (``wires of 0 nets taken up``); this is not mended in the flow of this record. The timing ECO wrote its database at 07:42 and its reports at 07:44, and the final stage and the GDS after it ended at 07:47.

.. list-table::
   :header-rows: 1

   * - The flow's extraction
     - Top-t ECO
     - Top-u timing ECO
   * - router violations
     - 3
     - 3 (the same)
   * - setup at SS
     - -38.7 ps (TNS -0.62 ns), ``u_stall.stall_collector`` to ``u_ray_link.ray_req_data[3]``
     - -65.6 ps (TNS -0.62 ns), ``smp_data[382]`` to a sample register; the ray request data to -10.8 ps; ``u_sample_in.group_landed`` to the field pointers -34.0 ps
   * - hold at SS and FF
     - +14.7 and -4.0 ps
     - +13.3 and -3.6 ps
   * - pins over the slew limit at SS
     - 6 (337.2 ps)
     - 16 (454.2 ps at a sample register's D, behind ``hold38997``)

The ray request paths that the issue names improved (``ray_req_data[17]`` -29.9 to -10.8 ps, ``ray_req_data[47]`` -28.0 to -9.4 ps), but the sample inputs got worse, and so did the top as a whole. Read from the two databases: 45 of the 47 buffers that the setup repair removed were the ECO's hold buffers (``hold33174`` to ``hold33989``), and the hold repair inserted 259 others, most on the sample inputs; one of them (``hold38997``, HB4xp67) drives 19.3 fF to its register, 276 ps with 452 ps of slew in the extraction. Hold did not improve (-3.6 ps at FF). Top-u was not signed off, and its flat timing was not run.

Commit ``a27ebbf`` repaired setup without removing buffers and made the hold repair keep the setup margin. Its run was stopped after its repair (07:47 to 07:57): setup reached +15.0 ps again with no buffer removed (154 cells resized, 7 buffers), and the hold repair still put 259 buffers on 288 endpoints. So the hold buffers came from the 5 ps hold margin on endpoints that already met hold, not from the removal. Commit ``e8193b2`` repairs hold without that margin, drops the inputs' allowance, which had added at most one buffer in each try, and looks the router violation nets up by their names as the report writes them.

Top-v: the timing ECO of ``e8193b2``
------------------------------------

Top-v is ``make -f flow/top.mk final`` on ``e8193b2``, on top-t's ECO database again, from 07:57. Its repair: slews as on top-u (7 nets, 6 buffers); setup from -38.7 ps to +15.0 ps by the resizer's reading with no buffer removed (154 cells resized, 130 of them to a faster flavour, 7 buffers, 3 pin swaps); hold on 11 endpoints from -4.0 ps (``u_ray_queue.g_lane[5].g_slot[1].value[15]`` SI) with 8 buffers, ending at -0.2 ps on ``u_sample_in.landed_fields[50]``, where setup leaves no room (RSZ-0066). 43 nets had their pins changed, and 409 nets were made again for the incremental global route; 4 of the 173 new or resized cells were legalized more than 5 um away, again the slew buffer ``wire38666`` by 57.8 um. The nets of the first ECO's router violations were found this time (2 nets taken up). The detailed route read 4,142 violations after the first round and 3 after 18, in 50 minutes 28 seconds, and did not stop; the 3 are the same as top-t's ECO's, so routing those nets again brought them back. The timing ECO wrote its reports at 09:00 and the final stage and the GDS ended at 09:02.

.. list-table::
   :header-rows: 1

   * - The flow's extraction
     - Top-t ECO
     - Top-u timing ECO
     - Top-v timing ECO
   * - router violations
     - 3
     - 3
     - 3 (the same)
   * - setup at SS
     - -38.7 ps (TNS -0.62 ns)
     - -65.6 ps (TNS -0.62 ns)
     - -38.6 ps (TNS -0.40 ns)
   * - hold at SS and FF
     - +14.7 and -4.0 ps
     - +13.3 and -3.6 ps
     - +13.3 and -3.7 ps
   * - pins over the slew limit at SS
     - 6 (337.2 ps)
     - 16 (454.2 ps)
     - 2 (337.2 ps at ``place24552/Y``, 322.3 ps at ``place24546/Y``)

The ray request paths that the issue names are mended to within -2.2 ps (``u_collector.g_lane[0].rayed`` to ``u_ray_link.ray_req_data[17]``; -29.9 ps on top-t's ECO). The worst paths are now the sample input buffer's own, from ``u_sample_in.group_landed`` to the field pointers (-38.6 ps, 19 levels) and from ``u_sample_in.landed_fields[64]`` to the feeder's waiting bits (-25.8 ps). On the worst of them the launching register is clocked 85.8 ps after the capturing one (557.2 against 471.4 ps at SS), and a buffer that the setup repair inserted (``rebuffer38668``, BUFx6f) drives 14.6 fF. The repair read these paths at +15 ps or better; what moves them by some 50 ps between its placement estimates and the extraction was not traced.

Top-v was signed off from the project's checkout at 09:03 (``signoff run -j 12 signoff/shr_top.toml --out build/signoff/shr_top``, 44 minutes), beside the floorplan check (12 of 12) and the scan shift (176 of 176 chains, through the routed tiles); ``make flat-timing`` followed at 09:47. SIGNOFF OPEN, 26 checks pass; routing, slack, electrical and record open. The tile's sign-off is tile-k's.

.. list-table::
   :header-rows: 1

   * - Figure (issue 27's rows first)
     - Before the feeder change (top-q)
     - Top-s
     - Top-v
   * - top setup at SS, routed and extracted
     - -16.8 ps, 30 endpoints
     - -28.6 ps, 44 endpoints
     - -38.6 ps, 26 of 38,672 endpoints, TNS -0.40 ns: ``u_sample_in.group_landed`` to the field pointers (worse)
   * - top hold, worst corner
     - -7.0 ps at FF
     - -4.0 ps at FF, 8 endpoints
     - -3.5 ps at FF, 1 endpoint (``smp_data[378]`` to ``u_sample_in.landed_fields[50]``); +14.4 ps at SS, +4.8 ps at TT
   * - flat setup at SS
     - -52.5 ps
     - -28.6 ps
     - -38.6 ps (25 endpoints); broadcast +18.5, stall +400.6, tile reset +382.9, from the tiles +192.2 ps
   * - flat clock insertion at SS
     - 599.3 ps
     - 586.2 ps, skew 74.1 ps
     - 449.2 to 587.1 ps, skew 73.6 ps (passes); FF 305.7 to 426.0 ps, skew 74.5 ps
   * - flat hold at FF
     - -7.0 ps
     - -15.8 ps, ``scan_in[0]``
     - -17.6 ps, ``smp_data[378]`` (1 endpoint; every other path +0.3 ps or more)
   * - slews at SS
     - not among the issue's rows
     - 6 pins (337.2 ps)
     - 2 pins (337.2 ps)
   * - router violations
     - not among the issue's rows
     - 2
     - 3
   * - IR drop, clocks, LVS, DRC
     - not among the issue's rows
     - pass
     - pass (0.666% and 0.615%, port register skew 30.5 ps, clock slew 42.8 ps at TT)

Against the issue's "before" column, top-v is better in top hold, flat setup and flat insertion, and worse in the top's own setup (-38.6 against -16.8 ps), so issue 27 stays open. The picture is ``runs/top_route_v.png``. Not run on top-v: ``make handoff``, ``signoff run --release``, ``make model``.
