Top cts-01 to cts-06: clock trees of the top
=============================================

These runs take the placed top through ``flow/scripts/fbm_cts.tcl``. The quarters are still read from the views of the placed quarter (``fbm_VIEW_STAGE`` = place), so every figure at the quarter boundary will move when the routed quarter's views arrive. Timing is with propagated clocks, placement parasitics, 5% derates and the slow and fast corners in one session.

The stage script was run by hand with the environment that make gives it, on the ``place.odb`` that ``make fbm-place`` had just built, because the script changed between runs. The make targets ``fbm-cts`` and ``fbm-grt`` exist, but the chain has not yet been run through them.

Starting point
--------------

The top was placed again for these runs, because the page table RTL had changed since place-04 (the frame-end page is written by element). The new placement misses its +1.0 ns margin by 51 ps::

   core_clk  u_page_table.stage_hit[*] -> u_page_table.stage_was_claimed   0.949 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-05
   * - Worst setup slack, slow
     - +0.949
   * - Worst hold slack, slow, ideal clocks
     - +0.378
   * - Slew, capacitance and fanout violations
     - 0
   * - Standard cells, cell area
     - 42,436, 822,493 um2 (36.3%)

The tree stage reads the SDC again once the trees are built, so that the port budgets count from the mean arrival at the registers, and then repairs setup with a 1.0 ns margin and hold with 0.05 ns at both corners.

cts-01: the AXI clock against the core mean
--------------------------------------------

The first tree was built with ``-no_insertion_delay``, so that the quarter clock pins would be plain sinks. The ``axi_clk`` tree (93 registers) is far smaller than the ``core_clk`` tree, and the stage pads the ``axi_clk`` root with ``sg13g2_buf_2`` until the two trees end together::

   mean arrival at the slow corner: core_clk 3.357 ns, axi_clk 0.603 ns
   clock alignment: 28 buffers, means 0.033 ns apart

Setup then read +0.149 ns before repair and +0.267 ns after it. The worst path was an AXI request into the core counters::

   3.655 ^ u_axi_slave.req_valid$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   4.775 ^ hold19993/X (sg13g2_dlygate4sd3_1)
   ...
  12.737 ^ u_regs.u_quarters_missed.value[27]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.267   slack (MET)

Diagnosis. The core registers that talk to the AXI slave sit at the west end and are clocked at about 2.74 ns, well before the core mean. Aligned to the mean, the AXI registers came 0.9 ns after them, which cost setup on the AXI to core paths and put hold cells on the core to AXI paths. Fix: the stage aligns ``axi_clk`` to the mean of the 381 ``core_clk`` registers that exchange data with ``axi_clk`` registers. The run also stopped in its report, because ``all_fanout`` is not a command in this OpenROAD, and the report now uses ``sta::get_fanout`` and ``sta::get_fanin``.

cts-02: gated branches
----------------------

With the AXI clock aligned to the crossing registers (2.875 ns, 23 buffers), setup read +0.550 ns before repair and +0.388 ns after it, and hold +0.085 / +0.027 ns with 1,547 hold cells. The arrivals showed why:

.. list-table::
   :header-rows: 1

   * - core_clk registers, slow corner
     - Count
     - Mean
     - Range
   * - Behind no clock gate
     - 2,421
     - 2.888
     - 2.707 to 3.563
   * - Behind one of the 274 clock gates
     - 5,424
     - 3.522
     - 3.283 to 3.736

Diagnosis. The builder had not balanced the gated branches against the free ones (no CTS-0033 in the log, where the quarter's own tree stage has one). In ``TritonCTS::balanceMacroRegisterLatencies`` the latency balancer runs only while insertion delay is on, and ``-no_insertion_delay`` turns it off. Fix: insertion delay stays on. The views of the placed quarter carry the clock tree path of its unbuilt clock net (0 to 1.93 ns at the slow corner), which the builder would take as the quarter's insertion delay, so the tree stage reads copies of the views without those arcs. OpenSTA does not time the clock tree path arcs, and later stages read the views as written.

The same run showed that ``corner_view`` in the common load script does not find ``fbm_quarter_fast.lib``, so the fast corner of every top session had read the slow quarter view (``STA-1140 library fbm_quarter_slow already exists``). The top's stages now read each quarter view by its corner name.

cts-03: one leaf buffer for two quarters
----------------------------------------

The balancer added 225 delay buffers, the core mean moved to 4.44 ns, and every port register came within 0.17 ns of it. The AXI root then took 39 buffers. Setup fell to -1.533 ns after repair, all on the ``fs3_`` inputs::

   -1.533  fs3_data[36] -> u_quarter3
   -1.124  fs3_data[62] -> u_quarter3

Diagnosis. One leaf buffer drove the clock pins of quarters 2 and 3 through a 1 mm wire. The placed quarter's clock pin holds its whole unbuilt clock net (1.9 pF), so the far pin saw a slew of 4.36 ns and a wire delay of 2.29 ns at the fast corner::

   2    2.307    0.027    0.118    1.444 ^ clkbuf_leaf_49_clk/X (sg13g2_buf_16)
                 4.357    2.287    3.731 ^ u_quarter3/clk (fbm_quarter)

Quarter 3 was then clocked 1.3 ns after the core mean at the fast corner, hold repair put delay cells on the ``fs3_`` inputs, and those broke setup at the slow corner. ``report_check_types`` does not flag the slew, because the quarter's clock pin has no limit in its view.

cts-04 and cts-05
-----------------

A tree with one macro per cluster (``-macro_clustering_size 1``) crashed the builder (``Signal 11`` in ``cts::TritonCTS::writeClockNetsToDb``). The macro tree holds the 274 clock gates besides the four quarters. The stage instead places an ``sg13g2_buf_16`` at each quarter clock pin after the tree is built. In cts-05 that left quarter 3 at 1.21 ns before the core mean at the slow corner, because the builder had balanced the quarter pins with the slow wire delay included. The run was stopped before repair (hold -1.177 ns, TNS -411 ns).

cts-06: quarter pins padded to the core mean
--------------------------------------------

RESULT_CTS06
