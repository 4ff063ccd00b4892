Sign-off of the routed top (top-l)
==================================

Top-l's ECO database (``5_eco.odb``, 80 router violations, runs/top-eco.rst) went through the final stage and the GDS outside make, with the committed ``flow/scripts/final.tcl`` of commit ``56d9c11`` and the environment that ``flow/top.mk`` exports (``FINAL_SOURCE = 5_eco.odb``). The final stage took 3.5 minutes, and the GDS holds all 856,396 signal vias of the database (``reports/6_gds_vias.txt``). The floorplan check passed 12 of 12 on the final database, and the scan shift passed 176 of 176 chains through the routed tiles of tile-i.

``signoff run -j 12 signoff/shr_top.toml`` then ran on it in 1 hour 22 minutes. The verdict is SIGNOFF FAIL: 18 checks pass, and gatesim, macros, power, parasitics, routing, IR, DRC, LVS, slack, clocks, electrical and record do not. The macros check failed only on a pending row that no longer had a miss, which is removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Top-k
     - Top-l
   * - slack, setup at SS
     - -897.9 ps, 2,348 endpoints
     - -88.4 ps, 55 endpoints, TNS -0.89 ns
   * - slack, hold at SS and FF
     - -144.0 ps and -142.7 ps
     - -28.5 ps (14 endpoints) and -26.8 ps (246 endpoints)
   * - electrical
     - 709 pins over the slew limit
     - 72 pins over at SS, one over the capacitance limit
   * - clocks
     - port registers spread 156.5 ps, 104 clock pins over 60 ps of slew
     - one port register 53.6 ps from the mean (limit 47.2), 12 clock pins over 60 ps of slew at TT
   * - routing
     - 31,168 markers in 37 rule items
     - 200 markers in 12 rule items, 9 open nets, 2 shorts
   * - DRC, 287 of 1,431 windows
     - 4,285 markers in 16 rules
     - 74 markers in 7 rules
   * - LVS
     - 1,039 shorts
     - 2 shorts, 9 open nets
   * - parasitics
     - pass
     - 9 nets with partial parasitics
   * - gatesim
     - pass
     - the workload reads 998 groups per 1,000 cycles on the final netlist, a testbench fault; 20 of 20 after its fix
   * - power and IR drop
     - 241.5 mW, 1.46% VDD and 1.53% VSS
     - 234.7 mW, 1.11% VDD and 1.05% VSS, in a second run

The routing, DRC, LVS and parasitics misses share one cause. The nine open nets are the clock trunk and the tile H (``tile_clock_0_0_1_net`` to ``g_tile[0].u_tile/clk``, ``tile_clock_root_net``, ``clock_repeater_1_net`` and six more), and they are the same nine nets that have partial parasitics. 192 of the 200 routing markers name one of these nets: "Rect Only" on M2, M4 and M5, minimum area, shorts on M5 and spacing to VDD. The other eight lie at the map macros: four M4 spacings between a macro and the facing bank's ``read_data[0]`` pin, one M2 spacing, and ``net30073`` and ``net23952`` against VDD, VSS and a read data pin, which give the two shorts. The tree stage gave these nets the rule ``clock_trunk`` at double width and double spacing. The DRC deck takes no even multiple of a layer's minimum width::

    M4.W.3  33 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    M5.W.3   8 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
    M6.W.3   2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    M7.W.3   1 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

72 of the 74 DRC markers (width and bend rules) lie within 0.3 um of a trunk or tile H wire in the DEF. The width tables of the technology LEF list no double width either. The rule now keeps the layers' own width, with double spacing from M4 up (``flow/scripts/top_cts.tcl``); a first correction that kept double width on M6 and M7 was withdrawn when the M6.W.3 and M7.W.3 markers were read.

Slack and slews
---------------

The worst setup paths run from ``smp_data[88]`` and ``smp_data[95]`` into the sample input registers. Each passes two delay cells from the ECO's hold repair, and the second one (``hold28956``, HB4xp67) drives three registers far apart at 391 ps of slew, against the 320 ps limit::

     1    2.05   62.93  108.08 1086.04 ^ hold28955/Y (HB4xp67_ASAP7_75t_R)
     1    1.72   17.44   34.07 1120.11 ^ input26368/Y (BUFx2_ASAP7_75t_L)
     3   16.42  390.93  235.73 1355.83 ^ hold28956/Y (HB4xp67_ASAP7_75t_R)

