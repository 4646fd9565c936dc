Top grt-01 and grt-02: first global route of the top
=====================================================

These runs take cts-06 through ``flow/scripts/fbm_grt.tcl``, by hand with make's environment as for the tree stage. The quarters are still the views of the placed quarter.

Before routing, the stage places an ``sg13g2_antennanp`` beside every quarter input and beside every top-level gate that a quarter output drives, because the quarter's abstract has no antenna values and ``check_antennas`` cannot see those wires. The clock pins are left out, since each is driven by a buffer a few microns away. That made 3,081 diodes, about 16,700 um2.

The layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which is what served the quarter's spine, with Metal2 relaxed later to 0.45 there. The band is the only routing area of the top, because the quarters block every signal layer up to TopMetal1::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       633909        204468          67.74%
   Metal3     Horizontal     773308        371324          51.98%
   Metal4     Vertical       634842        509704          19.71%
   Metal5     Horizontal     759836        622591          18.06%
   TopMetal1    Vertical       126713         82743          34.70%

grt-01: no pin access on two quarter clock pins
-----------------------------------------------

The detailed router's pin access, which the stage runs ahead of the global route, found no access point on two quarter clock pins::

   [ERROR DRT-0073] No access point for u_quarter1/clk (fbm_quarter).
   [ERROR DRT-0073] No access point for u_quarter0/clk (fbm_quarter).

The pins are Metal2 shapes of 0.2 x 0.72 um on the quarters' north edges, at the same offset in every quarter, and quarters 2 and 3 have access. We checked three suspects on the cts-06 database and none was the cause: the new pin buffers (moved 15 um east, the error stays), the boundary diodes (left out, the error stays) and the power grid (only the Metal1 rail of the first band row lies within 5 um of the pins). The cause is not known. The stage now leaves pin access to the detailed route, which cannot start until this is cleared.

grt-02
------

Without pin access, the first pass left overflow, and the router's extra iterations did not remove it. After 50 iterations it dropped the double-spacing rule of the ``clk`` root wire and started 50 more, then did the same with a gated clock net of the page table::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net18832
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_page_table.gen_entry\[3\].event_clk

We stopped the run there, about 25 minutes in, and routed the same database again with three extra iterations and congestion allowed, to get the map (grt-03, a probe that writes no stage database)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          204468         78584           38.43%             1 /  7 / 602
   Metal3          371324        164559           44.32%            15 /  1 / 985
   Metal4          509704         75877           14.89%             1 /  6 / 99
   Metal5          622591        218741           35.13%            15 /  0 / 261
   Total          1790830        537802           30.03%            32 / 14 / 1947

Diagnosis. The band is not the problem. Of the 1,180 global-route cells with overflow, 1,097 lie between y = 0 and 160 um, under quarters 0 and 3 (x = 547 to 850 um and 3,500 to 3,800 um), and nearly all have a capacity of 0, so those wires were pushed over the quarters. The nets are the ``fs0_`` and ``fs3_`` inputs and the cells on them. Each quarter's 83 ``fs`` pins and its 83 ports lie within the same 140 um of the edge (x = 573 to 714 um for quarter 0), and the south strip below it holds only 18.9 um of rows, with nothing to route over. After the tree and the boundary diodes the strip holds, per quarter:

.. list-table::
   :header-rows: 1

   * - Cells in the south strip
     - Quarter 0
     - Quarter 1
     - Quarter 2
     - Quarter 3
   * - Port buffers
     - 83
     - 83
     - 83
     - 83
   * - Boundary diodes
     - 83
     - 83
     - 83
     - 83
   * - Hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 136
     - 64
     - 64
     - 130

That is about the full row area of the 140 um span, so the cells spread sideways and their wires run along the strip. The hold cells come from the placed quarter's views, whose ``fs`` pins ask for about 0.5 ns of hold at the fast corner with ideal clocks inside the quarter (``library hold time -0.504`` on ``u_quarter3/fs_last``). Quarters 0 and 3, whose clock pins are the latest (0.20 and 0.11 ns after the mean), needed about twice as many.

Next steps, not yet run:

* Leave the diodes off the ``fs`` inputs, whose top-level wire runs only from the port buffer through the strip, about 25 um.
* Take the ``fs`` hold from the routed quarter's views. The quarter repairs hold on its own ``fs`` port registers against a 0 ns minimum input delay, so the hold that its final views ask at those pins should be far smaller than the placed views' 0.5 ns.
* Spread the ``fs`` ports and pins of each quarter over more of its width, which is a change to the pin plans of both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-06
     - grt-01
     - grt-02
     - grt-03 (probe)
   * - Global route
     - 
     - stopped at pin access (DRT-0073)
     - stopped, not converging
     - 3 extra iterations, congestion allowed
   * - Overflow
     - 
     - 
     - not reported
     - 1,947 (602 on Metal2, 985 on Metal3)
   * - Setup slow / hold slow / hold fast
     - +0.423 / +0.066 / +0.029
     - 
     - 
     - not timed
   * - Standard cells
     - 47,330
     - 
     - 50,411 with the diodes
     - 50,411

Not run or not checked: timing with global-route parasitics (the +0.3 ns target), repair after global routing, antenna repair and ``check_antennas``, the detailed route, fill and the routed DRC count. No ``grt.odb`` exists, so ``make fbm-drt`` cannot start.
