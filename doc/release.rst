Release 1.1
===========

Release 1.1 of Fribourg-FBM is the build of commit ``b3221c8``, made from a clean checkout with ``make signoff`` (``runs/signoff_clean_02.rst``). The run was stopped once after the quarter and its remaining steps were run in the same checkout and build, where make rebuilt nothing of the quarter. The later commits of the release change only documents, run records, ``runs/signoff.csv`` and ``signoff/pending``, and no input of any stage.

Against release 1.0 the top's ``axi_clk`` root chain is sized on its delay as extracted, and the tree builder's repeaters on the run from the ``axi_clk`` pin are removed before the chain is laid (``runs/fbm_route_04.rst``). The ECO therefore no longer puts hold cells on the register file's counters, and the top's setup miss of -0.240 ns is gone. The quarter is the same layout as in release 1.0.

**The release is not signed off.** Both levels give SIGNOFF PASS, but the quarter's layer RC correlation, one of the project's own checks, misses after three attempts at its cause.

Contents
--------

* RTL, testbench, reference model and Murphi models of the page ownership protocol.
* Constraints by mode (``flow/sdc/``), the flow from synthesis to GDS with its settings, and ``make handoff``, which writes GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and timing reports of both levels with a manifest.
* The layer RC table (``flow/layer_rc_fit.tcl``) with its generator and correlation record (``runs/signoff_clean_01.rst``), and the stage margin tables of both levels (``runs/signoff_clean_02.rst``).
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
     - +0.477 ns
     - +0.038 ns
     - 1,000,880 um2
     - 90.51 mW
     - SIGNOFF PASS

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - 53.8% of the quarter's nets over 100 um within 10%, slack of the worst paths within +0.407 ns against 0.3, after three attempts. The spread follows each net's neighbours, which a per-layer value cannot follow