The ECO's repair ran ``repair_design`` before the hold repair, so the hold buffers' nets were never repaired for slew. The repair now holds the hold buffers as they are and runs ``repair_design`` again after them (``flow/scripts/top_repair.tcl``). The same hold buffers give the electrical check's worst pins (``hold31031/Y`` at 594 ps and 25.3 fF). The hold misses at FF are shift paths from one register's QN to the next register's SI, between registers clocked up to 76 ps apart, left once the ECO's hold repair reached its cap of 2% (RSZ-0060); the cap is now 4%. The hold misses at SS and TT start at ``scan_in[34]``.

The 12 clock pins over 60 ps of slew (up to 213.6 ps) are the broadcast register's copies of the shadow threshold, whose branch hangs on the open trunk. The port register over the skew limit is the register port's request synchronizer (``u_cfg.request_sync.first``, 435.1 ps against a mean of 488.7 ps).

Gate-level workload
-------------------

The workload passed on the synthesized netlist (1,000 groups per 1,000 cycles) and read 998 on the final netlist, for every seed. ``signoff run --only gatesim`` on top-l's routed, clock tree and placed databases read 998 as well, so the cause lies before the clock tree. A copy of the testbench with a line for each transfer showed equal ray requests in the RTL and the placed netlist, and different retire cycles from the sixth group on. In the netlist run the scan probe at power-up shifts through the ray request register, and the bench's ray unit model took 55 of those toggles, in reset, as requests made before the reset. Each drew a return latency from the latency stream, so every later ray returned at another time than in the RTL run. The ray unit model now takes no request while ``scan_en`` is high. With that change the placed netlist's retire sequence equals the RTL's, and the run passes at 1,000. ``signoff run --only gatesim,power,ir`` on top-l's final database then passed gatesim (20 of 20) and power.

The latencies that the netlist run drew are legal (60 to 110 cycles), and with them the design retired 768 groups in 770 cycles. The sustained figure of 1,000 therefore holds for the latencies that the seeds draw, not for every legal sequence; this stays an open item.

Flat timing
-----------

``make flat-timing`` on the sign-off run's netlists and parasitics, with tile-i's:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - all
     - -94.4 (57 endpoints)
     - -27.6 (334 endpoints)
   * - into the tiles
     - -72.1
     - +12.8
   * - from the tiles
     - +73.9
     - -26.5
   * - stall
     - +412.1
     - +114.7
   * - tile reset
     - +444.0
     - +33.3
   * - broadcast
     - -72.1 (5 endpoints)
     - +12.8

The broadcast misses start at the shadow threshold copies, whose clock arrives through the open trunk. The hold misses from the tiles run from tile 4's result registers into the collector lanes.

Power and IR drop
-----------------

The second run (``--only gatesim,power,ir``, 25 minutes) reads 234.7 mW on the workload at TT, an estimate since the memories have only their stated powers. The static drop is 1.11% on VDD, worst at a reorder record file (``u_rob.g_record[2]``, 507.7, 130.9 um), and 1.05% on VSS, worst at a memory clock buffer (``memory_clock_17``, 501.9, 217.1 um), against the top's 1.0%. Top-k's worst drop sat at a clock trunk buffer in the spine. With the clock buffers now centred on the straps the spine is below the limit, and the worst spots have moved to the register files at the east end.

The flat clock tree at FF reads every register 281.8 to 398.5 ps after the clk port, skew 77.5 ps, which passes; at SS it reads 406.9 to 564.4 ps, skew 101.2 ps, over the limit by 1.2 ps. Both were read with the nine trunk and tile H nets open, so the tiles' figures lack part of those nets' wire.

Top-m: the fixes routed
-----------------------

Run top-m was built by ``make -f flow/top.mk eco`` in a build folder of its own, from synthesis, with the trunk rule at the layers' width and double spacing from M4 up, the register files' M5 straps at 1.8 um (commit ``99c48c5``), the hold buffers' nets repaired for slew and a hold cap of 4%. A first start with double width kept on M6 and M7 was stopped at its global route when top-l's DRC showed M6.W.3 and M7.W.3, and a second one was stopped after its floorplan to take the register files' grid in. The route stage ran without repair at global route (``ROUTE_REPAIR = 0``): that setting was changed to 1 while the build ran, but make had read the settings at its start, so the setting was put back to what the run used.

