Top place-06 to final-01: the top to GDS
========================================

These runs take ``fbm`` through ``make fbm-gds fbm_VIEW_STAGE=cts``. The quarter's views come from its clock tree stage (cts-04, placement parasitics), so that the top could start while the quarter was routed. The pins, the size and the obstructions of that abstract are those of the routed quarter. ``make signoff`` builds the top on the routed quarter's views instead, and the sign-off runs read those.

South strip
-----------

grt-03 had overflowed in the south strip under quarters 0 and 3. Three changes went into place-06:

* each ``fsN_`` pin is placed right under the quarter pin that it feeds, on the same layer, and moved east off any TopMetal1 strap
* each of the 332 ``fs`` port buffers is moved into the strip under its pin after global placement
* only quarter nets whose pins span more than 100 um get a boundary diode (2,272 in grt-05, against 3,081 with one on every quarter pin)

The global route of grt-05 has no overflow anywhere, and the strip is no longer the crowded part of the die::

   Metal2    199761   85710   42.91%   0 /  0 /  0
   Metal3    363787  170670   46.91%   0 /  0 /  0
   Total    1754424  538738   30.71%   0 /  0 /  0

Frame event queues
------------------

place-06 reached only +0.042 ns. The worst path ran from the count of frame event queue 0 to that of queue 3 through a chain of 55 single-load rebuffer cells (6.3 ns in cts-07). The page table takes the first valid head of the four queues, so every queue's count depends on the others, and global placement had drawn each queue towards its own quarter::

   queue 0 registers at x = 1,084 um, queue 3 at x = 3,070 um, rest of the page table at x = 1,978 um

Fix: the 412 queue registers are fenced in a 207 x 208 um box at the centre of the rest of the page table, and rebuffer chains of two or more are removed after the first round of repair at placement and after the tree (61 cells in place-07). place-07 reached +0.952 ns.

AXI request into the counters
-----------------------------

With the quarter views from a built tree, the builder now reads the quarters' insertion delay from their clock tree path arcs, and clocks each quarter pin about 2.4 ns ahead of the top's registers (cts-08)::

   quarter  slow  u_quarter0/clk   3.174, -2.417 from the core_clk mean

Before repair cts-08 read -2.000 ns. The worst path ran from the AXI request register into a counter of the register file, through the byte merge and a 32-bit ripple carry (8.3 ns of logic), and ended at +0.178 ns after repair. The counters now build the sum byte by byte with a carry select (commit ``ef0a0c6``), which a Yosys ``equiv_induct`` check showed to be equivalent at both increment widths. This was the one RTL change of the pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow
     - Hold, slow / fast
   * - place-06
     - fs pins, buffers and diodes
     - +0.042
     - (ideal clocks)
   * - place-07
     - queue fence, rebuffer chains removed
     - +0.952
     - (ideal clocks)
   * - cts-08
     - tree balanced to the quarters' insertion
     - +0.178
     - +0.032 / +0.023
   * - place-08
     - counter carry select
     - +1.019
     - (ideal clocks)
   * - cts-09
     - 
     - +0.339
     - +0.057 / +0.016
   * - grt-05
     - 
     - -0.220
     - -0.322 / -0.038

cts-09 lost 0.26 ns against its 0.6 ns margin and grt-05 a further 0.56 ns. The hold repair of grt-05 stopped after six buffers (RSZ-0064) with a quarter output into a top register at -0.253 ns and the AXI read data at -0.322 ns. The ECO now puts a delay cell in front of each endpoint that repair leaves.

Pin access on the quarter clock pins
------------------------------------

The detailed route of grt-05 stopped at once::

   [ERROR DRT-0073] No access point for u_quarter1/clk (fbm_quarter).
   [ERROR DRT-0073] No access point for u_quarter0/clk (fbm_quarter).

Trials of the router's pin access alone on the global route, a few seconds each, showed the cause:

