Top clock tree trial
====================

The top's clock tree stage (``flow/scripts/top_cts.tcl``) was run on the placement top-e, against the tile's views from its own clock tree stage (``build/shr_tile/abstract_cts``, insertion 176 to 214 ps at SS). It takes the 18 clock pins of the 13 memories off the tree, builds the tree and hangs each memory pin on the nearest leaf of the ungated register tree.

The first run, on top-d, stopped when the memory pins were hung back (``invalid command name "NULL"``): the walk down the tree followed an inverter whose output was unconnected. The walk now skips such outputs. On top-e the stage got past that point. The builder split each clock into a tree for macros and one for registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 112 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1669 sinks.

The 112 macro sinks are the eight tiles and the 104 clock gates, and it cloned the gates of the sample input and the collector. Setup repair after the tree then started from::

    WNS -556.318 ps  TNS -33,502.6 ns  854 violating endpoints
    worst: clone_1_u_sample_in.g_entry[0].gate.icg/ENA

The clock gates stand on the macro tree, which is balanced against the tiles' own insertion and so reaches them about 200 ps ahead of the registers that drive their enables. Repair made no progress in 20 minutes and the run was stopped, so no clock report of the top exists.

The next run must keep the clock gates off the macro tree (for example by taking the tiles' clock pins off the tree like the memories', and hanging them on a balanced trunk of their own), and only then judge the insertion and skew against 595 ps and 100 ps.

Tiles on a trunk of their own
-----------------------------

The stage now takes the eight tile clock pins off the tree as well as the memory clock pins. The builder then sees only the registers and the 104 clock gates (``CTS-0011 ... for macros has 104 sinks``), and the tiles hang on a trunk of their own. It starts where the tree below the ``clk`` port first branches, runs 2 um inside the spine along each tile row, and is split in halves down to one buffer a tile. Delay buffers go in front of its root until the latest tile is within half a buffer of the target, and trim buffers in front of each leaf that is still more than 10 ps early. The target is the median of the top's registers at SS less the middle of the tile view's clock tree path (176 and 214 ps). The tile delays are read from the tile's Liberty view, and every object is found by query. ``repair_design`` now runs ahead of setup repair, because the builder clones clock gates and leaves the clones' enable nets unbuffered across the die (one ENA pin had 1.2 ns of slew and -509 ps of slack).

On the placement top-e, before repair, the rising-edge arrivals were (ps, late at SS, early at FF)::

                                      SS min  SS max  FF min  FF max
    top registers                      652.3   928.4   368.6   550.1
    tile clk pins                      504.4   508.7   292.1   296.0
    tile pin plus the view's delay     680.3   722.4   397.1   421.8

The tiles now sit inside the top's band, but the builder's register tree alone misses both limits of the specification (insertion at most 595 ps, skew at most 100 ps): 276 ps of spread at SS and a median of 687 ps. About 215 ps go from the port to the middle of the spine and about 190 ps to seven delay buffers ahead of the register tree, which the builder adds to match the gated branches. Two gates (``u_feeder.beat_gate`` and ``u_map_buffer.read_gate``) each clock about 790 registers spread over nearly the whole die, and ``u_broadcast.g_copy[0]`` spans x = 100 to 450 um. The builder's options ``-no_insertion_delay``, ``-delay_buffer_derate 0``, ``-distance_between_buffers 100`` and ``-balance_levels`` were each tried, and none narrowed it. The fix is a trunk or H-tree of the project's own above the gates, or the wide gates cloned by region.

With that spread, hold repair on top-e found 8,823 endpoints (worst -262 ps, mostly scan shift paths between gated groups) and ran over 20 minutes without a result before it was stopped. Setup repair stalled on port paths into and out of the tiles, whose budgets count from the mean register arrival while the tile pins sit about 190 ps earlier, so it is capped at 2,000 iterations (``SETUP_REPAIR_ITERATIONS``).

On top-h
--------

The stage ran on the placement top-h with hold repair capped at 2% of the cells (``HOLD_BUFFER_PERCENT``). Repair stops with an error at that cap (RSZ-0060), which the stage now catches and counts. From ``reports/4_cts.txt`` and ``reports/4_cts_tiles.txt``::

    slow  setup WNS  -0.1248 ns  TNS    -6.0773 ns  hold WNS  -0.0925 ns
    fast  setup WNS   0.0219 ns  TNS     0.0000 ns  hold WNS  -0.1419 ns

                          slow_min  slow_max  fast_min  fast_max
    top registers            658.3     934.7     367.7     547.2
    tile registers           697.5     740.8     403.5     430.4
    spread 276.3 ps at SS, 179.5 ps at FF

    slow corner, tile insertion included:  575.7 to 1026.6 ps, skew 450.9 ps

