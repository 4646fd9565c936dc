Top place-11 to final-03: the clock structure and the stage margins
===================================================================

The top of final-02 met sign-off but missed its stage margins after placement (+0.944 ns against +1.0) and after the tree (+0.306 ns against +0.6). This pass finds the cause in the paths, moves the clock entry, balances the ``axi_clk`` root differently and takes two RTL changes that the placement paths called for. It also takes the 150 ps port skew (R16), the resets on their own clocks (R17, R18) and the smaller die of the 8.75 mm2 goal.

Worst paths of final-02
-----------------------

The 20 worst setup paths at placement (place-10) and after the tree (cts-10) were split into launch and capture clock arrival, common-path credit and data delay (slow corner, ns)::

   place-10   slack   launch  capture  crpr   data   path
              0.944   0.000   -0.300   0.000  8.415  u_page_table.stage_hit[35] -> u_page_table.rows_outstanding[11]
              1.018   0.000   -0.300   0.000  8.315  u_axi_slave.req_addr[6] -> u_regs.u_roi_unmatched.value[31]
              1.035   0.000   -0.300   0.000  8.337  u_page_table.gen_frame_events[3].u_events.count[0] -> u_page_table.stage_was_claimed

   cts-10     slack   launch  capture  crpr   data   path
              0.306   5.779    4.782   0.000  8.066  u_axi_slave.req_valid -> u_regs.u_frame_errors.value[30]
              0.483   5.215    4.719   0.375  8.787  u_roi_intake.read_pointer[0] -> u_page_table.stage_was_claimed

Three classes cover all 40 paths:

* **Logic depth at placement** (clocks ideal). The page table's status total took the match result through three sums and a 12-bit add (45 levels), and the register file's counters took the AXI request address through the write decode, the byte merge and the carry select. The data delay is 8.2 to 8.4 ns, almost all in cells.
* **The AXI crossing after the tree.** The ``axi_clk`` registers were clocked 5.78 ns after the pin and the register file's counters 4.72 ns after it, 1.06 ns apart, because the chain of 39 two-drive buffers at the ``axi_clk`` root aimed at the mean of all crossing registers and overshot the counters. Different clocks share no path, so there is no common-path credit.
* **Spread inside the band after the tree.** The ROI intake was clocked 0.50 ns after the page table, with 0.375 ns of common-path credit. The registers sat 5.08 ns after the pin on average (4.72 to 5.38 ns), because the trunk ran 4 mm from the west pin to ``u_quarter3``.

Changes
-------

* RTL (listed in ``runs/README.rst``): the page table registers its row sums before the status total, and the register file decodes a write address in the cycle of the take and writes the register in the next.
* The clock pins move to the middle of the north edge, over the mean of the four quarters' clock pins, side by side. The longest trunk is 2.05 mm, against 4 mm.
* The tree balances clock gates level by level and puts double spacing on its upper levels. The ``axi_clk`` root takes a chain of 8-drive buffers laid west from its pin towards its registers, sized by two measuring chains and secant steps, in place of the two-drive chain at one spot.
* The die follows the row of quarters at 2:1 and is 4,173.12 x 2,086.56 um (8.71 mm2), against 4,203.36 x 2,101.68 um.
* The SDC times the 150 ps port skew between the clocks as inter-clock uncertainty, and the ``axi_rst_n`` mask on ``s_axi_bvalid`` and ``s_axi_rvalid`` is a false path with its reason.
* Placement repairs to 1.1 ns, because place-12 met the 1.0 ns margin by 2 ps.

Trial and the run that failed
-----------------------------

top cts-11 ran in a separate build on the quarter of final-05, with the pins and the tree but without the register file change and with the first ``axi_clk`` chain, which only added buffers. The chain grew to 51 buffers and overshot by 1.28 ns, and the tree stage read +0.523 ns after repair. The chain is now sized by secant steps and can shrink.

top place-12 and cts-12 had every change but the false path. Placement reached +1.002 ns, and the tree +1.073 ns on every register path, but the port path from ``axi_rst_n`` through the mask to ``s_axi_rvalid`` read -2.750 ns, against a required time of 10 - 8 ns that counts the port budgets of two ports that no clock edge relates::

   Startpoint: axi_rst_n (input port clocked by axi_clk)
   Endpoint: s_axi_rvalid (output port clocked by axi_clk)
                           -2.750   slack (VIOLATED)

The run was stopped at global route and rebuilt with the false path.

Results
-------

