Clean checkout clean-g: release 1.5
===================================

``make signoff`` ran once from a fresh clone of ``c8e768a`` into an empty build folder, at 8 threads and priority 10, with an empty home folder, from 23:07 to 04:24. ``signoff/pending`` was brought to ``dee38a9`` (the typical-corner clock slew row removed) before the top's sign-off run began at 02:32, and ``runs/signoff.csv`` to ``eede61c`` (the top's figures recorded from wk-g-8) six minutes after it began. Neither file is an input of any stage of the flow.

Both levels came out as in the working build. The quarter's final database equals wk-g's, and its GDS differs only in the timestamps of its records (1,616 bytes, same size). The top's databases from detailed route to final, its netlist and its DEF equal wk-g-8's byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (slow)
     - Hold (fast)
     - Other figures
   * - ``fbm_quarter``
     - SIGNOFF PASS, 28 checks (``record`` 17 of 17)
     - +1.238 ns
     - +0.052 ns
     - 58.2% utilization
   * - ``fbm``
     - SIGNOFF PASS, 30 checks (``record`` 18 of 18, ``levels``, DRC, LVS)
     - +0.738 ns
     - +0.045 ns
     - 89.44 mW, IR 0.387%

In both runs ``lock`` reported N/A, because the clone lay outside the project's folder and there was no locked copy beside it to compare with. The limits were not compared in this build.

The project's own checks in the same ``make signoff``:

* stage margins: quarter +1.706, +1.321, +1.301, +1.238 ns, top +1.053, +1.039, +0.573, +0.738 ns, pass;
* flat timing: setup +0.738 ns, hold +0.036 ns, boundary +1.952 / +0.074 ns, pass;
* floorplan, clock skew, scan shift (2 chains in the quarter, 8 at the top), four-state and power sources, pass;
* each bad case fails as it must;
* layer RC correlation: the slack half passes (-0.067 ns against 0.3), the capacitance half misses, as listed::

     nets within 10% of extraction                  1476 (53.8%, limit all)
     FAIL  rc correlation: 1265 of 2741 nets over 100 um outside 10%

``make signoff`` therefore exited 2. ``make release`` then ran on the same build from 04:30 to 05:50 and gave SIGNOFF PASS at both levels at the release bars (quarter 28 checks, top 30). ``make handoff`` was not run on this build. It ran on wk-g-8, whose databases are the same.
