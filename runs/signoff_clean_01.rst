Sign-off from a clean checkout, commit df09129
==============================================

We cloned commit ``df09129`` into a new folder, linked ``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff`` (8 threads) with an empty ``HOME``. It started at 22:56 UTC and ended at 03:50 (294 minutes) UTC. The commit holds two changes against the last working build (top final-03, quarter final-06):

* the wire order stage, which joins the paths of a net that the extractor's wire ordering split (``net16834`` in final-03);
* estimates before detailed routing with the corner spread of the extraction (1.12 at the slow corner, 0.88 at the fast one), via resistance from the technology LEF (20 ohm a cut, not 2), and repair before routing to a data slew of 1.0 ns.

A second clean clone, of ``c651fff`` (the wire order stage alone), ran beside it from 22:55 for comparison. Both used the same machine and thread count.

The release runs (``signoff run --release``) were made afterwards on the same build, from a checkout of the later commits that change only ``signoff/pending`` and ``runs/signoff.csv``. No input of any stage differs, so make rebuilt nothing.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``fbm_quarter``
     - ``fbm``
   * - ``make signoff`` of ``df09129``
     - SIGNOFF FAIL, 28 passed, failed ``record`` only (setup slack 1.071 against the recorded 1.310, wire length 1.33e6 um against 1.28e6)
     - SIGNOFF FAIL, 28 passed, failed ``slack`` (setup -0.240 ns), ``record`` (figures moved) and ``parasitics``, whose only failing item was the pending row ``fbm:parasitics`` with nothing left under it. DRC, LVS and IR drop (0.398%) pass
   * - ``signoff run --record`` on the same build
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL on ``slack`` (``--only`` the checks that give the recorded figures)
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 30 passed (DRC, LVS, parasitics and record among them), failed ``slack`` alone
   * - ``make signoff`` of ``c651fff``, for comparison
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed, failed ``slack`` (-0.128 ns on ``u_regs.u_duplicate_frames.value[31]``), ``record`` and the same stale row under ``parasitics``. DRC and LVS pass

The design is not signed off: the top fails setup at the slow corner, and three of the project's own checks miss (top stage margins, flat timing, quarter layer RC correlation).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``df09129``
   * - Stage margins, quarter
     - pass
   * - Stage margins, top
     - fail: routed -0.240 ns, below its target, and 0.841 ns lost after global route against 0.3
   * - Layer RC correlation, quarter
     - fail: 53.8% of 2,757 nets within 10%, slack moved +0.407 ns against 0.3
   * - Clock arrivals at the quarter's port registers
     - pass (skew 0.408 ns at the slow corner, worst port register +0.149 ns from the mean against 0.5)
   * - The four checks above on their bad cases
     - each fails, as it must
   * - Power sources of the top against the built grid, and its bad cases
     - pass (56 VDD and 56 VSS sources); the bad cases fail, as they must
   * - Flat timing across the hierarchy, and its bad case
     - fail: setup -0.240 ns at 10 endpoints, the same path as sign-off; hold +0.050 ns at the fast corner; every path across the quarter boundaries passes (setup +2.009 ns, hold +0.071 ns). The bad case fails, as it must
   * - Floorplan checks, quarter and top, on the final layouts
     - pass (quarter 58.6%, channels 30.00 um, strip 22.68 um)
   * - Scan shift, quarter and top
     - pass (2 and 8 chains, no difference)
   * - Four-state after reset, RTL and netlist
     - pass

Stage margins
-------------

Quarter (``make quarter-margins``):

.. code-block:: text

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.706   +0.385    1.000  ok
   clock tree           +0.600   +1.321   +0.483    0.600  ok
   global route         +0.300   +0.838   -0.234    0.300  ok
   routed, extracted    +0.000   +1.072                    ok
   PASS  stage margins

Top (``make top-margins``):

.. code-block:: text

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.067   +0.052    1.000  ok
   clock tree           +0.600   +1.015   +0.414    0.600  ok
   global route         +0.300   +0.601   +0.841    0.300  loss not covered
   routed, extracted    +0.000   -0.240                    below target
   FAIL  stage margins: 2 of 4 stages

In the comparison run of ``c651fff`` the quarter's global route lost 1.052 ns after the tree (+1.372 to +0.320) and missed its table. There a weak ``sg13g2_a21oi_1`` drove a 0.260 pF net at 3.3 ns of slew into ``u_return.qr_data[85]``, the kind of stage that the 1.0 ns data slew limit now buffers. Its top read +1.126, +1.003, +0.612 and -0.128 ns.

Top setup miss
--------------

The top's worst paths all end on bits of the event counters in ``u_regs``, launched from the AXI write data:

