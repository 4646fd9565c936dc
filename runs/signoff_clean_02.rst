Sign-off from a clean checkout, commit b3221c8
==============================================

We cloned commit ``b3221c8`` into a new folder, linked ``build/`` to an empty folder under ``/var/cache`` (clean-c) and ran ``make signoff`` (8 threads) with an empty ``HOME``. Against release 1.0 (``df09129``) the commit changes only the top's clock tree stage: the repeaters between the ``axi_clk`` pin and its tree are removed before the root chain is laid, and the chain is sized on its delay as extracted (``fbm_route_04.rst``).

The run started at 05:01 UTC. At 06:10, after the quarter's part of the target had ended, its shell was stopped by a ``pkill -f`` whose pattern was meant for a sign-off run in another build and also matched the target's command line. The top had not started. At 07:59 the rest of the target's recipe, from ``make -k top-final`` on, was run step by step in the same checkout and build, with the same thread count and an empty ``HOME``. Before that the checkout was brought to commit ``1a5b737``, whose changes since ``b3221c8`` lie in ``doc/``, ``runs/``, ``flow/README.rst`` and ``signoff/pending`` and touch no input of any stage. Make rebuilt nothing of the quarter, and the top was built from its synthesis on.

The build repeats the working builds figure for figure. The quarter's final DEF, netlist, LEF and three Liberty views are byte for byte those of the clean-checkout build of ``df09129``, and the top's final DEF and netlist those of top final-04.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``fbm_quarter``
     - ``fbm``
   * - ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed: DRC (0 markers, the kit's extra rules included), LVS, slack (+0.477 ns setup, +0.038 ns hold), IR drop (0.398% VDD, 0.388% VSS) and record among them
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed (``signoff run signoff/fbm.toml --release``)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage margins, quarter
     - pass (+1.706, +1.321, +0.838, +1.072 ns)
   * - Stage margins, top
     - pass (+1.067, +1.015, +0.610, +0.477 ns; losses 0.052, 0.405 and 0.133 ns, each within its margin)
   * - Layer RC correlation, quarter
     - fail: 1,484 of 2,757 nets within 10% (53.8%), slack moved +0.407 ns at ``g_lane[1].u_lane.queue_event[23]`` against 0.3, as in release 1.0. Listed in ``signoff/pending`` after three attempts (``signoff_clean_01.rst``)
   * - Clock arrivals at the quarter's port registers
     - pass (skew 0.408 ns at the slow corner, worst port register +0.149 ns from the mean against 0.5)
   * - The quarter's checks on their bad cases
     - each fails, as it must
   * - Power sources of the top against the built grid, and its bad cases
     - pass (56 VDD and 56 VSS sources); the bad cases fail, as they must
   * - Flat timing across the hierarchy, and its bad case
     - pass: setup +0.477 ns, hold +0.036 ns at the fast corner, boundary paths +2.028 ns setup and +0.063 ns hold, in both modes. The bad case fails, as it must
   * - Floorplan checks, quarter and top, on the final layouts
     - pass (quarter 58.6%, 10 um keep-outs at the SRAM pin edges, channels 30.00 um, strip 22.68 um, band 464.94 um)
   * - Scan shift, quarter and top
     - pass (quarter 2 chains of 1,408 and 1,409 flops, top 8 chains of 2,403 to 2,406, no difference)
   * - Four-state after reset, RTL and netlist
     - pass (top 11 and quarter 5 control outputs, 0 unknown samples)

The steps after the interruption ended at 10:12 with every step passed. The design is not signed off, because the quarter's layer RC correlation misses. ``make signoff`` as one command would also have failed on that check, as it does in the quarter's step.

Timing
------

Top, slow corner for setup and fast for hold (ns), from the flow's reports and sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - release 1.0 (``df09129``)
     - this run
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
     - +0.788, hold -0.632
     - +0.473, hold -0.068
   * - sign-off
     - -0.240, hold +0.050
     - +0.477, hold +0.038

The worst setup path is inside the page table, from ``u_page_table.clear_page[12]`` to ``u_page_table.stage_was_claimed``, 21 stages of logic with no clock crossing. The register file's counters keep 1.86 ns or more.

Hand-off and what was not run
-----------------------------

``make handoff`` ran in the same checkout and build afterwards and wrote 38 files into its manifest (the top's timing report reads setup +0.477 ns and hold +0.117 ns at the slow corner). Its files were not compared with the sign-off figures beyond that line. The stricter antenna deck was not run. The figures in ``runs/signoff.csv`` were recorded from top final-04 (``fbm_route_04.rst``), whose DEF and netlist equal this build's, and the ``record`` check of this run passed against them.
