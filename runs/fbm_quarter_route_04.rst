Quarter final-05 and final-06: 56% on the final layout, and the fitted layer table
==================================================================================

Two passes from synthesis to GDS with ``make quarter-final`` at 8 threads, about 50 minutes each. final-05 changes only the outline, and its views served the top's clock trial (top cts-11). final-06 adds the fitted layer table and is the quarter that the top of final-03 is built on. The whole sign-off run of final-06 (``signoff run signoff/fbm_quarter.toml --record``) gives SIGNOFF PASS, with 28 checks passed.

Utilization
-----------

final-04 held 55.0% on its final layout, and the floorplan check accepted 56% plus or minus 3 points. The target is a floor set by die cost, so the check now accepts 56% to 59% on the final layout, and the outline takes a growth of 20% from the scan netlist, against the 22.9% that final-04 measured (251,000 um2 after scan to 308,568 um2)::

   outline: 1002.24 x 1598.94 um
   spine: 318.74 um between the pin edges
   cell area: 250986 um2 after scan, 301183 um2 planned at placement

   PASS  utilization            57.6 % (310380 um2 of cells in 539160 um2, target 56 to 59 % on the final layout)

Layer table
-----------

The capacitances of the layer table are fitted on final-04 by non-negative least squares of each net's extracted capacitance on its routed length per layer (2,780 nets over 100 um), and committed as ``flow/layer_rc_fit.tcl`` with its generator ``flow/scripts/fit_layer_rc.tcl`` (``make quarter-rc-fit``). Resistance stays with the platform and the kit's extraction rules. The values of ``set_wire_rc`` are fitted through the placement estimate, because Steiner trees are about 8% shorter than the routed wire.

.. list-table::
   :header-rows: 1

   * - pF/um
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - signal
     - clock
   * - before (platform x 1/0.881)
     - 1.920e-4
     - 2.075e-4
     - 1.889e-4
     - 0.973e-4
     - 1.362e-4
     - 1.964e-4
     - 1.644e-4
   * - fitted
     - 1.649e-4
     - 1.585e-4
     - 1.904e-4
     - 1.391e-4
     - 1.411e-4
     - 1.900e-4
     - 1.373e-4

The correlation check now judges every net over 100 um one by one. On final-06 the median and the total are within 1%, but 45% of the nets stay outside 10%::

   nets over 100.0 um judged one by one           2604
   nets within 10% of extraction                  1434 (55.1%, limit all)
   estimate / extracted, 5th percentile           0.834
   estimate / extracted, median                   0.999
   estimate / extracted, 95th percentile          1.420
   estimate / extracted, total                    1.006
   largest slack change, extracted - estimate     +0.258 ns (limit 0.3)
   FAIL  rc correlation: 1170 of 2604 nets over 100 um outside 10%

On final-04 the old table gave 38.1% within 10%, a median of 1.096 and a total of 1.070. The spread follows each net's neighbours: extracted capacitance per routed micron runs from 0.085 fF/um for a wire with no neighbours to 0.25 fF/um for a dense one, and a per-layer value can only take the mean. The worst nets are long Metal4 return data nets with few neighbours, buffers into the SRAM pins with almost none, and a few nets that global route detoured (one by 395 um against 158 um routed). The clock nets read high because they are routed at double spacing. The miss stands in ``signoff/pending`` after this first attempt.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - final-04
     - final-06
   * - placement
     - +1.706
     - +1.701
   * - clock tree
     - +1.320
     - +1.372
   * - global route
     - +0.909
     - +1.308
   * - routed, extracted (sign-off)
     - +1.149
     - +1.310
   * - hold, sign-off
     - +0.051
     - +0.050
   * - cell area, utilization
     - 308,568 um2, 55.0%
     - 310,380 um2, 57.6%
   * - power
     - 14.44 mW
     - 14.40 mW
   * - IR drop
     - 0.032%
     - 0.039%

The stage margin table passes::

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.701   +0.329    1.000  ok
   clock tree           +0.600   +1.372   +0.064    0.600  ok
   global route         +0.300   +1.308   -0.002    0.300  ok
   routed, extracted    +0.000   +1.310                    ok

The fitted table brought global route within 0.002 ns of the routed slack, where final-04 lost 0.411 ns between the tree and global route and gained 0.240 ns after it. The floorplan check (with chains of 1,408 and 1,409 flops traced) and the clock skew check pass on the final layout. The scan shift and four-state checks are in the top's record, since they ran on the same build.
