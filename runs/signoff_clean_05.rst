Sign-off from a clean checkout, commit c181cb7 (release 1.4)
=============================================================

We cloned commit ``c181cb7`` into a new folder, linked ``build/`` to an empty folder under ``/var/cache`` (clean-f), and ran ``make signoff`` (8 threads) with an empty ``HOME``, as one command, from 05:21 to 08:54 UTC. ``make release`` and ``make handoff`` followed on the same build. The commit holds release 1.2 unchanged, the ECO patched at its point of difference, and the bench in which the mark's checks are part of three runs.

``make signoff`` built the quarter first, then ran the quarter's sign-off beside the top's flow, and the top's sign-off beside the ECO's flow and sign-off. It took 213 minutes, against 290 for the two commands that made the same levels in turn in clean-e.

* The quarter's final DEF and the top's final DEF, netlist and slack report are byte for byte those of clean-d, so ``make`` rebuilt release 1.2 exactly.
* The ECO's final DEF, netlist and slack report are byte for byte those of eco-03 in the working build (``fbm_eco_02.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``fbm_quarter``
     - ``fbm`` (release 1.2)
     - ``fbm_eco`` (release 1.4)
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed (DRC, LVS, slack and IR drop among them), ``record`` 18 of 18
     - SIGNOFF OPEN, 31 passed, ``goals`` open on ``nets_rerouted`` (996 against 700); ``record`` 18 of 18

   * - ``make release`` (``signoff run --release``, each into its own folder)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed (the kit's extra DRC rules are left out at a release of over 10,000 cells)
     - SIGNOFF FAIL, 31 passed, ``goals`` failed on ``nets_rerouted`` (996 against 700), since nothing may stay open at a release

The ECO's passed checks include ``equiv`` (the final netlist against the patched netlist), ``rtl``, ``frozen`` (7 of 7, 0 cells moved, removed or resized), ``slack`` (+0.681 ns setup, +0.010 ns hold), ``drc``, ``lvs``, ``ir`` (0.386%), ``bench`` (16 of 16, the mark judged in ``workload``, ``credits`` and ``registers``), ``gatesim`` (24 of 24), ``coverage`` and ``mutants`` (29 of 30). ``goals`` passed ``cells_added`` (231 against 270) and failed ``nets_rerouted``. The pending row's text in that commit still gave the first reading of the cause (long nets of the patch). The later commits give the cause found by the probes in ``fbm_eco_02.rst`` under the same key.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - ECO
   * - Stage margins, quarter
     - pass (+1.706, +1.321, +1.301, +1.238 ns)
     - the base's
   * - Stage margins, top
     - pass (+1.033, +1.054, +0.481, +0.624 ns)
     - the base's
   * - Layer RC correlation, quarter
     - slack half passes (-0.067 ns), capacitance half fails (1,476 of 2,741 nets within 10%, 53.8%), listed in ``signoff/pending``. This is the one failed target of ``make signoff``
     - the base's
   * - Power sources of the top, and their bad cases
     - pass (56 VDD, 56 VSS); the bad cases fail, as they must
     - pass (56 VDD, 56 VSS against ``signoff/fbm_eco.toml``)
   * - Flat timing, and its bad case
     - pass: setup +0.752, hold +0.010 ns, boundary +1.895 / +0.066 ns; the bad case fails, as it must
     - pass: setup +0.681 ns, hold +0.010 ns at the fast corner, boundary +1.894 / +0.065 ns
   * - Floorplan checks on the final layouts
     - pass
     - pass (the top's check on the ECO's layout)
   * - Scan shift
     - pass (quarter 1,408 and 1,409 flops, top 8 chains of 2,403 to 2,406)
     - pass (chain 0 of 2,432 flops, 26 more, the other seven unchanged)
   * - Four-state after reset
     - pass (RTL and both netlists)
     - pass (patched RTL and the ECO's synthesized netlist)
   * - Cells without loads
     -
     - pass (482 at the start and at the end, all clock tree dummy loads); the bad case with one added gate fails, as it must

Hand-off and what was not run
-----------------------------

``make handoff`` then wrote 38 files into ``build/handoff/`` and 38 into ``build/handoff_eco/``, each folder with its manifest (commit ``c181cb7``, tree clean). The files were not compared with the sign-off figures.

* The stricter antenna deck was not run.
* The release bars of the ECO include its bench, coverage and mutants without any extra bench, and they passed. The quarter's extra bench ``turn`` does not count at a release, and the quarter passed without it.
* The commits after ``c181cb7`` change documents, run records, ``signoff/pending`` (the text of the ``nets_rerouted`` row) and the CI notes, and no input of any stage.
