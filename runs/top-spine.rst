Top spine congestion
====================

The top's first global route (top-c) overflowed over the whole spine, 217,304 in total, on M2, M4 and M6. The tiles block M1 to M6, so every east-west net must pass through the 95 um spine, and the plan counted about 2,000 such nets at its middle. A count of the nets whose pins straddle a vertical cut through the placed design gave about 4,400 at the middle of the spine.

Two causes were found, one after the other.

Window order and broadcast copies
---------------------------------

In top-c the window was assembled in window order: a 4:1 multiplexer per window bit chose among the four bank words by the window base, so every bank word crossed the spine to the multiplexers, and two broadcast copies (one for each tile row) then carried each of the 1,024 window bits back along the spine. The window now goes out in map order (Specification, "Memories"), which turns the assembly into wiring, and one broadcast copy serves all eight tiles. Each tile finds a texel at the low three bits of its map coordinates and no longer needs the window base. The benches pass unchanged in their results (tile bench at F = 3, 4 and 5, four-state run, the ten top runs), and the top's own synthesized count fell from 52,576 to 46,620 cells.

The next placement (top-d) met timing at placement but had as many east-west nets as before::

    cut at x = 260 um:  4,226 nets, of them 2,203 buffered nets from a repeater to tile pins

Resizer trees
-------------

A broadcast net drives the same pin of all eight tiles, two to a column. The resizer had split each of these nets into one tree for each tile row, and each tree ran the length of the spine, so the spine still carried every broadcast bit twice. The placement stage now gives each of the 1,082 broadcast nets one buffer for each tile column, placed between the column's two pins, with the buffer's output net kept from the resizer. Only the net to the four column buffers runs along the spine. The placer's routability mode, which had spent about half an hour in 50 reverts without reaching its target, was turned off, so that congestion is judged at global route.

Results
-------

The map-order change alone made it worse. The global route of top-d (``make -f flow/top.mk congestion``, ten rip-up rounds, 64 minutes) read::

    M2             1739818       1217040           69.95%            88 /  3 / 283743
    M4             1722492        789698           45.85%            122 /  3 / 184376
    Total         10049082       4219230           41.99%            249 / 27 / 559212

With the column buffers (top-e), the total routing demand fell by 27% and the placed wire length by 23%, and three rip-up rounds (5 minutes) read::

    M2             1738385        588235           33.84%            10 /  2 / 47439
    M4             1722492        513888           29.83%             9 /  2 / 36028
    M6             1277300        431601           33.79%            10 /  2 / 24033
    Total         10047649       3062065           30.48%            37 / 35 / 143348

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS
     - Hold at FF, ideal clocks
     - Placed wire length
     - Global route overflow
   * - top-c
     - window order, two copies
     - -20.5 ps
     - -16.2 ps
     -
     - 217,304 (10 rounds)
   * - top-d
     - map order, one copy
     - -6.7 ps
     - -12.4 ps
     - 1.97 m
     - 559,212 (10 rounds)
   * - top-e
     - column buffers, no routability mode
     - -6.9 ps
     - -14.4 ps
     - 1.52 m
     - 143,348 (3 rounds)

The count of nets across a cut was a poor guide: at the spine's middle about 3,100 of the 3,900 nets that straddle the cut span less than 100 um, and only about 750 span more. The overflow left in top-e is local. The congestion map (``runs/top_congestion_e.png``, against ``runs/top_congestion_d.png``) shows the band of the spine between the macro row and the south tiles saturated, the band above the macros much less so, and the end zones clear. Its cause was not found in this session. The south tiles are mirrored (MX), and their pins, the pin gaps of the bank pairs and the power straps in that band are the first things to read.

What was not run: no detailed route was tried on either placement, since both overflow. The top's clock tree stage was tried on top-e and stopped (``runs/top-clock.rst``).

Trunks in one band
------------------

The congestion report of top-e (``reports/3_congestion.rpt``, grouped by band and direction) put the cause in the column buffers. The placer had drawn all 4,328 of them and most broadcast registers into the south band, so the 1,082 trunks ran side by side between the macro row and the south tiles, and the global router detoured the rest of that band's nets over the south tiles, where there is no capacity::

    band            horizontal  vertical    (overflow, top-e, adjustment 0.25)
    south tiles          11158      3803
    south band            8310       769
    macro row             6688     16404
    north band              45         5

Over the macro row the memories block M1 to M4, so the column nets, which all cross it from a north tile pin to the south tile pin below, share M5 and M7 with the memories' own pin nets out of the pin gaps. About 17.7 window pins stand on each micron of a tile edge, against roughly 17.5 vertical tracks a micron that global routing counts there.

The column buffers are now placed by the script, beside their tile and straight above or below the pin that they drive, fixed while the placer runs so that it draws each broadcast register into the same band, and freed for legalization after it. The nets are dealt to the two bands by their pin's place along the tile edge. The tile also grew from 74.79 to 76.95 um square (tile sizing in ``runs/tile-route.rst``), so the die is now 502.20 x 251.10 um. The congestion check now uses the route stage's layer adjustment of 0.15, so top-f and later read about a tenth more capacity than top-e did.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunks in the north band
     - Setup WNS at SS
     - Hold at FF, ideal clocks
     - Global route overflow
     - South band and tiles
     - Macro row
     - North band and tiles
   * - top-f
     - half
     - +0.1 ps
     - -14.7 ps
     - 27,390
     - 1,001
     - 9,266
     - 11,317
   * - top-g
     - a third
     - +4.1 ps
     - -15.1 ps
     - 18,112
     - 6,907
     - 8,176
     - 3,029
   * - top-h
     - 40%
     - +2.2 ps
     - -15.4 ps
     - 15,560
     - 2,486
     - 5,592
     - 7,482

The three band columns add up the overflow as the congestion report lists it, by gcell, which comes to less than the router's total. The north band also carries the ray queue and the results on their way to the reorder buffer, so it takes fewer trunks than the south band. Top-h, on the RTL with the core reset fix (commit 08cd071), takes 40% of them north, and its overflow swung back to the north band. The split alone will not clear it: the macro row keeps about 5,600 in every run, where the column nets and the memories' pin nets cross it on M5 and M7 only. Top-h is the placement that the first top route starts from.

A taller spine (top-j)
----------------------

The route stage's global route of top-h (``runs/top-route.rst``) left 10,283 of overflow after ten rounds, most of it horizontal in the two bands beside the macro row, so the spine's own height was the next thing to change. Run top-j is top-h with ``SPINE_HEIGHT`` raised from 95.04 to 105.84 um (40 rows, 5.4 um more for each band); the die follows at 523.8 x 261.9 um (137,180 um2, 8.8% more), with end zones of 98.82 um. Its congestion check (three rounds, adjustment 0.15, ``reports/3_congestion.rpt``)::

    M2             2414433        599402           24.83%             5 /  1 / 856
    M3             2943875        775952           26.36%             0 /  6 / 843
    M4             2302177        542749           23.58%             5 /  1 / 547
    M5             2396368        571595           23.85%             1 /  6 / 879
    M6             1699236        405393           23.86%             4 /  1 / 324
    M7             1706037        365922           21.45%             1 /  3 / 348
    Total         13462126       3261013           24.22%            16 / 18 / 3797

That is a quarter of top-h's 15,560 from the same check. What is left lies at the macro row's south edge (about 2,000, vertical, where the column nets and the memories' pin nets go up into it) and in the north band (about 1,400, horizontal). Placement reads SS WNS +1.0 ps and FF hold -15.5 ps with ideal clocks; 58,007 own cells, 9,012.5 um2.
