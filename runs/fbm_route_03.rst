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

RESULTS_TABLE
