Sign-off from a clean checkout, commit 8c9286d, and the ECO of release 1.3
==========================================================================

We cloned commit ``8c9286d`` into a new folder, linked ``build/`` to an empty folder under ``/var/cache`` (clean-e) and ran ``make signoff`` (8 threads) with an empty ``HOME``, as one command, from 21:04 to 00:10 UTC. Against release 1.2 (``aaa787e``) the commit adds the quarter's extra bench ``turn`` and the recorded figures, and no input of any stage. The top's final DEF, netlist and slack report came out byte for byte those of clean-d, so ``make`` rebuilt release 1.2 exactly.

That commit did not yet hold the ECO. Its checkout was then moved to commit ``67ee858``, which adds the ECO and changes no input of a stage of release 1.2, and ``make eco-signoff`` followed in the same build from 00:16 to 02:00, then ``make handoff``. The ECO's make rules found release 1.2's stages up to date and built only the ECO.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``fbm_quarter``
     - ``fbm`` (release 1.2)
     - ``fbm_eco`` (release 1.3)
   * - ``make signoff`` of ``8c9286d``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed (DRC with the kit's extra rules, LVS, slack and IR drop among them), ``record`` within 2% of clean-d's figures
     - not in that commit
   * - ``make eco-signoff`` of ``67ee858``, same build
     -
     -
     - SIGNOFF FAIL: 30 passed; failed ``goals`` (cells_added 645 against 560, nets_rerouted 1,859 against 1,350) and ``record`` (no figures recorded for the configuration)
   * - ``signoff run --record --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained`` on the same build
     -
     -
     - wrote the 16 figures of ``fbm_eco`` to ``runs/signoff.csv``
   * - the same checks with ``record``, after that
     -
     -
     - ``record`` passed, 17 of 17 items, with the 9 other checks (SIGNOFF PARTIAL, as ``--only`` gives)

The ECO's passed checks include ``equiv`` (the final netlist against the patched netlist), ``rtl`` (20 of 24,676 compare points on random cycles), ``frozen`` (7 of 7: ports, pins, pin order, outline, placement and clock tree, with the 30 new flops and leaf buffers excepted; 0 cells moved, removed or resized), ``slack`` (+0.206 ns setup, +0.045 ns hold), ``drc``, ``lvs``, ``ir`` (0.387%), ``bench``, ``coverage`` and ``mutants`` (29 of 30).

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
     - slack half passes (-0.067 ns), capacitance half fails (1,476 of 2,741 nets within 10%, 53.8%), listed in ``signoff/pending``
     - the base's
   * - Clock arrivals at the quarter's port registers
     - pass
     - the quarter's
   * - Power sources of the top, and their bad cases
     - pass (56 VDD, 56 VSS); the bad cases fail, as they must
     - pass (56 VDD, 56 VSS against ``signoff/fbm_eco.toml``)
   * - Flat timing, and its bad case
     - pass: setup +0.752, hold +0.010 ns, boundary +1.895 / +0.066 ns; the bad case fails, as it must
     - pass: setup +0.206 ns (``req_addr[9]`` to ``rsp_rdata[0]``), hold +0.040 ns at the fast corner, boundary +1.892 / +0.065 ns
   * - Floorplan checks on the final layouts
     - pass
     - pass (the top's check on the ECO's layout)
   * - Scan shift
     - pass (quarter 1,408 and 1,409 flops, top 8 chains of 2,403 to 2,406)
     - pass (chain 0 of 2,432 flops, 26 more, the other seven unchanged)
   * - Four-state after reset
     - pass (RTL and both netlists)
     - pass (patched RTL and the ECO's synthesized netlist, 11 control outputs, 0 unknown samples)

What was not run
----------------

* ``signoff run --release`` was run on no level of this build.
* The stricter antenna deck was not run.
* The ECO's sign-off was not repeated whole after its figures were recorded. Only the checks that give the recorded figures ran again with ``record``.
* ``make handoff`` ran after ``make eco-signoff`` on the same build, at commit ``67ee858``. It wrote 38 files into ``build/handoff/`` and 38 into ``build/handoff_eco/``, each folder with its manifest (commit ``67ee858``, tree clean). The ECO top's reports give setup +0.206 ns at the slow corner and hold +0.045 ns at the typical corner, and release 1.2's top +0.752 ns and +0.010 ns at the fast corner. The files were not compared with the sign-off figures beyond those lines.
