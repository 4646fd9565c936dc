Clean checkout clean-h: release 1.6
===================================

``make signoff`` ran once from a fresh clone of ``30abec7`` into an empty build folder, at 8 threads and priority 19, with an empty home folder, from 14:14 to 18:07 (233 minutes). It shared the machine with the top's sign-off run, ``make handoff`` and ``make release`` in wk-h. The commit holds release 1.6's RTL, bench, flow and configurations, and ``runs/signoff.csv`` still with release 1.5's figures for the top.

The quarter came out as in wk-h, which holds wk-g's quarter. Its final DEF, netlist, LEF and Liberty are equal byte for byte, and KLayout's layout compare finds its GDS identical (1,212 bytes differ, all in the record dates).

The top did not repeat wk-h-1 exactly. Synthesis, scan insertion, floorplan, power grid and global placement gave the same databases, but the mirroring step of detailed placement (``optimize_mirroring``) flipped one cell more from the same input::

   wk-h-1   [INFO DPL-0020] Mirrored 20028 instances
   clean-h  [INFO DPL-0020] Mirrored 20029 instances

Every later stage of the top follows from that. In the final DEF 4,023 cells stand elsewhere and 29 cells have another master, and the first ECO round added 147 hold cells and 4 buffers, against 154 and 1. The step is not deterministic in the installed OpenROAD, although the thread count was the same. OpenROAD pull request 10573 ("dpl: make optimize_mirroring deterministic") addresses the same step, and we did not check whether the installed build holds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - wk-h-1
     - clean-h
   * - stage margins (placement, tree, global route, routed)
     - +1.121, +0.946, +0.552, +0.815 ns
     - +1.121, +0.946, +0.564, +0.870 ns
   * - sign-off setup / hold
     - +0.815 / +0.045 ns
     - +0.870 / +0.040 ns
   * - flat timing setup / hold, boundary paths
     - +0.815 / +0.045, +1.442 / +0.062 ns
     - +0.870 / +0.040, +1.442 / +0.048 ns
   * - cell area, wire length
     - 1,075,447 um2, 4,358,614 um
     - 1,075,380 um2, 4,355,597 um
   * - power, IR drop VDD / VSS
     - 90.39 mW, 0.404% / 0.375%
     - 90.39 mW, 0.404% / 0.375%

Both levels' sign-off ran in the same ``make signoff``:

* quarter: SIGNOFF PASS, 28 checks (``lock`` N/A, because the clone lay outside the project's folder and had no locked copy beside it);
* top: SIGNOFF FAIL on ``record`` alone, 29 checks passed, among them DRC, LVS, ``levels``, the bench (16 of 16), gate-level simulation (24 of 24), mutants (survivors 6 and 99) and coverage (99.8% of lines, 98.7% of branches).

The ``record`` failure compares release 1.6 with release 1.5's figures, which the cloned commit still held::

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 1.0754e+06, recorded as 1.032e+06 (within 2.06e+04)
           fail synth_cells: 39931, recorded as 36527 (within 731)
           fail wire_length_um: 4.3556e+06, recorded as 4.0427e+06 (within 8.09e+04)

Each of clean-h's figures lies within 2% of those that wk-h-1 recorded later (``2303185``): the cell count is equal, cell area and wire length differ by under 0.1%, and setup slack by 0.055 ns against 0.2 ns. As in wk-h-1, the kit's extra rules leave one ``M4.d`` marker on the Metal4 patch inside ``u_quarter3`` at (3781.58, 24.63), which sign-off does not count (``fbm_route_06.rst``).

The project's own checks in the same run (stage margins at both levels, flat timing, floorplan, clock skew, scan shift through 2 and 8 chains, four-state after reset on the RTL and the netlists, power sources) pass, and each bad case fails as it must. The layer RC correlation is the exception, whose capacitance half misses as listed::

   FAIL  rc correlation: 1265 of 2741 nets over 100 um outside 10%

``make signoff`` therefore exited 2.

The clone was then brought to ``8047dd3``, whose later commits change only documents, run records, ``runs/signoff.csv`` (wk-h-1's figures) and a report target that no stage reads. ``make release`` ran on the same build from 18:26 to 19:10 and gave SIGNOFF PASS at the release bars at both levels: quarter 28 checks (``record`` 17 of 17), top 30 (``record`` 18 of 18, so clean-h's figures lie within 2% of wk-h-1's as sign-off measures them). ``lock`` was N/A in both, as above. ``make handoff`` was not run on this build.
