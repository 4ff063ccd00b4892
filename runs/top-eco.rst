ECO of the routed top (top-l)
=============================

Run top-l's routed database (``5_route.odb``, 76 router violations after twenty rounds, runs/top-floorplan.rst) went through the ECO stage against the signed-off tile-i's views. It was run outside make (``make`` would have rebuilt the tile from its tree stage, since ``build/shr_tile`` then held tile-h), with the committed scripts of commit ``ff69bec`` and the environment that ``flow/top.mk`` exports. The functional constraints of that commit gave the scan ports no external delay in func; commit ``5200dc8`` then gave them a tenth of the period, since sign-off refuses a zero external delay on a timed port. No scan path came within 100 ps of either bound in the run.

Clock trim
----------

The tree stage pads each branch to its latest sink in a session with both corners loaded, and the arrivals that it reads there are not the slow corner's alone: read with the slow corner alone, top-l's stall and tile reset copies had gone from 346.3 to 609.5 ps. The ECO stage's first session (``flow/scripts/top_clock_trim.tcl``) now loads only the slow corner and the route stage's parasitics, measures every clock pin below clk's port buffer, and takes tree-stage delay buffers (``clock_delay_*``) out from the root down, while a branch's latest register stays within 10 ps of the tiles' latest register (``CLOCK_TRIM_TOLERANCE``) and none of its registers falls more than 85 ps below the end of the tree (``CLOCK_TRIM_RANGE``). Its report (``reports/5_clock_trim.txt``)::

    tile clk pins + view insertion 153.1 to 183.5 ps: tile registers 513.3 to 550.9 ps at SS
    latest sink without its delay buffers 589.7 ps, end of the tree 589.7 ps
    before   register   12884 pins    515.8 to   634.3 ps, median   574.0
    before   memory        18 pins    541.6 to   604.8 ps, median   551.1
    after    register   12884 pins    505.5 to   589.7 ps, median   540.3
    after    memory        18 pins    510.6 to   566.2 ps, median   538.0
    50 delay buffers out, their loads on 39 nets; arrivals after the trim estimated from each buffer's own delay

The end of the tree is set by the fill slots' registers (``u_fill.g_slot[2]``), which have no delay buffer above them: their branch is the latest of the tree without padding, so the trim cannot bring it earlier. The first start of the ECO session stopped on a net name that the trim had listed and then destroyed (two buffers of one chain, the later one taking the earlier one's output net); the list now holds only the nets that remain, and the ECO session stops with its own message on a listed net that is not in the database.

Repair
------

Read with the route stage's parasitics, the trimmed top had setup -130.0 ps at SS (TNS -6.1 ns) and hold -35.4 ps (``reports/5_eco_before.txt``). Repair after electrical repair (309 buffers on 270 nets) took setup from -125.8 ps on 225 endpoints, the worst on the sample input register, to +0.6 ps with 156 resized cells, and hold from -35.4 ps on 2,983 endpoints to +2.5 ps with 1,451 hold buffers, where it reached its cap (RSZ-0060). Estimated again after the incremental global route, setup read -22.7 ps and hold -73.4 ps at SS and -48.1 ps at FF (``reports/5_eco_grt.txt``); those figures come from global-route wires and are superseded by the extracted ones below.

Detailed route
--------------

The ECO's detailed route reroutes the whole die in its first rounds: with eight threads it left 11,100 violations after round 0 and 997 after round 1, each round about 40 minutes. In round 2 it stopped::

    [ERROR DRT-1231] Pin u_broadcast.g_copy\[0\].window\[710\]$_DFF_P_/SI does not have access point
    Error: top_eco.tcl, 91 DRT-1231

The pin is a scan input of a broadcast register that the ECO did not touch. The router's detailed route now stands in a file of its own (``flow/scripts/top_eco_route.tcl``), which first takes up the wires of every net on the cells listed in ``flow/shr_top/eco_access_pins.txt`` (this pin's cell), and ``make -f flow/top.mk eco-route-again`` runs it again from the ECO's global route (``5_eco_grt.odb``). The ECO stage now takes the router's fourteen threads. The second detailed route, with fourteen threads, passed round 2 without the stop: 11,112 violations after round 0 (33 minutes), 83 after round 5, 80 after round 6 and 77 after round 8, rounds 6 to 8 taking 15 to 20 minutes each. With eleven rounds to go and a residue that more rounds do not mend (below), it was stopped after round 8, the ECO's rounds were cut to six (``ECO_ROUTE_ROUNDS``), and the detailed route was started a third time from the ECO's global route.