The split of cts-13's worst paths shows the AXI crossing and the band's spread both reduced::

   cts-13     slack   launch  capture  crpr   data   path
              1.031   4.620    4.214   0.000  7.769  u_axi_slave.req_wstrb[0] -> u_regs.u_roi_unmatched.value[31]
              1.043   4.634    4.267   0.324  8.304  u_roi_intake.read_pointer[0] -> u_page_table.stage_was_claimed
              1.051   4.624    4.187   0.249  8.121  u_page_table.stage_hit[25] -> u_free_list0.free_map[10]

Before and after, slow corner for setup and fast for hold (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - final-02
     - final-03
   * - placement
     - +0.944
     - +1.099
   * - tree, before repair
     - -1.622
     - -0.783
   * - tree
     - +0.306
     - +1.031
   * - global route
     - +0.327
     - +0.603
   * - routed, extracted (sign-off)
     - +0.260
     - +0.047
   * - hold, sign-off
     - +0.048
     - +0.044
   * - mean clock arrival at the top's registers
     - 5.08 (4.72 to 5.38)
     - 4.45 (4.16 to 4.72)
   * - die
     - 4,203.36 x 2,101.68 um
     - 4,173.12 x 2,086.56 um
   * - power, IR drop
     - 88.59 mW, 0.364%
     - 89.31 mW, 0.386%

The stage margin table meets every target, but not the rule that each margin covers what the next stage lost::

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +1.099   +0.068    1.000  ok
   clock tree           +0.600   +1.031   +0.428    0.600  ok
   global route         +0.300   +0.603   +0.556    0.300  loss not covered
   routed, extracted    +0.000   +0.047                    ok

Right after detailed routing the slack read -0.389 ns, with a port buffer (``input430``) driving 18 loads against the limit of 8. The ECO's electrical repair split it, and the ECO's setup repair found nothing left. The loss from global route rests on the layer table, which was fitted on the quarter's nets: on the top's 8,380 nets over 100 um the global route estimate is 0.874 of extraction in total (median 0.965, 5th percentile 0.634). A table fitted on the top's own routed nets, or on both levels, is the next step.

Sign-off
--------

The whole sign-off run (``signoff run signoff/fbm.toml --record``, 66 minutes) gives SIGNOFF FAIL: 29 checks pass, DRC (0 markers), LVS, the die area goal and levels included, and parasitics fails. Setup is +0.047 ns and hold +0.044 ns at the fast corner, IR drop 0.386%, power 89.31 mW.

The parasitics check found one net, ``net16834``, whose extracted RC graph falls into two parts at every corner. LVS passes, so the layout connects it. The routed wire joins a Metal2 branch to the middle of another Metal2 segment::

   - net16834 ( place16833 A ) ( _44221_ A1 ) ( _44190_ A ) ( _44184_ A ) ( _44162_ B ) ( _44152_ B ) ( place16834 X )
     + ROUTED Metal2 ( 3041280 1790040 ) ( 3043200 * )
     NEW Metal2 ( 3043200 1785840 ) ( * 1790040 )
     NEW Metal2 ( 3042240 1790040 ) ( * 1793400 )

The first reading was that the extractor joins segments only at their ends. A scratch session on final-03 destroyed the net's wire and routed it again (incremental global route, detailed route, extraction, ``build/scratch_net``). The new wire has no such junction::

   - net16834 ...
     + ROUTED Metal1 ( 3043200 1785840 ) Via1_XY ( 3042240 * ) ( * 1790040 ) ( 3041280 * ) Via1_XY
     NEW Metal2 ( 3042240 1790040 ) ( * 1793400 ) Via2_YX ( 3038880 * ) Via2_YX Via1_YY

but the SPEF splits it the same way, with ``place16833/A`` and ``_44162_/B`` apart from the driver. The cause is not found, and flat timing stops on the same net.

Own checks on the same build
----------------------------

* The top floorplan check passes on the final layout: 4,173.12 x 2,086.56 um, 30.00 um channels, a 22.68 um strip, a 464.94 um band at 50.1% density, the clock pins in the north middle and 146 ports on the west edge.
* Scan shift passes through all 8 chains (2,403 to 2,406 flops each, quarters included) and the quarter's two, and the four-state check passes on the RTL and the netlists.
* Flat timing meets setup (+0.047 ns) and hold (+0.043 ns at the fast corner) in both modes at every corner, every boundary path passes, and each port counts from the top's own registers (core_clk 4.579 ns at the slow corner), but the check fails on ``net16834``.
* The stage margin table misses as above, and the quarter's RC correlation misses net by net (``fbm_quarter_route_04.rst``).

This build was made stage by stage in the working build, not from a clean checkout.
