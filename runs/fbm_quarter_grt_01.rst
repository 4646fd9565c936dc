grt-01 and grt-02: vertical overflow in the spine
=================================================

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

grt-02 then met the overflow target, but its hold slack at the slow corner ended at -0.058 ns on ``g_bank[1].u_sram.u_macro/A_DIN[13]``. Hold repair had left +0.051 ns, and the incremental reroute after repair and antenna repair changed the slew at ``A_CLK`` and ``A_DIN``, on which the SRAM's hold time of about 0.95 ns depends. The stage now repairs hold once more after the antenna repair (grt-03).

Not checked in these runs: detailed routing time with Metal2 at 0.45, which the kit's notes expect to be longer than at 0.65.
