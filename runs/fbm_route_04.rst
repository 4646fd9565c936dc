Top final-04: the ``axi_clk`` root chain sized as extracted
===========================================================

The clean-checkout run of ``df09129`` missed setup at the top by 0.240 ns (``signoff_clean_01.rst``). The ECO had put hold cells on the register file's counters because 482 crossings from ``axi_clk`` into ``core_clk`` missed hold by up to 0.632 ns after detailed routing. This pass finds why the ``axi_clk`` tree came out 0.9 ns faster than the tree stage had timed it, and fixes it in ``fbm_cts.tcl``. The run was made in a working build on the quarter of that clean run, from the tree stage on, at 8 threads.

Cause
-----

The clock arrival of one ``axi_clk`` register was taken apart stage by stage, with placement parasitics on the tree stage's database and with the extraction on the routed one (slow corner, ns)::

                                            estimate   extracted
   axi_clk pin to the chain's end (29)        2.959      2.611
   chain's end to the tree's root              0.734      0.322
   root buffer                                 0.217      0.129
   tree below the root                         0.372      0.360
   register clock pin                          4.282      3.422

Two things differ:

* The tree builder had buffered the run from the pin to the tree's root with two repeaters (``wire20071`` and ``wire20070``). The chain was laid towards the registers and took the first repeater to its end at x 158 um, but the second stayed at x 1,208 um and the root at x 256 um. The clock therefore ran 1,050 um east and back. The estimate times that run on the platform's clock wire resistance (2.49 ohm/um) at 0.37 ns of wire delay and 0.41 ns of slew. The router put it on the upper layers, where it extracted at 0.07 ns and 0.09 ns of slew::

     0.412    0.194    3.274 ^ wire20070/A (sg13g2_buf_16)       estimate
     0.092    0.032    2.754 ^ wire20070/A (sg13g2_buf_16)       extracted

* Each chain net, 70 um long, carries the root's double-spacing rule and was routed on the upper layers. It extracted at 6.4 fF and 31 ohm of wire, against 10.8 fF and 174 ohm estimated, so a chain stage took 0.089 ns against 0.101 ns estimated.

The ``core_clk`` side matched (crossing registers 4.761 ns estimated, 4.862 ns extracted), so the chain was sized about 0.9 ns short. Neither the global route nor the tree stage saw it, because both time clock nets with the same clock wire values.

Fix
---

* The repeaters between the ``axi_clk`` pin and the tree's first branching buffer are removed before the chain is laid, so the chain ends at that buffer.
* The secant steps size the chain on its mean arrival as extracted, the estimate less 12 ps for each chain buffer scaled by the spacing over 70 um (``clock_align_excess``).

The tree stage then read::

   repeaters removed between the axi_clk pin and its tree: 2
   axi_clk chain of 10 buffers 100.0 um apart: mean arrival at the slow corner 2.029 ns, 1.857 ns as extracted
   axi_clk chain of 30 buffers 67.5 um apart: mean arrival at the slow corner 3.767 ns, 3.420 ns as extracted
   axi_clk chain of 44 buffers 46.5 um apart: mean arrival at the slow corner 5.074 ns, 4.724 ns as extracted
   axi_clk chain of 42 buffers 48.7 um apart: mean arrival at the slow corner 4.887 ns, 4.537 ns as extracted
   clock alignment: 42 buffers at the axi_clk root, mean +0.014 ns from the crossing registers, one buffer 0.093 ns

Results
-------

Mean clock arrival of the registers, routed and extracted before the ECO (ns):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - clean-checkout run of ``df09129``
     - final-04
   * - ``core_clk``, slow
     - 4.590
     - 4.571
   * - ``axi_clk``, slow
     - 3.607
     - 4.454
   * - ``core_clk``, fast
     - 1.953
     - 1.944
   * - ``axi_clk``, fast
     - 1.584
     - 1.936

Slack by stage, slow corner for setup and fast for hold (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-checkout run of ``df09129``
     - final-04
   * - placement
     - +1.067
     - +1.067
   * - tree
     - +1.015
     - +1.015
   * - global route
     - +0.601
     - +0.610
   * - routed, extracted, before the ECO
     - +0.788, hold -0.632 (482 endpoints)
     - +0.473, hold -0.068 (25 endpoints)
   * - after the ECO, extracted
     - -0.240, hold +0.050
     - +0.477, hold +0.031

The worst hold crossing before the ECO is now a plain two-gate path at the fast corner::

   Startpoint: u_axi_slave.req_wdata[3]$_DFFE_PP_
   Endpoint: u_regs.prescale_value[3]$_DFFE_PN1P_
      1.842    1.842   clock network delay (propagated)
      2.033    2.033   clock network delay (propagated)
      0.200    2.233   inter-clock uncertainty
              -0.068   slack (VIOLATED)

The ECO inserted 197 hold cells and split one net over its fanout limit. The second ECO round found nothing to repair on the extraction. The worst setup path routed is inside the page table (``u_page_table.stage_was_claimed``, +0.473 ns), and the counters keep 1.86 ns or more.

Global route ended with one hold miss that its repair left (RSZ-0064), a quarter output into ``start_event[0]`` at -0.069 ns at the fast corner. The routed extraction no longer shows it.

Own checks and sign-off on the same build
-----------------------------------------

The stage margin table (``make top-margins``) passes::

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.067   +0.052    1.000  ok
   clock tree           +0.600   +1.015   +0.405    0.600  ok
   global route         +0.300   +0.610   +0.133    0.300  ok
   routed, extracted    +0.000   +0.477                    ok
   PASS  stage margins

Flat timing (``make flat-timing``) passes in both modes at every corner. Its worst setup is the same page table path (+0.477 ns at the slow corner), hold is +0.036 ns at the fast corner, and the paths across the quarter boundaries keep +2.028 ns of setup and +0.063 ns of hold.

``signoff run signoff/fbm.toml --record`` (61 minutes) passed 29 checks, DRC, LVS, slack, IR drop and parasitics among them, and wrote the figures to ``runs/signoff.csv`` (setup +0.477 ns, hold +0.038 ns, 90.51 mW). It failed ``levels`` alone, because the quarter's sign-off report in this build was the clean-checkout run's, which had failed on ``record`` before its figures were recorded. ``signoff run signoff/fbm_quarter.toml`` on the same build then gave SIGNOFF PASS (29 passed).

This build was made in a working build from the tree stage on, not from a clean checkout.

Not done
--------

* The chain's correction is one figure taken from one routed run. A table of extracted clock wire values by layer and rule would replace it, and was not made.
* The tree and global route stages still time the ``axi_clk`` tree 0.35 ns late, so their hold repair works on crossings that extraction does not show.