.. code-block:: text

   Startpoint: u_axi_slave.req_wdata[0]$_DFFE_PP_ (axi_clk)
   Endpoint: u_regs.u_duplicate_frames.value[28]$_DFF_PN0_ (core_clk)
        0.120    8.725 ^ _45350_/Y (sg13g2_nor2_1)
        0.682    9.407 ^ hold22692/X (sg13g2_dlygate4sd3_1)
        0.724   12.109 v hold22563/X (sg13g2_dlygate4sd3_1)
        0.689   12.923 ^ hold22564/X (sg13g2_dlygate4sd3_1)
        0.658   13.715 v hold22656/X (sg13g2_dlygate4sd3_1)
                -0.450   13.893   inter-clock uncertainty
                -0.240   slack (VIOLATED)

Four hold cells (2.75 ns) sit on the counter's carry path. The ECO put them there, because after detailed routing 482 endpoints missed hold by up to 0.632 ns at the slow corner, all on crossings from ``axi_clk`` into ``core_clk``:

.. code-block:: text

   0.089    2.518 ^ clock_align_120073/X (sg13g2_buf_8)
   0.001    3.422 ^ u_axi_slave.req_wdata[21]$_DFFE_PP_/CLK
   0.002    4.862 ^ u_regs.u_roi_claims.value[21]$_DFF_PN0_/CLK
           -0.632   slack (VIOLATED)

The ``axi_clk`` root chain has 29 buffers here against 40 in the comparison run and 37 in final-03. The clock tree stage sizes it from two measuring chains timed with placement parasitics, and with the new estimates those read 0.121 ns a buffer (10 buffers 2.228 ns, 30 buffers 4.646 ns) where extraction gives 0.089 ns, as the old estimate did (0.088). The chain therefore came out about 1.1 ns short, the ``axi_clk`` registers were clocked some 1.4 ns before the counters, and the hold repair that followed cost the counters their setup. The first ECO round read -0.295 ns, the second resized seven cells to +0.005 ns by its own estimate, and its rerouting left -0.240 ns.

The next fix is to size the chain from a buffer delay that matches extraction (a measuring chain timed after a trial route, or the extracted delay of the present buffer), which also removes the cause of the hold cells.

Layer RC correlation
--------------------

Per-layer capacitance in pF/um. The table in use was fitted on routed quarter final-04. A refit on this run (``make quarter-rc-fit``) moves each value by less than 5% and changes the share within 10% from 55.4% to 55.6% on this run's global route, so it was not adopted.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (``setRC.tcl``)
     - In use (final-04 fit)
     - Refit on this run
   * - Metal2
     - 1.69121E-04
     - 1.64869E-04
     - 1.69711E-04
   * - Metal3
     - 1.82832E-04
     - 1.58531E-04
     - 1.62574E-04
   * - Metal4
     - 1.66454E-04
     - 1.90362E-04
     - 1.96037E-04
   * - Metal5
     - 8.57431E-05
     - 1.39102E-04
     - 1.31567E-04
   * - TopMetal1
     - none
     - 1.41092E-04
     - 1.50364E-04
   * - ``set_wire_rc -signal``
     - 1.73072E-04
     - 1.89963E-04
     - 1.96321E-04
   * - ``set_wire_rc -clock``
     - 1.44812E-04
     - 1.37342E-04
     - 1.39725E-04

The correlation check on the quarter of this run (``make quarter-rc-correlation``):

.. code-block:: text

   nets over 100.0 um judged one by one           2757
   nets within 10% of extraction                  1484 (53.8%, limit all)
   estimate / extracted, 5th percentile           0.818
   estimate / extracted, median                   0.998
   estimate / extracted, 95th percentile          1.401
   estimate / extracted, total                    1.007
   largest slack change, extracted - estimate     +0.407 ns (limit 0.3)
   mean slack change                              +0.153 ns
   FAIL  rc correlation: slack moved +0.407 ns at g_lane[1].u_lane.queue_event[23]$_DFFE_PP_/D

The worst nets lie at both ends: ``net6969`` (455 um) reads 0.455 of its extraction, and ``net148`` (170 um) 2.061 times. Long nets with few neighbours read up to twice their extracted capacitance, and nets in the crowded spine about half. No single value per layer can follow that. The slack side passed in final-06 (+0.258 ns) only because the estimates then lacked the 1.12 spread of the slow corner, which cancelled part of the pessimism. With the spread in place the worst paths read 0.41 ns pessimistic.

Three attempts at the capacitance side were made:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Within 10%
     - Slack change
     - Data
   * - Least-squares fit on routed lengths (the table in use)
     - 53.8%
     - +0.407 ns
     - this run
   * - Fit on global-route lengths (``RC_FIT_LENGTHS=global``)
     - 51.3%, against 56.9% for the table in use
     - +0.365 ns
     - final-06 global route
   * - Metal resistance from the extraction rules (0.44 ohm/um on Metal2 to Metal5, where ``setRC.tcl`` gives 0.63 to 2.54)
     - unchanged
     - +0.451 ns, against +0.462 ns with the table in use
     - final-06 global route, with the corner spread

The item stays in ``signoff/pending``.

What was not run
----------------

``make handoff`` ran on the same build afterwards (38 files in its manifest), and its files were not compared with the sign-off figures. The antenna check with the stricter copy of the kit's deck was not run. The comparison run of ``c651fff`` was not recorded beyond the figures above.
