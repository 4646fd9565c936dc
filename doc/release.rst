Release 1.2
===========

Release 1.2 of Fribourg-FBM is the build of commit ``aaa787e``, made with one ``make signoff`` from a clean checkout into an empty build (clean-d, ``runs/signoff_clean_03.rst``). The later commits of the release change documents, run records, ``runs/signoff.csv``, ``signoff/pending``, the testbench's extra run ``turn`` and its entry in the quarter's sign-off configuration, and no input of any stage.

Against release 1.1 the quarter's global route estimates nets under 100 um and clock nets on their Steiner tree, with a length factor of their class and pin span fitted on the routed quarter of release 1.1 (``runs/fbm_quarter_rc_01.rst``). The global route's own wiring added about 5.5 um to every net and made the worst paths read 0.4 ns slow. The slack half of the layer RC requirement now passes on the release build (-0.067 ns against 0.3). The quarter is a new layout, and the top was rebuilt on its views with an unchanged flow.

**The release is not signed off.** The quarter gives SIGNOFF PASS in the release run. The top passed every check there but ``record``, since its setup came out 0.275 ns better than the figure recorded from release 1.1, and gives SIGNOFF PASS on the same build once that figure is recorded. The capacitance half of the quarter's layer RC correlation, one of the project's own checks, still misses.

Contents
--------

* RTL, testbench, reference model and Murphi models of the page ownership protocol. The testbench adds a check of the bank arbiter's turn between the read lanes, in an extra bench of the quarter.
* Constraints by mode (``flow/sdc/``), the flow from synthesis to GDS with its settings, and ``make handoff``, which writes GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and timing reports of both levels with a manifest.
* The layer RC table (``flow/layer_rc_fit.tcl``) and the length factors (``flow/length_factors.tcl``) with their generators, the correlation record (``runs/fbm_quarter_rc_01.rst``), and the stage margin tables of both levels (``runs/signoff_clean_03.rst``).
* Integration notes (``doc/integration.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Cell area
     - Power
     - Verdict
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - 313,791 um2
     - 14.43 mW
     - SIGNOFF PASS
   * - ``fbm``
     - +0.752 ns
     - +0.010 ns
     - 1,004,361 um2
     - 90.03 mW
     - SIGNOFF PASS, with its figures recorded from this build

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - Capacitance half: 53.8% of the quarter's nets over 100 um within 10%, after four attempts. The spread follows each net's neighbours, and no per-layer table can put more than 57.7% of them within 10% on global-route lengths (66.4% on routed lengths)
   * - Surviving mutants
     - The bank arbiter's turn (quarter mutant 98, top mutant 97) survives in sign-off's flattened mutant builds. The bench's turn check catches it on the RTL hierarchy
