Release 1.0
===========

Release 1.0 of Fribourg-FBM is the build of commit ``df09129``, made from a clean checkout with ``make signoff`` (``runs/signoff_clean_01.rst``). The later commits of the release change only documents, run records, ``runs/signoff.csv`` and ``signoff/pending``, and no input of any stage.

**The release is not signed off.** The quarter gives SIGNOFF PASS, also with ``--release``. The top gives SIGNOFF FAIL on setup at the slow corner, also with ``--release`` (30 checks passed, ``slack`` failed), and three of the project's own checks miss.

Contents
--------

* RTL, testbench, reference model and Murphi models of the page ownership protocol.
* Constraints by mode (``flow/sdc/``), the flow from synthesis to GDS with its settings, and ``make handoff``, which writes GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and timing reports of both levels with a manifest.
* The layer RC table (``flow/layer_rc_fit.tcl``) with its generator and correlation record, and the stage margin tables, in ``runs/signoff_clean_01.rst``.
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
     - +1.071 ns
     - +0.058 ns
     - 315,834 um2
     - 14.52 mW
     - SIGNOFF PASS
   * - ``fbm``
     - -0.240 ns
     - +0.050 ns
     - 1,003,190 um2
     - 90.51 mW
     - SIGNOFF FAIL (slack)

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Top setup (``fbm:slack``)
     - -0.240 ns on the ``u_regs`` event counters, launched from the AXI write data. The ``axi_clk`` root chain came out about 1.1 ns short (29 buffers), and the ECO's hold cells on the counters' carry path cost the setup
   * - Top stage margins (``fbm_stage_margins``)
     - +1.067, +1.015, +0.601 and -0.240 ns. The routed top read +0.788 ns before the ECO, and the loss after global route is the same hold repair
   * - Flat timing (``fbm_flat_timing``)
     - setup -0.240 ns on the same path as sign-off (10 endpoints); hold +0.050 ns at the fast corner; every path across the quarter boundaries passes
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - 53.8% of the quarter's nets over 100 um within 10%, slack of the worst paths within +0.407 ns against 0.3, after three attempts
