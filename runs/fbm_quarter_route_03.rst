Quarter place-08 to final-04: the third pass, signed off
========================================================

This pass takes the quarter from the floorplan to GDS twice with ``make quarter-final`` at 8 threads: once to final-03 (51 minutes), and once more from the ECO to final-04 (8 minutes). The whole sign-off run of final-04 (``signoff run signoff/fbm_quarter.toml --record``) gives SIGNOFF PASS, with 28 checks passed.

Changes
-------

The sign-off run of final-02 and the top's DRC of final-01 called for three changes.

* The rows start one row (3.78 um) inside the north and south edges, and the TopMetal1 straps end with the rows. In final-02 the rails lay on the die edge, and their via stacks reached past it, the TopMetal1 landing by 0.63 um. At the top this gave 36 DRC markers along the quarter edges (TM1.b, M5.b, M5.e, M2.b, M4.b), because the top's own straps and wires kept their spacing from the quarter's outline, not from these shapes. The quarter's GDS now lies within its outline on every routing layer, and the views clip nothing::

     wrote build/fbm_quarter/views/fbm_quarter.lef, 0 rectangles clipped to the die

* The clock tree's root buffer is ``sg13g2_buf_8``. The builder uses the root buffer for its latency delay buffers and for every level of the small trees behind the 28 return buffer slot gates, and final-02 held 618 ``sg13g2_buf_16`` (28,000 um2). final-03 holds 81 of them, all from repair, and 1,113 ``sg13g2_buf_8``.
* The outline is sized for a growth of 25% from the scan netlist to the final layout, against 18% before. final-02 had grown by 28%, and the smaller root buffer saves about 13,400 um2 of that::

     outline: 1015.68 x 1598.94 um
     spine: 332.18 um between the pin edges
     cell area: 250986 um2 after scan, 313732 um2 planned at placement

* The ECO runs twice (``eco``, then ``eco2`` on its result), because one round of final-02 left 4 slew and 2 capacitance pins that its own rerouting had made.

ECO: a net that repair_design did not see
-----------------------------------------

In final-03 the second round found three slew violations on the extraction and repaired none of them. ``repair_design`` estimates no parasitics in the ECO (EST-0027) and judged the nets by its own empty estimate::

   routed design: 3 electrical violations, 0 timing checks below 0
   [INFO RSZ-0034] Found 3 slew violations.
   nets rerouted: 0

   _08636_/A                               2.51    2.70   -0.19 (VIOLATED)
   _08631_/Y                               2.51    2.70   -0.19 (VIOLATED)
   g_bank[3].u_sram.u_macro/A_ADDR[4]      0.60    0.65   -0.05 (VIOLATED)

``_08631_`` is an ``sg13g2_a221oi_1`` that drives one load 200 um away. Fix: after ``repair_design``, the ECO reads the violators once more from the extracted timing, and each net still over a slew or capacitance limit gets an ``sg13g2_buf_4`` beside its driver that takes over all of its loads. In final-04 the first round put buffers on those two nets, and the second round found nothing to repair::

   buffers put after drivers of nets still over a limit: 2
   routed design: 0 electrical violations, 0 timing checks below 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-02
     - final-04
   * - Setup after placement, tree, global route
     - +1.612, +0.836, +0.423
     - +1.706, +1.320, +0.909
   * - Setup, routed and extracted (sign-off)
     - +0.357
     - +1.149
   * - Hold, sign-off
     - +0.048
     - +0.051 (fast corner), +0.177 (slow)
   * - Utilization on the final layout
     - 60.7%
     - 55.0% (308,568 um2 in 560,548 um2)
   * - Outline
     - 996.48 x 1,591.38 um
     - 1,015.68 x 1,598.94 um
   * - Slew and capacitance pins over (sign-off)
     - 4 and 2
     - 0
   * - Layer RC correlation, capacitance total and median
     - 1.033, 1.064
     - 1.068, 1.094
   * - Largest slack change of the 100 worst endpoints
     - -0.403 ns
     - +0.236 ns
   * - IR drop, VDD and VSS
     - 0.04%
     - 0.032%, 0.033%
   * - Power (workload, typical corner)
     - 15.07 mW
     - 14.44 mW
   * - Verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The stage margin table passes, with each stage's margin covering what the next one lost::

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.706   +0.386    1.000  ok
   clock tree           +0.600   +1.320   +0.411    0.600  ok
   global route         +0.300   +0.909   -0.240    0.300  ok
   routed, extracted    +0.000   +1.149                    ok

The floorplan check on the final layout, the layer RC correlation and the clock arrivals at the port registers pass (``make quarter-floorplan-check CHECK_STAGE=final``, ``quarter-rc-correlation``, ``quarter-clock-skew``). Only 1,049 of the 2,743 nets over 100 um lie within 10% one by one; the limit holds on the total and the median.

The gain in setup (+1.149 against +0.357 ns) comes with the wider spine (332 against 313 um), where the tree and the repair had more room, and with the smaller root buffer. We did not separate the two.
