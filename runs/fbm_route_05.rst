Top wk-g: the page table's turn, the parked claim and the held age on a new top layout
======================================================================================

Release 1.5 changes the top's RTL: the page table serves its requesters round-robin, a claim whose frame is still being written waits in a parked place of its generator, an entry's age is held at 0 while one of its pages is being written, and ``FREE_PAGES_LOW`` is part of ``rtl/``. The quarter is unchanged. These runs were made in the working build wk-g, on a new machine, with the quarter built from the same commit in the same build (81 minutes at 8 threads), and the top at 8 threads from its synthesis on.

Runs
----

Each top run started again from synthesis or placement after a change, and each was stopped once it had decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place
     - Tree
     - Global route
     - Outcome
   * - wk-g-1
     - RTL of the three mends
     - +1.018
     - +0.485
     - +0.317 before repair
     - stopped: tree-stage margin under +0.6 ns
   * - wk-g-2
     - ROI request gates the turn at the end
     - +1.121
     - +0.634
     - overflow 6 (GRT-0116)
     - failed at global route
   * - wk-g-3
     - ROI intake head register
     - +0.986
     -
     -
     - stopped: placement margin under +1.0 ns
   * - wk-g-4
     - work space flag registered in each generator
     - +1.053
     - +1.039
     - -8.084 after repair
     - stopped in detailed route: nets detoured by over 5 mm
   * - wk-g-5
     - routability-driven placement
     -
     -
     -
     - stopped: the placer saw no congestion to act on
   * - wk-g-6
     - placement density 0.50
     - +1.123
     - +0.957
     - not converging after 63 iterations
     - stopped
   * - wk-g-7
     - Metal3 adjustment 0.3, density 0.60 again
     - +1.053
     - +1.039
     - +0.425 before repair
     - see below

Slacks are the worst setup slack at the slow corner, with ideal clocks at placement.

Timing paths
------------

wk-g-1 missed the tree-stage margin on a path from the ROI intake's read pointer into the page table's promise and match registers::

     0.446    5.217 v u_roi_intake.read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     0.653    5.870 v hold21800/X (sg13g2_dlygate4sd3_1)
     ...
                     13.565 ^ u_page_table.stage_was_claimed$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     0.485   slack (MET)

The path runs through the slot mux of the intake queue, the check of the work space of the named quarters, the turn, the event mux in front of the 36 comparators and the hit. The turn had put its priority logic behind the ROI's own request. The hold cell sits on the read pointer because the pointer also feeds the scan input of its chain neighbour, whose clock arrives late, and the hold repair buffered the whole net.

* wk-g-2 computes the choice among the frame queues and the timeout from registered state alone, and lets the ROI's request gate it at the end. The grants are the same for all 64 requests and 64 turn states (checked by enumeration). The tree stage reached +0.634 ns on the same path.
* wk-g-3 gives the intake a head register, loaded with the next head at every edge, so the request starts from a flop. The worst path then started at a generator's queue count, whose work space flag crossed the band to the page table (0.33 pF on one buffer), +0.986 ns at placement.
* wk-g-4 registers that flag in each generator from the next state. Placement and the tree stage then passed with +1.053 and +1.039 ns.

Congestion
----------

From wk-g-2 on, the global route struggled in the band. wk-g-2 failed with overflow 6. wk-g-4 removed its overflow in 30 extra iterations, but the slack after repair read -8.084 ns at ``u_output_merge.output_word[144]``, behind one buffer that drove 1.385 pF. A global route of wk-g-4's tree-stage database, made by hand, reported the cause::

   [INFO GRT-0237] Net u_page_table.gen_entry\[25\].gen_field\[0\].page_enable global route wire length: 5752.80um
    Wire capacitance: 1.063

The two pins of that net lie 185 um apart. 15 nets over 100 um carried more than 0.6 pF against a median of 0.18 fF per um. Routability-driven placement (wk-g-5) found a weighted congestion of 1.0021 against its target of 1.01 and inflated nothing, because the placer does not see the router's layer adjustments. A lower placement density (wk-g-6) spread the band and did not help: the global route had not converged after 63 extra iterations. A route of that database with three iterations and congestion allowed put 433 of 444 overflow units in the horizontal direction, in a column of about 200 um at x 2,038 to 2,240 um, over the whole height of the band (y 1,584 to 2,066 um). Its nets were mostly the page table's entry fields. The page table straddles the middle of the die, where the clock root and the ``go_`` pins are, so every one of its east-west nets crosses that column, and the flow's adjustment of 0.5 on Metal3, the lower horizontal layer, left half its tracks to the router.

wk-g-7 takes the Metal3 adjustment to 0.3 and the density back to 0.60. The global route converged in 7 extra iterations and 41 s, with no overflow, and read +0.425 ns before repair (release 1.2: +0.481 ns at the end of the stage).

wk-g-7
------

