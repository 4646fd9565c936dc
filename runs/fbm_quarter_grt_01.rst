grt-01 to grt-04: vertical overflow in the spine, and SRAM hold
===============================================================

The first global route of the quarter (grt-01) started from the clock tree of cts-01 with the layer adjustments that the kit's notes recommend for a square block (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The router reported overflow and went into its extra iterations::

   Metal2     Vertical       118802         38233          67.82%
   Metal3     Horizontal     152083         73519          51.66%
   Metal4     Vertical       120113         97204          19.07%
   Metal5     Horizontal     371385        300715          19.03%
   TopMetal1    Vertical        74800         45320          39.41%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 27/50

We stopped it at iteration 27 and routed the same database again with three congestion iterations and ``-allow_congestion``, to read the congestion map. Of 3,705 congested edges, 3,637 were vertical, with 15,230 of overflow in total. Most of it lay over the SRAM columns (x below 100 um and above 800 um, y from 400 to 1,200 um), where TopMetal1 is the only vertical layer and a gcell has one track. The nets there were read data (``bank_data``), lane data and tie nets that had left the spine for lack of room.

Diagnosis
---------

The spine is a vertical channel about 300 um wide. With the adjustments above it has about 750 vertical tracks across any horizontal cut (Metal2, Metal4 and TopMetal1 between the straps). We counted the nets whose pins lie on both sides of a cut through the middle of the quarter: 866 at y = 800 um. Of those, 165 were tie nets:

* the floorplan shares a tie cell among eight flop pins in instance-name order, and the bits of a return buffer slot lie along the spine, so one tie net could span 800 um;
* the tie cells of the SRAM pins, one per pin, had been left by global placement up to 300 um from their pins (``sg13g2_tielo_shared_8`` at y = 523 um for a pin at y = 800 um).

Fix
---

* Before the clock tree, ``cts.tcl`` regroups the flop pins of each tie value by location (bands of 20 um, taken in a serpentine order, eight pins to a tie cell) and moves each tie cell to its group. It moves every SRAM tie cell level with its pin, just outside the keep-out. The cell count is unchanged (334 tie-high cells for 2,667 flop pins).
* Metal2 keeps 0.55 of its capacity (adjustment 0.45 in place of 0.65), because the spine's only vertical layers are Metal2, Metal4 and TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-01
     - Probe, ties by location
     - grt-02
   * - Nets across y = 800 um
     - 866
     - 697
     - 697
   * - Tie nets among them
     - 165
     - 2
     - 2
   * - Metal2 adjustment
     - 0.65
     - 0.65
     - 0.45
   * - Derated vertical resources
     - 180,757
     - 180,757
     - 207,023
   * - Overflow
     - 15,230 after 3 iterations, stopped
     - 551 after 3 iterations
     - 0 after 35 iterations
   * - Setup slack, slow, before repair
     - not reached
     - not timed
     - +1.259 ns

After the regrouping the detailed placement of the clock tree stage moved no cell more than 28 um, and the half-perimeter wire length fell from 1,476 mm to 1,431 mm.

SRAM hold after the reroute
---------------------------

grt-02 met the overflow target, but its hold slack at the slow corner ended at -0.058 ns on ``g_bank[1].u_sram.u_macro/A_DIN[13]``::

   0.95    3.13   library hold time
          -3.08   data arrival time
          -0.05   slack (VIOLATED)

Hold repair had left +0.051 ns, and the incremental reroute after repair and antenna repair changed the slew at ``A_CLK`` and ``A_DIN``, on which the SRAM's hold time depends. We tried three ways out:

* grt-03 repaired hold a second time after the antenna repair, inside a second incremental route. That route stopped with congestion (``[ERROR GRT-0116] Global routing finished with congestion``, with the advice to lower an adjustment from 15% to 9%), after 30 minutes of stage time.
* cts-03 raised the hold margin to 0.15 ns on every endpoint. The tree stage then placed 1,076 hold cells in place of 303, most of them on short scan paths, and its setup slack fell from +1.474 to +0.854 ns. We stopped it before global route.
* cts-04 and grt-04 keep the hold margin of 0.05 ns and give only the four SRAM clock pins a hold uncertainty of 0.15 ns in the flow's own sessions (``tighten_sram_hold``), up to global route. The SDC is unchanged, and the ECO stage and sign-off time the SDC as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-02
     - cts-03
     - grt-04
   * - Hold cells after the tree
     - 303
     - 1,076
     - 373
   * - Setup slack after the tree, slow
     - +1.474
     - +0.854
     - +1.474
   * - Setup slack at global route, slow
     - +1.270
     - not routed
     - +0.873
   * - Hold at global route, slow / fast, flow margins
     - -0.058 / +0.012
     - not routed
     - -0.048 / -0.010
   * - Hold at global route, slow / fast, SDC alone
     - not measured
     - not routed
     - +0.103 / +0.054
   * - Overflow
     - 0
     - not routed
     - 0, without extra iterations

grt-04 lost 0.60 ns of setup slack from the tree (+1.474 to +0.873), just within the tree stage's margin of 0.6 ns. In grt-02 the same step lost 0.20 ns. The worst path of grt-04 starts at ``g_lane[1].u_lane.request_valid`` and carries three delay cells (``hold6718`` to ``hold6720``, 2.2 ns in all) that hold repair placed on the shared part of the path, so they delay its setup-critical branch to ``queue_event[28]`` as well. Hold repair that sizes the delay per load pin (``insert_buffer -load_pins``) would avoid that, and was not tried.

grt-04 also left six slew violations on ``A_DIN`` pins (up to 0.86 ns against 0.60 ns at the slow corner) behind hold cells, and two fanouts of 9 where antenna diodes joined a net. The ECO stage, which repairs slew on the extracted quarter, is left to take them up.

Not checked in these runs: detailed routing time with Metal2 at 0.45, which the kit's notes expect to be longer than at 0.65.