.. list-table::
   :header-rows: 1

   * - Route stage
     - Top-l
     - Top-m
   * - global route overflow
     - 1
     - 0
   * - router violations after each round
     - 32,860 after the first, 76 after twenty
     - 34,338, 7,935, 1,382, 502, 370, 148, 47, 24, then 8 from round 15 on
   * - violations left
     - 76, 71 on the trunk and tile H nets
     - 8, all at the map macros
   * - stage time, 14 threads
     - 3 hours 51 minutes
     - 2 hours 15 minutes
   * - setup at SS, extracted (flow's report)
     - -125.4 ps, TNS -10.3 ns
     - -113.5 ps, TNS -10.2 ns
   * - hold at FF, extracted (flow's report)
     - -35.1 ps
     - -39.5 ps

The 8 violations lie at the map macros' pin edges. Four are M4 spacings at the first read data pin (``read_data[0]``), which lies 48 nm from the macro's edge: with the banks of a block abutting, its access wire came 48 nm from the next bank's obstruction, where M4 wants 72 nm. The banks of a block now stand one row (0.27 um) apart (commit ``211ac82``), which the floorplan check passes with a sample band of 72.0 um. The other four are M2 spacings 13 nm from the west edge of buffer 1's macros, in the pin gap; their cause has not been read. Top-m's floorplan predates the banks' gap, so it is not the release's database.

Its ECO stage was started on the routed database. The clock trim, with the slow corner alone and the route stage's parasitics, read every register 492.3 to 580.2 ps after the clk port at SS and the memories 503.9 to 597.9 ps, and took out only the memories' excess (to 571.1 ps): the trunk without its double width leaves the whole tree inside 595 ps and 100 ps of skew by this estimate. Repair then took setup to +46.9 ps at SS after the ECO's incremental global route (TNS 0, top-l -22.7 ps), with 2,224 hold buffers, under the cap of 4%. Hold read -65.4 ps at SS and -45.6 ps at FF by the global route estimate (top-l -73.4 ps and -48.1 ps, which its detailed route took to -16.9 ps and -26.8 ps). The estimate still finds 38 pins over the slew limit (top-l 83), among them one hold buffer at 500 ps: the second slew repair runs on placement estimates before the incremental global route, where that net was still within the limit. A slew repair on the global route's parasitics, with another incremental global route, is the next step. The ECO's detailed route, final stage and sign-off had not finished at this commit.


Repair at global route on top-m's tree (tried)
----------------------------------------------

The route stage's repair after global route (``ROUTE_REPAIR = 1``) had crashed on top-l in the router's pin access during its third incremental global route, with the trunk nets at double width. It was tried again on a copy of top-m's tree database (``4_cts.odb``, trunk at the layers' width), with the route stage's script up to the database it saves before detailed routing, eight threads at the lowest priority beside top-n's route:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - no overflow, 6 minutes
   * - electrical repair
     - 94 nets over the slew limit, 140 buffers, 2 resized cells
   * - setup repair
     - -105.0 ps on 273 endpoints to -1.5 ps on one (the ray link's output gate enable)
   * - hold repair
     - 2,308 endpoints, 2,265 hold buffers, every endpoint at its 5 ps margin; 46 minutes
   * - second setup repair
     - 4 endpoints to +0.3 ps (3 buffers, 10 cells to a faster flavour)
   * - third incremental global route, antenna repair
     - ran through, 0 antenna violations
   * - after it, global route estimate
     - setup +0.3 ps at SS, hold +1.2 ps at SS and -1.4 ps at FF, 34 pins over the slew limit (without repair: -130.4 ps, hold -36.9 ps at FF)
   * - session
     - 1 hour 10 minutes, 4.0 GB

So the repair runs through with the trunk at the layers' width, and the route stage now repairs (``ROUTE_REPAIR = 1``, commit after ``fc92dbd``). Top-n was routed before that change, without repair.

Top-n: the flow from the floorplan
----------------------------------

Run top-n is the committed flow of commit ``fc92dbd`` from the floorplan (``make -f flow/top.mk cts``, then ``eco``), with synthesis taken over from top-m, whose inputs are the same: the map macro banks of a block one row apart, the register files' M5 straps at 1.8 um, the trunk at the layers' width with double spacing, the ECO's second slew round, and no repair at global route (``ROUTE_REPAIR`` was set to 1 only after its route had started).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top-n
     - Top-m
   * - floorplan and placement
     - 16 minutes by the logs' times; floorplan check 12 of 12 on the placed database, sample band 72.0 um
     - about 28 minutes by the logs' times
   * - tree stage
     - 8 minutes; setup -28.6 ps at SS, hold -7.4 ps at FF; hold repair reached its cap with 2,835 buffers
     - 11 minutes; setup -84.7 ps, hold -2.3 ps at FF; hold repair at its cap with 2,834 buffers
   * - global route
     - no overflow, 6 minutes
     - no overflow
   * - router violations after each round
     - 33,965, 7,369, 6,841, 1,719, 1,157, 766, 560, 532, 370, 302, 161, 139, 69, 14, 1, 1, then 0 after round 17
     - 34,338, 7,935, 6,962, 1,382, then 8 from round 15 on
   * - antenna violations
     - 0
     - 0
   * - route stage, 14 threads
     - 2 hours 38 minutes (the first two rounds beside the repair trial above)
     - 2 hours 15 minutes
   * - setup at SS, extracted (flow's report)
     - -137.9 ps, TNS -11.3 ns
     - -113.5 ps, TNS -10.2 ns
   * - hold, extracted (flow's report)
     - -24.4 ps at SS, -17.3 ps at FF
     - -11.2 ps at SS, -39.5 ps at FF

With the banks one row apart, neither the four M4 spacings at the first read data pins nor the four M2 spacings at buffer 1's west edge came back.

Top-n's clock: a late branch sets the tree's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-n's tree stage aimed the tile clk pins at 484.5 ps (top-m 426.4) and padded every branch to a latest sink of 719.5 ps (top-m 632.0), with a spread of 289.7 ps before padding (top-m 179.5). The ECO's clock trim, with the slow corner alone and the route's parasitics, then read the tiles' registers at 585.9 to 625.6 ps and every top register at 507.8 to 684.2 ps before and 507.8 to 635.9 ps after the trim (``reports/5_clock_trim.txt``): over the insertion limit of 595 ps and the skew limit of 100 ps, where top-m's trim had read 492.3 to 580.2 ps.

The latest sinks with no delay buffer above them are the broadcast register's shadow threshold copies (``u_broadcast.g_copy[0].copy_shadow_threshold``, 636.2 ps at the tree stage, 585.7 ps routed). Their clock gate is one of the copies that the tree stage makes of a wide gate by k-means (``copy_gate.icg_region_10``), and that group held registers at two places 70 um east and 79 um south of each other. The builder hung both on one leaf buffer: its wire cost 57.1 ps at the tree stage and 80.1 ps routed, with 242.2 ps of slew at the registers' clock pins at SS (the clock slew misses of the shadow threshold copies in top-l's sign-off have the same place). Every other branch was padded to that leaf.

The tree stage now splits each group again while its registers span more than ``CLOCK_GROUP_SPAN`` (40 um) in either direction. A trial of the tree stage on top-n's placed database (own folder, three threads at the lowest priority) gave 81 gate copies (41 before), a spread of 240.9 ps before padding and 95.1 ps after it (top-n 289.7 and 132.8), the latest sink at 672.7 ps (719.5), and the tile clk pins at 420.1 to 420.9 ps (481.4 to 482.1). The latest sink without a delay buffer is then a ray queue slot's register at 610.6 ps by the tree stage's estimate; the padded stall and tile reset copies overshoot it up to 679.3 ps, which the ECO's trim takes out. Its setup and hold after the tree stage: -21.1 ps at SS, -3.9 ps at FF (top-n -28.6 ps and -7.4 ps). No route has been run from it.

Top-n's ECO
~~~~~~~~~~~

The clock trim took out 8 delay buffers. Repair with the route's parasitics then added 1,288 hold buffers (1,463 endpoints, hold left at -5.4 ps, RSZ-0064). After the ECO's global route the estimate reads setup -123.7 ps at SS (TNS -0.24 ns) and hold -68.7 ps at SS and -44.1 ps at FF (``reports/5_eco_grt.txt``); the second slew round took the pins over the slew limit from 108 to 46. The worst setup path is again a sample input (``smp_data[18]`` to ``u_sample_in.g_entry[0].value[18]``) through three hold buffers that add 517 ps, the first driving 13.3 fF at 239.5 ps of slew: hold repair on these ports, with the sample registers' clock late against the ports' reference, takes more than the setup margin once the buffers' wires are routed.

The ECO's detailed route stopped 18 minutes into its first round, at 60% with 6,350 violations::

    [ERROR DRT-1231] Pin u_broadcast.g_lane\[6\].sample\[17\]$_DFF_P_/SE does not have access point
    Error: top_eco.tcl, 151 DRT-1231

The pin is the scan enable of a broadcast lane register; its cell now stands in ``flow/shr_top/eco_access_pins.txt``, so that a detailed route again from the ECO's global route (``make -f flow/top.mk eco-route-again``) takes up its nets' wires first. The stop was seen 50 minutes late, and the ECO's detailed route and a sign-off after it would not have fitted in the session. The final stage, the GDS and ``signoff run`` were therefore run on top-n's route stage database (``FINAL_SOURCE = 5_route.odb``, the final stage's recipe run by hand, since make would first have rebuilt the tree with the settings committed since): no ECO, so its timing is the route stage's (setup -137.9 ps at SS), and its layout is the one that the route stage left with 0 router violations.

Top-n's sign-off (route stage database)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 12 signoff/shr_top.toml`` on top-n's final stage from its route stage database took 59 minutes: SIGNOFF FAIL, 21 checks pass. Routing, DRC, LVS and parasitics failed only because their pending rows, written for top-l, no longer matched a miss ("nothing fails under the pending row"); those rows were removed. Before (top-l, after its ECO) and after (top-n, route stage, no ECO):

.. list-table::
   :header-rows: 1

   * - Check
     - Top-l
     - Top-n
   * - routing
     - 9 trunk and tile H nets open, 200 markers
     - clean
   * - DRC
     - 74 markers in 7 rules beyond a stock block's (287 of 1,431 windows)
     - nothing beyond a stock block's
   * - LVS
     - 2 shorts, 9 opens
     - clean (metal and vias traced to the cells' pins; no device extraction for ASAP7)
   * - parasitics
     - 9 nets partial
     - complete
   * - IR, static, 234.7 and 234.9 mW at TT
     - VDD 1.11%, VSS 1.05%
     - VDD 0.666% (worst at the same reorder record file), VSS 1.057% at a memory clock buffer (``memory_clock_9``, 501.9, 74.5 um)
   * - clocks
     - port register 53.6 ps off the mean (limit 47.2); 12 pins over 60 ps of slew at TT
     - port registers pass; 7 pins over 60 ps at TT (238.9 ps), the shadow threshold copies on the one long leaf above
   * - slack
     - setup -88.4 ps at SS; hold -28.5 ps (SS), -26.8 ps (FF)
     - setup -137.9 ps at SS (385 endpoints, map buffer bank select to the broadcast window), output setup -2.2 ps (``ray_req_valid``); hold -14.0 ps (SS, 4 sample inputs), -13.4 ps (FF, 141 endpoints)
   * - electrical
     - 72 slew misses at SS
     - 333 at SS (453.2 ps worst), 6 at TT, 3 at FF; no repair after global route ran on this database
   * - gatesim, power
     - 20 of 20 (second run), 234.7 mW
     - 20 of 20, 234.9 mW

``make flat-timing`` on these sign-off outputs (4 minutes 37 seconds, four runs side by side): setup at SS -137.9 ps in all, broadcast into tiles 5 and 7 -36.2 ps, stall +435.2 ps, tile reset +375.0 ps, from the tiles +15.3 ps; hold at FF -10.6 ps in all and from the tiles (tile 2's results into the collector), stall +89.6 ps, tile reset +11.4 ps, broadcast +16.0 ps. The clock tree at SS reads every register 507.8 to 684.2 ps after the clk port with 176.4 ps of skew (untrimmed: this database has not been through the ECO), at FF 366.8 to 447.8 ps with 81.0 ps, which passes.

Read on top-n's trimmed database at FF with the route's parasitics, the sample input ports' reference register (``u_broadcast.g_lane[3].sample[51]``, chosen by ``at_mean_arrival``) is clocked at 350.8 ps and the sample register of ``smp_data[18]`` at 424.2 ps, 73.4 ps later: the sample input paths need about that much hold delay, which the repair supplies with delay cells whose routed wires then cost setup at SS.

The scan shift, the floorplan check on the final database and ``make handoff`` were not run on top-n.

Not run
-------

The release record (``--record``) was not made, since the run fails.