The third pass ran seven rounds (iterations 0 to 6; the router counts ``-droute_end_iter`` inclusively) in 88 minutes at fourteen threads and left 80 violations and no antenna violation (``reports/5_eco_summary.txt``; the access pin's cell lost the wires of 5 nets). Extracted, the ECO's database reads (``reports/5_eco.txt``)::

    slow  setup WNS  -0.1006 ns  TNS    -0.9883 ns  hold WNS  -0.0169 ns
    fast  setup WNS   0.1486 ns  TNS     0.0000 ns  hold WNS  -0.0268 ns

The worst setup paths run from the sample input ports to the sample input registers (``smp_data[88]`` to ``u_sample_in.g_entry[1].value[88]``, -100.6 ps, three levels); each passes two of the ECO's hold buffers, the second at 391 ps of slew (runs/top-signoff.rst). Hold is -16.9 ps at SS and -26.8 ps at FF, where the ECO's hold repair had reached its buffer cap. These are the flow's figures in one two-corner session; the final stage, the GDS and ``signoff run`` of this database are recorded in runs/top-signoff.rst.

What the router leaves
----------------------

The route stage's last 76 violations (``reports/5_route_drc.rpt``) are 69 of the kind "Rect Only" on M5 and 7 of metal spacing. Every "Rect Only" marker lies on a trunk or tile H net (``clock_port_net``, ``clock_repeater_*``, ``clock_node_*``, ``tile_clock_*``), which the tree stage gives the double-width, double-spacing rule ``clock_trunk``; M5 takes rectangles only, and the wide wire's joints at its vias are not rectangles. The spacing markers are two between VDD and a trunk net and four at the map macros' pins. The ECO's route stands at about the same count (80 after round 6). The sign-off DRC of this database showed that the deck takes no even multiple of the minimum width on M4 to M7 either, so the rule now keeps the layers' own width with double spacing (runs/top-signoff.rst).

Slews against the global route (top-m, tried)
---------------------------------------------

Top-m's ECO to its global route left 38 pins over the slew limit (``reports/5_eco_grt_electrical.txt``): a hold buffer's net at 500.5 ps (``hold33289``), three output port buffers' inputs up to 407.0 ps, and the scan enable pins of the sample input registers at 330 to 354 ps. The first round's electrical repair after hold repair (``flow/scripts/top_repair.tcl``, with the hold buffers held by ``set_dont_touch``) had found 28 slew misses and mended none; why was not read. Its parasitics are the route stage's extraction, so a net that the round tears up or creates is read by its placement estimate.

The ECO now runs a second round after its incremental global route (commit ``fc92dbd``). Two ways failed first, on a copy of top-m's trimmed database, each a ten-minute session with four threads up to the ECO's global route:

- ``estimate_parasitics -global_routing`` and ``repair_design``: the resizer stopped on a net whose global route reached one of its two pins (``RSZ-0074``, net ``_30251_``; why its route was short was not read).
- the same with the parasitics written out (``-spef_file``) and read back: the resizer still took its trees from the global route and stopped on the same net, since the parasitics source stays global routing once set.

What runs: the global route's parasitics written to ``5_eco_grt1_slow.spef`` and ``5_eco_grt1_fast.spef``, ``estimate_parasitics -placement``, the two files read back per corner, and ``repair_design`` inside an incremental global route, with the hold buffers free; a hold buffer that the resizer sizes to another cell gets its own master back. On top-m's database it found 16 nets over the limit and mended them with 12 buffers and one resized cell. Estimated again after the second incremental global route, no pin was over the slew limit, and setup (+46.9 ps at SS) and hold (-65.4 ps at SS, -45.6 ps at FF) read as before it. The detailed route of that trial was not run.