* moving quarter 0 by 0.24, 0.48, 0.96 or 1.92 um, taking away its neighbouring pins' nets, or moving the nearest cell changed nothing
* putting quarters 1 and 3 on the Metal2 tracks (they sat half a track off, 636 DRT-0419 warnings) left only quarter 0 reported, so the error names one instance per class
* pin access completed with the quarter abstract read without obstructions, and with its obstructions clipped to the quarter's outline

The quarter's TopMetal1 straps end 0.63 um outside its die, and the abstract's obstructions followed them over the stub through which the top reaches each pin. The views scripts now clip every obstruction to the die, and the top was rebuilt from scan (place-09 on).

Route, ECO and final
--------------------

grt-06, with the clipped abstract, had no overflow but read -2.790 ns, all on one net that the global route had detoured to 0.915 pF behind an ``sg13g2_buf_2``::

      1    0.915    2.422    1.252   11.224 ^ place14382/X (sg13g2_buf_2)
      2    0.068    1.923    5.107   16.331 v _32827_/Y (sg13g2_nand3_1)

The slew of 2.42 ns lies under the library's 2.51 ns, so repair did not see it. The top's stages do not yet repair slew with the 15% margin that the quarter uses. The detailed route ended with 0 violations (68 minutes at 8 threads from scan, most of it in detailed route), and the ECO (282 hold cells, 7 buffers, 614 nets rerouted, 50,708 cells held) left -0.231 ns of setup at 6 endpoints and -0.029 / -0.056 ns of hold in the flow's own timing.

First sign-off run
------------------

The first whole run of final-01 (``signoff run signoff/fbm.toml --record``) read the top against the routed quarter's views (final-02). Routing, antennas, the grid, power, IR (0.38% on VDD and 0.39% on VSS from the 56 strap ends of each net), gate simulation, bench, coverage and mutants pass. It found:

* setup -0.231 ns at 6 endpoints, and hold -0.194 ns at the slow corner and -0.144 ns at the fast one (1,217 endpoints), mostly quarter return data into the capture FIFOs. The top's tree and hold repair used the clock tree stage views of the quarter, whose clock-to-output is larger than the routed quarter's
* slew on 2 pins (2.572 ns against 2.507)
* the AXI responses' bit 0 always 0 and the address bits 1:0 unread, now allowed with their reasons; the quarters' scan inputs rewired by the flow, now listed as inserted
* 32 registers whose next state the RTL check left undecided (``u_free_list0.free_count`` and others), not yet looked at
* LVS could not take the quarter as clean, because the quarter's own run with DRC and LVS on that GDS ended after the top's LVS had started

Flat timing (``make flat-timing``, both final netlists, each quarter's SPEF at its instance path) agrees: setup -0.231 ns, hold -0.105 ns slow and -0.135 ns fast. The floorplan check on the final layout passes (channels 30.00 um, band 472.50 um at 50.6%), and the scan shift passes through all eight chains (2,915 cycles at 40 ns).

Second sign-off run
-------------------

The second whole run (``--out build/signoff/fbm_run4``) came after the quarter's own run with DRC and LVS on the same quarter GDS, and LVS of the top then passes. Its DRC finds 36 markers, all at the quarters' north and south edges::

   TM1.b  15   M5.b  7   M2.b  5   M5.e  5   M4.b  2   M4.d  2

The quarter's TopMetal1 straps and their via stacks end 0.63 um outside its die. Clipping the abstract to the die let the top's router and its strip straps come too close to them. The quarter's straps must end at its edge, which takes a rerun of the quarter and the top. The top's own ``record`` row comes from the first run, which ran with ``--record`` and ended after the second.

That run ended ``SIGNOFF FAIL fbm (not signed off): 24 passed; failed: drc, record; open: equiv, rtl, slack, electrical, levels``. The DRC rows were written into ``signoff/pending`` while it ran, and the run reads the file when it starts. The record failed on power (92.6 mW with the four quarters' own runs, against 32.4 mW recorded by the first run, which ran before the quarter's power was known), and ``--only power,record --record`` has renewed it. The next whole run is expected to give SIGNOFF OPEN; it was not run in this pass.