Hold repair found 9,245 endpoints (worst -222 ps at a reorder buffer memory's write data) and added 1,403 buffers before its cap, leaving -142.5 ps. The latest sink is the read clock of a reorder buffer memory, hung on its nearest register leaf at 1,027 ps. The stage also leaves slew misses on the scan-enable pins of the cloned clock gates (up to 1.1 ns), since the clones' SE pins were never given the scan-enable tree. These are the first things for the project's own trunk to fix. The run took 27 minutes at eight threads.

The project's own trunk (top-i)
-------------------------------

Run top-i starts from the placement top-h. A look at top-h's tree leaf by leaf showed that its registers sat 14 to 21 buffers below the port: the builder put the clock gates two stages from the root and then strung delay buffers below every gate to match its slowest branch. Copying the wide gates alone (the first step below) moved the spread only from 276 to 265 ps, so the stage now builds the tree in four steps.

1. Wide gates copied. A gate whose registers span more than 100 um (``CLOCK_GATE_SPAN``) is split into groups of about 100 registers (``CLOCK_GATE_SINKS``) by k-means on their places, and each group gets a copy of the gate at its centre, with the same clock, enable and scan enable. Eight gates were split into 45 (37 copies). Every ICGx1 becomes an ICGx4 of its flavour, since each gate drives the root of a tree.
2. Trunk. One tap for each 60 um square region that holds registers or clock gates (26 taps), fed from the clk port through a buffer at the port, four-way nodes and a repeater every 180 um, all SLVT BUFx16f. A first trunk of two-way LVT nodes with a repeater every 100 um reached the taps 517 to 567 ps after the port, each stage costing about 45 ps in its buffer against 15 ps in its wire; the four-way SLVT trunk reaches the taps before padding at about 390 to 425 ps.
3. The builder draws only the trees below the taps and the clock gates (``clock_tree_synthesis -clk_nets``), with SLVT BUFx12.
4. Branches padded. The latest sink sets the target, and each tap, then each gate and ungated leaf, then every leaf gets BUFx4 delay buffers in front of it for as much as its latest sink falls short, rounded down, until none is short by more than 10 ps (``CLOCK_LEAF_TOLERANCE``). 414 delay buffers went in. The tile trunk is then aimed at the median register as before.

From ``reports/4_cts_tiles.txt`` and ``reports/4_cts.txt`` of top-i, and from a single-corner session at SS on the same database (``report`` below is the stage's own two-corner report)::

    slow  setup WNS  -0.1274 ns  TNS    -3.3851 ns  hold WNS  -0.0460 ns
    fast  setup WNS   0.0390 ns  TNS     0.0000 ns  hold WNS  -0.0455 ns

                          slow_min  slow_max  fast_min  fast_max
    top registers            558.6     716.8     361.6     444.5
    tile clk pins            421.4     423.9     264.5     267.4
    tile registers           594.2     637.0     369.4     397.8

    top registers at SS, single corner: 1st percentile 626.0 ps, median 664.8,
    99th percentile 692.0, over 12,905 sinks

Against top-h, the top registers' band between the 1st and 99th percentile is 66 ps wide, the tiles sit inside it, and the latest register came down from 935 to 717 ps. The spread from first to last is still 158 ps, set by a few leaves of two or three registers whose own wires differ by up to 100 ps (a leaf is padded by its latest sink), so both limits of the specification, 595 ps of insertion and 100 ps of skew, are still missed. Hold repair, still capped at 2% of the cells, found 6,392 endpoints against 9,245 and left -46 ps against -142. The setup misses that remain (64 endpoints, worst -127 ps in the two-corner report, -91 ps single-corner) are the scan_in ports into the north tiles: the port budget counts from the registers' mean arrival (627 ps), the tile's clock pin is 200 ps earlier, and the path crosses a south tile, over which the repair cannot place a buffer. The stage took 31 minutes at eight threads.

Still to do on the tree: even out the sinks inside a leaf, bring the trunk's insertion down by about 120 ps (fewer stages between the taps and the registers), and lift the hold repair's cap.