The run went on to the GDS and the hand-off views. The tree stage took 1,671 hold cells and the global route 18 more, and detailed routing ended with no violation. The routed top was timed on its extraction at each step (slow corner for setup, fast corner for hold, ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - detailed route
     - +0.756
     - -0.059 at 201 endpoints
   * - first ECO round (151 hold cells)
     - +0.738
     - +0.018
   * - second ECO round (13 hold cells, 3 buffers), final
     - +0.738
     - +0.050

The own checks on this layout pass: stage margins (+1.053, +1.039, +0.573, +0.738 ns), flat timing (setup +0.738 ns at ``u_page_table.stage_hit[16]`` into a page gate, hold +0.036 ns at the fast corner, boundary paths +1.952 / +0.074 ns), the floorplan check, scan shift through all 8 chains (2,427 to 2,430 flops), the four-state check on the netlists and the power sources check, and each bad case fails as it must.

Sign-off of the quarter in wk-g gives SIGNOFF PASS (29 checks, ``record`` within 2% of release 1.2). Sign-off of this top had passed 25 checks when this record was written, slack among them (setup +0.738 ns at the slow corner, hold +0.045 ns at the fast corner), and failed ``clocks``::

   fail slew/func/typ_1p20V_25C: 150.57 ps (at most 150), u_output_merge.qr_credit[2]$_DFF_PN0_/CLK; 1 of 8161 pins over

The tree stage and the ECO rounds repair slew at the slow and fast corners, and sign-off judges clock slew at the typical corner, which no step of the flow reads. The miss is listed in ``signoff/pending``. DRC, LVS and ``record`` had not ended. ``record`` will fail, because ``runs/signoff.csv`` still holds release 1.2's figures.

wk-g-8: clock slew at the typical corner
----------------------------------------

The failing pin hangs straight on a branch net of the core tree, ``clknet_6_59_0_clk_regs``, driven by an ``sg13g2_buf_8`` at (2264, 1635) um. The register sits 500 um away at (2763, 1748) um, beside three leaf buffers, a dummy load and one other register on the same net (0.155 pF of wire)::

   Driver pins
    clkbuf_6_59_0_clk_regs/X output (sg13g2_buf_8) (2264, 1635)
   Load pins
    ...
    u_output_merge.qr_credit[2]$_DFF_PN0_/CLK input (sg13g2_sdfrbpq_1) 0.0029-0.0030 (2763, 1748)

The quarter's tree stage gives such registers a leaf buffer of their own, and the top's does not. Every stage of the flow also times only the slow and the fast corner, so nothing saw the typical corner that sign-off judges. Each ECO round now times its extraction at the typical corner in a session of its own (``flow/scripts/clock_slew.tcl``) and gives every register clock pin over 140 ps a leaf buffer beside it, before the round's repair (``flow/README.rst``, ECO). The check of the list was first run on the quarter's routed database, where it counted an antenna diode on a clock net as a register clock pin. It now takes only pins that the timer calls register clocks, which gives 8,161 pins at the top, the number that sign-off counts.

wk-g-8 reran the quarter's and the top's finish stages in the same build with that change. The quarter had no pin over 140 ps (its worst is 76 ps at sign-off), and its final database, GDS and views came out byte for byte as before, so its sign-off run stands. In the top, the first ECO round buffered the one pin, and the second found none:

.. list-table::
   :header-rows: 1

   * - Step
     - wk-g-7
     - wk-g-8
   * - pins over 140 ps at the typical corner, first round
     - not timed
     - 1 (leaf buffer given)
   * - pins over 140 ps, second round
     - not timed
     - 0
   * - ``u_output_merge.qr_credit[2]`` clock pin slew, typical corner
     - 150.57 ps
     - 29.3 ps
   * - nets rerouted, first and second round
     - 311, 30
     - 313, 28
   * - hold cells, first and second round
     - 151, 13
     - 151, 12
   * - final setup, slow corner
     - +0.738 ns
     - +0.738 ns
   * - final hold, slow and fast corner
     - +0.173 / +0.050 ns
     - +0.174 / +0.050 ns

Clock pins that are not register clock pins are still over 150 ps at the typical corner and are not judged by sign-off: the four quarter ``clk`` pins (180 to 311 ps, each a 0.133 pF pin fed by an ``sg13g2_buf_4`` leaf up to 580 um away) and four clock gates of the ROI intake and the output merge (150 to 181 ps). Their delays are in the flat timing. A tree stage that gives these pins and the registers on branch nets a driver of their own is the next change to the top's flow.

The own checks on wk-g-8 give the same figures as on wk-g-7: stage margins +1.053, +1.039, +0.573, +0.738 ns, flat timing +0.738 / +0.036 ns (boundary +1.952 / +0.074 ns), chains of 2,427 to 2,430 flops that each shift exactly, and the floorplan, four-state and power-source checks pass.

The top's sign-off run on wk-g-8 (``--record``, 7 cores, 2 h 8 min) passed 29 checks. Among them are DRC (the main and extra rules, 0 markers), LVS, now that the quarter's sign-off run on the same GDS had passed, slack (+0.738 ns, hold +0.045 ns at the fast corner), IR drop (0.387% on VDD, 0.369% on VSS), gate-level simulation (24/24) and mutants (survivors 6 and 99). It wrote 16 figures to ``runs/signoff.csv`` and failed one check::

   FAIL  clocks       16 of 17 items passed, 6079 s
           fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row fbm:clocks:slew/*/typ_1p20V_25C: remove the row

The worst register clock pin in that run had 114.7 ps at the typical corner (``clock_slew_ps``). The row was removed.
