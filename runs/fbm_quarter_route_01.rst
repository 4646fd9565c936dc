drt-01 and eco-01: detailed route, antennas and the routed timing
=================================================================

drt-01 routed the global route of grt-04 with signals on Metal2 to TopMetal1 and Metal1 for pin access. The first detailed route took 52 minutes on 8 threads. It started at 15,216 violations, reached 75 after the sixth iteration and spent most of the rest on a few stubborn tiles in the north half of the spine, where lane 1's gated slot clocks (which keep their double-spacing rule) run beside the slot data on Metal2::

   [INFO DRT-0199]   Number of violations = 75.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       42      2      1      0
   Short               18      7      0      5
   ...
   [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` then found 45 nets over the ratio. Three rounds of ``repair_antennas`` and detailed route (45, 6, 3, then none) took another 25 minutes. Fill cells went into 12,681 places, and the router's report was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - drt-01
   * - Router violations
     - 0
   * - Antenna violations
     - 0, after three rounds
   * - Wire length (after the first route)
     - 1,385 mm, of which Metal2 354, Metal3 328, Metal4 481, Metal5 176, TopMetal1 47
   * - Vias
     - 141,905
   * - Stage time
     - 77 minutes

eco-01: routed timing
---------------------

The ECO stage extracted drt-01 with the kit's rules and timed it at both corners, with the slow corner's capacitance raised by 12% as sign-off does::

   setup slow wns -0.020 tns -0.020
   hold slow wns 0.095 tns 0.000
   hold fast wns 0.033 tns 0.000
   routed quarter: 27 electrical violations, 1 timing checks below 0

The worst path ends at ``u_return.qr_data[60]``, where two weak gates of the return buffer's word select (``_08940_``, an ``a221oi_1``, and ``_08953_``, an ``a21oi_1``) drive 0.14 and 0.19 pF to the return mux, with 2.8 and 2.2 ns of slew. The 27 electrical violations are the same kind: 19 slews and 5 capacitances on long nets behind single gates (``_02794_`` runs 556 um from ``_08704_`` with 0.25 pF), and the six ``A_DIN`` slews that grt-04 left. The per-layer table had predicted 0.124 pF for ``_02794_``.

Diagnosis. Global route with the per-layer table underestimates the capacitance of these nets. On the 1,212 nets above 50 fF, the estimate of grt-04 is 0.84 of the nominal extraction (median of the ratios 0.84), so repair at global route saw neither the slew nor the lost setup slack. The table's own correlation is measured on the final run (``make quarter-rc-correlation``).

Fix in this run. The ECO stage repaired the routed database: ``repair_design`` inserted 7 buffers and resized 3 cells on 26 nets, hold repair added one delay cell, and 161 nets lost their wires and were routed again.

Two faults of the first ECO attempts are fixed in ``eco.tcl``:

* ``repair_design`` stopped with RSZ-0089 because the ECO session had no ``set_wire_rc``. It now reads the layer RC table.
* The detailed route stopped with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 161 nets. ``extract_parasitics`` had run in the same session and dropped the router's patches. The extraction now runs in a session of its own (``extract.tcl``), and the ECO session reads its SPEF.

Not done in this run: the per-layer table was not corrected from the extraction, because that reruns every stage of both levels.

final-01: first sign-off run
----------------------------

The final stage extracted the quarter after eco-01 at +0.806 ns of setup slack at the slow corner, and +0.096 and +0.050 ns of hold at the slow and fast corners. ``signoff run signoff/fbm_quarter.toml`` then gave::

   SIGNOFF FAIL fbm_quarter (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings,
   routing, antenna, power, ir, drc, lvs, parasitics, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - rtl, structure, equiv, crossings, gatesim (final netlist), power, ir
     - not run (Yosys error)
     - ``final.v`` holds 1,164 tie nets named like their tie cells (``sg13g2_tielo_shared_571``), which Yosys refuses. Both the floorplan's sharing and the clock tree stage's regrouping name the net after the cell. ``final.tcl`` now renames such nets, which takes a rerun of the final stage
   * - parasitics
     - 1,172 of 14,664 nets without parasitics
     - The same tie nets, and eight nets with escaped brackets in their names
   * - routing, drc, lvs
     - 20 shorts, M2.a 4, M2.b 5, 2 LVS shorts
     - Port pins on Metal2 at the north and south die edges touch the supply via stacks where the TopMetal1 straps cross the edge rails (for example VDD to ``gc_event[14]`` at 368.08, 1591.33 um). Pin placement must leave out the strap positions, which reruns every stage from global placement
   * - antenna
     - 1 net, ratio 229.7 against 200
     - ``net6883`` on Metal4 at ``g_bank[3]`` ``A_DIN[46]``, rerouted by eco-01, which had no antenna repair. ``eco.tcl`` now repairs antennas after its route
   * - electrical
     - slew on 8 pins, capacitance on 5 pins at the slow corner
     - Worst ``A_DIN[31]`` of bank 3 at 1.003 ns against 0.595 ns, ``_08953_/A1`` at 2.874 ns against 2.507 ns, and ``read_data[54]`` of bank 2 driving 370 fF against 300 fF. One ECO round with ``repair_design`` on extracted parasitics did not clear them
   * - clocks
     - clock slew 199.7 ps at the typical corner, against 150 ps
     - One pin of 2,817: ``g_bank[0].u_sram.read_sampled`` hangs on the SRAM's own clock net, which drives 0.25 pF
   * - record
     - not run
     - ``runs/signoff.csv`` does not exist yet

Passed: lock, design, bench, coverage, mutants, size, placement, grid, corners, slack (42 items, every mode and corner), sdc, constrained, exceptions. The bench figures were 4 cycles a row spread, 4 cycles a row in one quarter and 12 cycles to the first word.

The stage margin table of this run fails on one step: the global route lost 0.601 ns against the tree stage's margin of 0.600 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Setup slack
     - Lost to the next stage
   * - Placement
     - +1.0
     - +1.700
     - 0.226
   * - Clock tree
     - +0.6
     - +1.474
     - 0.601
   * - Global route
     - +0.3
     - +0.873
     - 0.067
   * - Routed, extracted
     - 0
     - +0.806
     - 

The layer RC correlation of this run (``make quarter-rc-correlation``, after the final stage was run again with the tie nets renamed) fails on the total capacitance:

.. list-table::
   :header-rows: 1

   * - Figure
     - final-01
     - Limit
   * - Nets whose pins span over 100 um
     - 2,774 (64 more without an estimate)
     - at least 10
   * - Total wire capacitance, estimate / extracted
     - 0.881
     - 0.90 to 1.10
   * - Median of the ratios
     - 0.913
     - 0.90 to 1.10
   * - Nets within 10% one by one
     - 1,007 of 2,774
     - not a limit
   * - Largest slack change at the 100 worst setup endpoints
     - -0.092 ns
     - 0.3 ns
   * - Mean slack change
     - +0.007 ns
     - not a limit

The table predicts the slack well but the long nets' capacitance 12% low. Its values are to be raised from the extraction in the tech set-up, which was not done in this session because it reruns every stage of both levels.

The clock arrivals at the port registers (``make quarter-clock-skew``) pass: the mean insertion delay is 1.805 ns at the slow corner and 0.786 ns at the fast one, the skew over all 2,817 registers is 0.417 and 0.273 ns, and the 312 port registers lie at most 0.295 and 0.223 ns from the mean, against 0.5 ns.

Not checked: a second sign-off run on the renamed netlist, and the netlist checks that the Yosys error stopped in this one.
