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

The stage now pads an early quarter pin in front of its pin buffer, with ``sg13g2_buf_2``, up to the ``core_clk`` mean at the slow corner. Quarters 0 to 3 took 0, 1, 5 and 13 buffers, and the AXI root 39::

   u_quarter3 clock pin: 4.494 ns at the slow corner, 13 buffers added
   core_clk crossing registers: 381, mean arrival at the slow corner 4.339 ns
   clock alignment: 39 buffers at the axi_clk root

Arrivals after repair (``cts/cts.clocks``), in ns from the clock edge. Port registers are the registers on port paths, and the column gives the one furthest from its clock's mean.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean
     - Range
     - Worst port register
   * - core_clk, slow
     - 7,845
     - 4.441
     - 3.024 to 4.689
     - -0.164
   * - core_clk, fast
     - 7,845
     - 2.251
     - 1.676 to 2.392
     - -0.141
   * - axi_clk, slow
     - 93
     - 4.642
     - 4.632 to 4.775
     - -0.010
   * - axi_clk, fast
     - 93
     - 1.997
     - 1.989 to 2.046
     - -0.008

The quarter clock pins arrive 0.05 to 0.20 ns after the ``core_clk`` mean at the slow corner and 0.09 to 0.14 ns after it at the fast corner. Every port register lies within 0.17 ns of its clock's mean at both corners, against the 0.5 ns that sign-off allows a block with macros.

Before repair, hold read -1.177 ns at the slow corner and -0.530 ns at the fast one, and setup -0.642 ns on the reset assertion paths (see below). Repair left::

   setup slow wns 0.423 tns 0.000
   setup fast wns 3.319 tns 0.000
   hold slow wns 0.066 tns 0.000
   hold fast wns 0.029 tns 0.000

The +0.6 ns margin after the tree is missed by 0.18 ns. The worst paths are still the AXI requests into the core counters::

   4.872 ^ u_axi_slave.req_valid$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   6.036 ^ hold19650/X (sg13g2_dlygate4sd3_1)
  ...
  14.072 ^ u_regs.u_roi_unmatched.value[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.423   slack (MET)

The ``axi_clk`` registers ended at a mean of 4.64 ns, 0.29 ns later than at alignment, after the 39 padding buffers, placed on one spot, were legalized apart. The counters of ``u_regs`` are clocked at about 4.07 ns. The ``req_valid`` register also drives core registers clocked up to 4.69 ns, so hold repair put a 0.73 ns delay cell right at its output, on the counters' setup path too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01
     - cts-02
     - cts-03
     - cts-06
   * - Setup slow, before repair
     - +0.149
     - +0.550
     - -0.656
     - -0.642
   * - Setup slow, after repair
     - +0.267
     - +0.388
     - -1.533
     - +0.423
   * - Setup fast
     - 
     - +3.286
     - +3.059
     - +3.319
   * - Hold slow / fast
     - +0.031 / +0.027
     - +0.085 / +0.027
     - +0.045 / -0.157
     - +0.066 / +0.029
   * - Hold cells
     - 1,547
     - 1,547
     - 2,439
     - 1,615
   * - core_clk mean, slow
     - 3.357
     - 3.326
     - 4.444
     - 4.441
   * - Worst port register from its mean, slow
     - 
     - -0.488
     - -0.167
     - -0.164
   * - Padding at the axi_clk root
     - 28
     - 23
     - 39
     - 39

cts-06 leaves 47,330 standard cells with 979,230 um2 of cell area (43.3% of the die less the quarter row), against 42,436 and 822,493 um2 at placement. ``cts.drv`` is empty. ``fbm_cts.png`` is the top after cts-06.

Open points
-----------

* The +0.6 ns margin is missed (+0.423 ns). Aligning ``axi_clk`` after legalizing its padding, or to the counters of ``u_regs`` rather than the mean of all crossing registers, would move the AXI requests by up to 0.3 ns. Neither was tried.
* The ``axi_clk`` root carries 39 buffers in series. Its registers and the core registers then share no clock path, so the 5% derates apply to about 4.5 ns on each side of a crossing. A shorter ``core_clk`` tree would shorten both.
* In the flow's own mode the reset bypass is live, and the reset ports count from the mean clock arrival while ``set_max_delay -ignore_clock_latency`` drops the capture latency. The assertion through the bypass muxes therefore read -0.642 ns after the tree, and repair buffered it. In ``func`` the bypass is held off by case analysis, and this path does not exist at sign-off.
* The quarter clock pins are balanced as plain sinks, because the views of the placed quarter give no tree latency. The quarter's own tree stage shows about 1.5 to 1.6 ns from its clock pin to its registers at the slow corner. With the routed quarter's views, whose arcs include that latency, the quarter pins must be clocked that much earlier, and the hold repair on the paths into the quarters (mostly ``fs``, ``pg_`` and ``gc_``) will change.
* The slew at a quarter clock pin is not judged here, since the placed view gives the pin 1.9 pF and no limit.
* Typical-corner clock slew and port skew are not measured here. Sign-off measures them on the final layout.
