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
