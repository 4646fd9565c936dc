Integration notes
=================

Fribourg-FBM is delivered as one hard block, ``fbm``, with its four quarters already placed inside it. These notes give what the chip needs to place, clock, reset, power and test it. The behaviour at the ports is in *Fribourg-FBM interface*, and the derivations behind the figures here are in *Fribourg-FBM specification*.

Views
-----

The finish stage of each level writes the views, and ``make signoff`` builds both levels from a clean checkout (``make top-final`` for the top's views alone). The chip uses the views of ``fbm``. The quarter's views are listed because the top is built from them.

.. list-table::
   :header-rows: 1

   * - View
     - ``fbm``
     - ``fbm_quarter``
   * - GDS
     - ``build/fbm/final/final.gds``
     - ``build/fbm_quarter/final/final.gds``
   * - LEF
     - ``build/fbm/handoff/fbm.lef``
     - ``build/fbm_quarter/views/fbm_quarter.lef``
   * - Liberty (slow, typical, fast)
     - ``build/fbm/handoff/fbm_slow_1p08V_125C.lib``, ``fbm_typ_1p20V_25C.lib``, ``fbm_fast_1p32V_m40C.lib``
     - ``build/fbm_quarter/views/fbm_quarter_slow_1p08V_125C.lib`` and so on
   * - Netlist
     - ``build/fbm/handoff/final.v``
     - ``build/fbm_quarter/final/final.v``
   * - SPEF (slow, typical, fast)
     - ``build/fbm/handoff/final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - ``build/fbm_quarter/final/final_slow.spef`` and so on
   * - SDC (``func`` and ``shift``, chosen by ``SIGNOFF_MODE``)
     - ``build/fbm/handoff/fbm_func.sdc``
     - ``flow/sdc/fbm_quarter.sdc``

Each Liberty file is written in a session with one corner loaded, from an SDC without ``set_driving_cell``. The top's GDS contains the quarters and the SRAMs, and its netlist instantiates ``fbm_quarter`` by name, whose own netlist instantiates the SRAM macros.

The block is not signed off yet. The run records in ``runs/`` give the state of each view.

Placement and pins
------------------

The block is a 2:1 rectangle of 4,203.36 by 2,101.68 um (run top final-02), with its long side horizontal. It uses Metal1 to TopMetal1 for signals and TopMetal2 for power. The chip cannot route signals over it on those layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``fs0_`` to ``fs3_``, each under its quarter, from west to east. The link receivers should be placed next to this edge
   * - North, middle
     - ``go_``, towards the serializer
   * - North, east of ``go_``
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - West, at the north end
     - ``roi_``, ``s_axi_``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
   * - ``clk``
     - 100 MHz
     - 25 MHz
   * - ``axi_clk``
     - 50 MHz
     - 25 MHz

``axi_clk`` must be the divide-by-two of ``clk``, made in the chip's clock unit, with its rising edges aligned with alternate rising edges of ``clk``. The block has no synchronizer between the two domains and times the paths between them with the two edges aligned at its pins. A skew between the two pins reduces the hold slack of those paths. The skew that the chip may allow will be given from the final timing report. Until then it should be kept within the hold uncertainty of 50 ps.

Port budgets count from the mean clock arrival at the block's port registers. The chip's clock tree should therefore be balanced to the clock pin delays given in the block's Liberty.

Resets
------

Both resets are active low and are asserted asynchronously. The block releases them through two-stage synchronizers of its own, and the chip can drive them from any source. At power-up both must be asserted, and they may be released in either order.

.. list-table::
   :header-rows: 1

   * - Port
     - Resets
     - Minimum low time
   * - ``rst_n``
     - The whole core domain and the four quarters. SRAM contents are kept
     - 4 cycles of ``clk``
   * - ``axi_rst_n``
     - The AXI4-Lite slave only. The registers keep their values
     - 4 cycles of ``axi_clk``

A reset of one domain alone is allowed at any time, and its outcome is defined in the interface. A pending AXI access is answered with SLVERR when the core alone is reset. While either domain is in reset, the block accepts no transfer on the ports behind it. In test mode the synchronizers are bypassed and the reset ports act directly.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, on its TopMetal2 straps. The chip's grid must connect to the ends of those straps at both the west and the east edge of the block. Those strap ends are the block's power sources in its sign-off, so a block fed from one side only is outside what was checked.

The block's static IR drop limit is 2% of the supply, split as 1.0% in the top's grid from the strap ends to the quarters and 1.0% inside each quarter. The drop in the chip's grid up to the strap ends is not included.

Scan
----

Scan is full, with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, planned near 2,000 flops each. Shift runs at 40 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also opens the clock gates and bypasses the reset synchronizers. Lockup latches between the clock domains are inside the block, so the chains can be joined to the chip's test controller directly. In functional use ``scan_en`` and ``test_mode`` must be tied to 0.

Port budgets
------------

The block is timed with these delays outside it, each way, with a minimum of 0 ns, an ``sg13g2_buf_4`` driver and a 20 fF load. The chip must keep its part of each path within them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
   * - ``fs0_`` to ``fs3_``
     - ``clk``
     - 3.5 ns
   * - ``roi_``
     - ``clk``
     - 4.0 ns
   * - ``go_``
     - ``clk``
     - 5.0 ns
   * - ``s_axi_``
     - ``axi_clk``
     - 8.0 ns

The requirements set no budget for the scan ports. The delays used for them are given in the shift SDC.
