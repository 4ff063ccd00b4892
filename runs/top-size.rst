Top synthesis size
==================

The first synthesis of the top's own logic (top-a) gave 77,486 cells, 71,100 without buffers and ties, against the locked plan of 34,000 cells and its bar of 1.5 times that. The statistics showed 13,952 flops with about 14,700 AO21 and 8,600 NOR2 cells, the hold multiplexers of registers that load on an enable, since ASAP7 has neither an enable flop nor a two-input multiplexer::

    13952 4.07E+03   DFFHQNx1_ASAP7_75t_L
    13535 1.18E+03   AO21x1_ASAP7_75t_R
    10051  439.631   INVx1_ASAP7_75t_R
     8498  743.405   NOR2x1_ASAP7_75t_R

The ray queue alone (8 lanes of 8 entries of 61 bits) mapped to about 16,800 cells. The fix replaced each enable of a bank of flops that share it by a clock gate through ``shr_clock_gate``, with ``scan_en`` on its test enable: every ray queue entry and lane head, the sample skid entries, the fill entries and write register, the feeder beat, the map read stage, the broadcast copies and lane registers, the collector lanes, the retire and ray output registers and the wide configuration registers, 104 gates in all. The enable of each gate is the old load condition, so every register holds the same value in every cycle, and the testbench gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-a
     - top-b
   * - cells
     - 77,486
     - 52,576
   * - cells without buffers and ties
     - 71,100
     - 48,708
   * - flops
     - 14,088
     - 14,072
   * - clock gates
     - 0
     - 104
   * - AO21 cells
     - 14,700
     - 7,036

The margin to the bar of 51,000 is small. Two syntheses of nearly the same RTL differed by about 1,200 cells, from ABC copying the reorder buffer's 128-way pending multiplexer on the retire path. The output inverters of the QN-only flops (about 9,800) are the next saving. The top's planned size of about 17,000 cells is well below the result, mainly because of the flops the plan itself calls for (sample skid, broadcast copies, pending mask, ray queue).
