Tile placement at 0.943 ns
==========================

The first placed tile (tile-a) missed setup by 110 ps at SS. Its worst paths were the stage-1 bias term, the stage-5 blocker division and the stage-2 compare, each of 32 to 36 logic levels::

    -0.1105    0.9878     33  clk   base_stage.base[21]$_DFF_P_/D
    -0.0640    0.9536     33  clk   divide_stage.blocker[14]$_DFF_P_/D
    -0.0278    0.9041     33  clk   compare_stage.lit[8]$_DFF_P_/D

The cause was the RTL, which put a full multiply-add and its final carry-propagate adder in one stage. The tile was restructured as the DSP flow-graph method suggests ("Evaluating the Efficiency of DSP Block Synthesis Inference from Flow Graphs", section 3): stage 1 keeps only the two products and the per-row sums, stage 2 finishes each tap depth in carry-save form before the compare, the blocker reciprocal is looked up in stage 3, and the final additions of the division move to stages 5 and 6. Tap selection became one-hot AND-OR, since the kit has no multiplexer cell.

ABC's area script gave the restructured tile positive slack (tile-c, +4.3 ps), but at 32.3% SLVT cells, above the 32% limit. Power recovery by ``repair_timing -recover_power`` brought SLVT down to 23.5% but broke slews and lost 21 ps (tile-d), so it was dropped. With the final RTL the stock ABC script is both faster and lower in SLVT (tile-e).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-a
     - tile-e
   * - WNS at SS
     - -110.5 ps
     - -7.6 ps
   * - TNS at SS
     - -1.417 ns
     - -0.258 ns
   * - SLVT share
     - 17.3%
     - 12.6%
   * - cells
     - 24,464 (synthesis)
     - 23,458 (placed)

In tile-e every failing endpoint is a scan enable pin (SE) reached from the ``scan_en`` port, whose 566 ps input budget and 81 ps SE setup leave a 5-stage repair tree about 8 ps short. Every register-to-register path has at least 20 ps of slack. The run reproduced exactly when repeated at four threads. Not yet checked: timing with a clock tree, hold repair, and routing.
