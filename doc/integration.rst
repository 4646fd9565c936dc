Integration notes
=================

Fribourg-FBM is delivered as one hard block, ``fbm``, with its four quarters (``fbm_quarter``) and sixteen SRAMs placed inside it. These notes give what the chip must provide to place, clock, reset, power and test the block, and what it gets in return. The behaviour at the ports is specified in *Fribourg-FBM interface*, and the derivations behind the figures here are in *Fribourg-FBM specification*.

The block is not signed off yet. The items that still miss are listed under *Open items*.

Outline and pins
----------------

The block is a 2:1 rectangle with its long side horizontal, 4,173.12 by 2,086.56 um (8.71 mm2, clean-checkout build of ``aaa787e``). The hand-off LEF gives the outline. The four quarters stand in a row along the south edge, and the top's logic fills a band along the north edge.

Signals use Metal1 to TopMetal1 and power uses TopMetal2. The abstract obstructs every layer that the block occupies, so the chip cannot route over the block.

The hand-off LEF has no antenna values, so the chip's ``check_antennas`` cannot see the gates behind the block's inputs or the metal inside the block that joins its output drivers to the pins. The chip should put a diode beside every input pin of the block and beside every gate that a block output drives, as the top does at its quarters and SRAMs, and check the merged GDS with a deck that counts a diode only from the metal that joins it (``make antenna-gds`` does this for the block). Inside the block only the quarters give each gate behind an input port a diode of its own. The top's input ports reach its port buffers and hold cells without one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin layers
   * - South
     - ``fs0_`` to ``fs3_``, from west to east, each under its quarter and right below the quarter pin that it feeds
     - Metal2 or Metal4, the layer of the quarter pin above
   * - North, middle
     - ``go_``, within 600 um centred on the die
     - Metal2, Metal4
   * - North, middle
     - ``clk`` and ``axi_clk`` side by side among the ``go_`` pins, above the mean x of the four quarters' clock pins, with ``axi_clk`` 10 Metal4 pitches east of ``clk``
     - Metal4
   * - North, east of ``go_``
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, within 200 um
     - Metal2, Metal4
   * - West, beside the band
     - ``roi_``, ``s_axi_``, ``rst_n``, ``axi_rst_n``, between the top of the quarters and the north edge
     - Metal3, Metal5

The clock pins were on the west edge until run top final-02. They moved to the north edge so that the trunk to the four quarters is shortest. The link receivers should adjoin the south edge, because the frame stream budget assumes them there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - ``core_clk``
     - 10 ns (100 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - ``axi_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)

``axi_clk`` must be ``clk`` divided by two in the chip's clock unit, with its rising edges aligned with every other rising edge of ``clk``. In shift the tester runs both clocks at 40 ns in phase. The block has no synchronizer between the two domains and times the paths between them as synchronous.

The chip must deliver the two clocks to the block's pins within this skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - ``axi_clk`` against ``clk`` at the block's pins
     - 150 ps early or late, at most
   * - Uncertainty between the two clocks in the SDC
     - 0.45 ns setup, 0.2 ns hold, both directions, both modes
   * - Uncertainty within each clock
     - 0.3 ns setup, 0.05 ns hold

The SDC takes the 150 ps on top of the common uncertainty as inter-clock uncertainty, so a larger skew at the pins is outside what the block is timed for.

The block's registers are clocked well after its pins, because each quarter's registers are about 1.8 ns behind the quarter's clock pin (quarter final-04, slow corner) and the top's registers are balanced to them. With the clock pins on the north edge, run top cts-13 measured 4.45 ns on average at the slow corner (4.16 to 4.72 ns), and 2.26 to 2.49 ns at the quarters' clock pins. Run top cts-10, with the pins still on the west edge, measured 5.08 ns (4.72 to 5.38 ns). The Liberty models are written with the tree in place, so their port arcs already contain this delay.

Both clocks must be running whenever either reset is held. The divider that makes ``axi_clk`` must not be held in reset by ``rst_n`` or ``axi_rst_n``, because the block's resets take effect only at edges of their own clock.

Port budgets
------------

The chip must keep its share of every port path within the budget below, each way, with a minimum of 0 ns. The budgets count from the mean clock arrival at the block's registers, as the sign-off SDC sets them (``at_mean_arrival``). In the hand-off SDC each port delay therefore names the register nearest that mean as its ``-reference_pin``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max
   * - Frame streams
     - ``fs0_`` to ``fs3_``
     - ``core_clk``
     - 3.5 ns
   * - ROI
     - ``roi_``
     - ``core_clk``
     - 4.0 ns
   * - Gather output
     - ``go_``
     - ``core_clk``
     - 5.0 ns
   * - AXI4-Lite
     - ``s_axi_``
     - ``axi_clk``
     - 8.0 ns
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 4.0 ns

Every input is driven by an ``sg13g2_buf_4`` (``set_driving_cell``) and every output sees 20 fF (``set_load``). The same budgets hold in shift. The requirements set no scan budget, and we chose 4.0 ns.

The reset ports have no budget outside the block. Each goes only to the first stage of its synchronizer, so the chip can drive them from any source without regard to the clock.

Resets
------

Both resets are active low. Each passes through a two-stage synchronizer on the clock of its domain, for assertion as well as release, and its stages have no asynchronous clear. The reset inside the block therefore changes only at an edge of its own clock, and a reset held while that clock is stopped resets nothing.

Edges are counted from the first edge of the reset's clock that samples the port at its new level, which is edge 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Clock
     - Block's reset changes after edge
     - Minimum low time
   * - ``rst_n``
     - The top's core logic, the register file and the four quarters. SRAM contents are kept
     - ``clk``
     - 4, when asserted and when released
     - 4 cycles of ``clk``
   * - ``axi_rst_n``
     - The AXI4-Lite slave only. The registers keep their values
     - ``axi_clk``
     - 2, when asserted and when released
     - 3 cycles of ``axi_clk``

The outputs are undefined from power-on until the reset has been seen by 4 ``clk`` edges (core) and 2 ``axi_clk`` edges (AXI) with the clocks running. At power-up both resets must therefore be held with both clocks running for at least those edges and the minimum low times above. They can then be released in either order.

``s_axi_bvalid`` and ``s_axi_rvalid`` are held low directly by the ``axi_rst_n`` port while it is low, without waiting for the synchronizer, because AXI wants both low while the reset is held.

Either reset can be asserted alone at any time. No port accepts a transfer while the logic behind it is in reset. An AXI access that the core took before its reset is answered as it came, one that it did not take ends with SLVERR, and an AXI reset drops a response that the master has not taken. The full set of cases is in *Fribourg-FBM interface*, sections *Clocks and resets* and *AXI4-Lite slave*.

With ``test_mode`` at 1 both synchronizers are bypassed, and the reset ports then act directly.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V. The supply pins are the TopMetal2 straps, 8 um wide and horizontal, a VDD and a VSS strap every 75.6 um across the whole width. The chip's grid must feed every strap at both its west and its east end. Those strap ends are the power sources of the block's sign-off (``[power]`` in ``signoff/fbm.toml``, generated from the build by ``scripts/power_sources.tcl``), so a block fed from one side only is outside what was checked.

The static IR drop limit is 2% per rail in all, shared between the levels because their drops add:

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Share
     - Measured, VDD / VSS
     - Run
   * - Quarter, from its TopMetal1 pins
     - 1.0% (12 mV)
     - 0.028% / 0.142%
     - clean-d (``aaa787e``)
   * - Top, from the TopMetal2 strap ends to the quarters' pins
     - 1.0% (12 mV)
     - 0.383% / 0.386%
     - clean-d (``aaa787e``)

The block's 2% counts from the strap ends. The drop in the chip's grid up to the strap ends is not part of it, so the chip must hold that drop within what the chip's budget leaves after the block's 2%. The sign-off run of the clean-checkout build of ``aaa787e`` gave 90.03 mW for the block, quarters included, in the bench's workload at the typical corner. The ECO of release 1.3 gave 90.22 mW and a drop of 0.387% at the top (clean-e).

Scan
----

Scan is full. Shift runs at 25 MHz (40 ns) on both clocks with ``scan_en`` and ``test_mode`` at 1 and both resets held released (``rst_n`` and ``axi_rst_n`` at 1). ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset synchronizers. In functional use ``scan_en`` and ``test_mode`` must be tied to 0.

The top has 8 chains. Chain K runs from ``scan_in[K]`` through a group of the top's flops, then through chain K mod 2 of quarter K div 2, and ends at ``scan_out[K]``. The top's flops are grouped by position from west to east, so chain 0 holds the AXI slave. In chain 0 the ``axi_clk`` flops come first, then a lockup latch (``sg13g2_dllrq_1``, instance ``scan_lockup_0``), then the ``core_clk`` flops. The lockup latch is inside the block, so the chains can be joined to the chip's test controller directly.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Quarter chain
     - Flops
   * - 0
     - ``axi_clk``, lockup latch, ``core_clk``
     - ``u_quarter0`` chain 0
     - 2,430
   * - 1
     - ``core_clk``
     - ``u_quarter0`` chain 1
     - 2,429
   * - 2
     - ``core_clk``
     - ``u_quarter1`` chain 0
     - 2,428
   * - 3
     - ``core_clk``
     - ``u_quarter1`` chain 1
     - 2,429
   * - 4
     - ``core_clk``
     - ``u_quarter2`` chain 0
     - 2,428
   * - 5
     - ``core_clk``
     - ``u_quarter2`` chain 1
     - 2,429
   * - 6
     - ``core_clk``
     - ``u_quarter3`` chain 0
     - 2,428
   * - 7
     - ``core_clk``
     - ``u_quarter3`` chain 1
     - 2,427

The lengths are flops in the whole chain, the quarter's 1,408 or 1,409 included, on the final netlists of release 1.5 (wk-g), where the scan shift simulation passes through all 8 chains. Sign-off times the ``func`` and ``shift`` modes only, so a capture cycle with ``test_mode`` at 1 is not timed.

Release 1.5
-----------

Release 1.5 changes what is seen at the ports in three places (*Fribourg-FBM interface*, sections "ROI requests", "Register map" and "Requests that meet"):

* A claim that names a quarter whose frame of the event is still being written no longer holds up later ROIs or other work of that quarter. A frame source may pause in mid-frame for any time without stopping the gather of the block.
* The page table takes the ROI, the frame reports of each quarter and the timeout in turn, so a high ROI rate, unmatched ROIs or short frames with framing errors in some quarters no longer stop the other quarters' frames or the timeout. Where an ROI or a release meets the timeout or a frame start, the outcome now follows that turn. The interface gives both outcomes.
* An unclaimed entry's age is held at 0 while one of its pages is being written, so the timeout counts from the end of the event's last frame. With the reset values an ROI accepted within 30 us of the event's frames finds its entry, however long it then waits in the intake and whatever the skew between the quarters. A quarter that starts its frame of an event more than about 7 us after another holds the other's page for more than the 41 us that 32 pages cover at full load.

``FREE_PAGES_LOW`` (0x018) is part of the RTL, with the behaviour of release 1.4. The top is laid out again, so its netlist, views and timing differ from release 1.4's. The outline, the pins, the port budgets, the power sources and the quarter and its views are unchanged. The top meets setup by +0.738 ns and hold by +0.045 ns at sign-off (wk-g, ``runs/fbm_route_05.rst``).

Release 1.4 added ``FREE_PAGES_LOW`` as an ECO on release 1.2's routed top. That ECO is built from commit ``c181cb7``.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``, one folder per level, from the final databases that sign-off reads. From a clean checkout it first builds every stage. The folder, its manifest and the way each file is written are described in the hand-off section of ``flow/README.rst``.

The chip uses the views of ``fbm``. The quarter's views are delivered as well, so that ``fbm_quarter`` can be reused as a hard block elsewhere. The files of the quarter are:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/fbm_quarter/``
     - Note
   * - GDS
     - ``fbm_quarter.gds``
     - Holds the SRAM layouts
   * - LEF
     - ``fbm_quarter.lef``
     - Abstract with the occupied layers obstructed whole
   * - Liberty
     - ``fbm_quarter_slow_1p08V_125C.lib``, ``fbm_quarter_typ_1p20V_25C.lib``, ``fbm_quarter_fast_1p32V_m40C.lib``
     - Each written in a separate OpenROAD run with one corner loaded, from the SDC without ``set_driving_cell``
   * - Netlist
     - ``fbm_quarter.v``
     - Without fill, decap, tap and antenna cells, for simulation and equivalence
   * - Physical netlist
     - ``fbm_quarter_physical.v``
     - Every placed instance, to be read with the SPEF
   * - SPEF
     - ``fbm_quarter_slow.spef``, ``fbm_quarter_typ.spef``, ``fbm_quarter_fast.spef``
     - One per extraction corner
   * - SDC
     - ``fbm_quarter_func.sdc``, ``fbm_quarter_shift.sdc``
     - One per mode, every figure in place

The top's files in ``build/handoff/fbm/`` have the same names with ``fbm`` in place of ``fbm_quarter``. The top's GDS holds the quarter's layout under ``fbm_quarter``, placed four times, and its netlist instantiates ``fbm_quarter`` by name.

Note that the netlist without physical cells must not be timed with the SPEF, because a net that lists an antenna diode loses all its parasitics in the reader. The physical netlist is the one to use with the SPEF.

A reused quarter expects the port budgets of its SDC (4.0 ns outside on ``fs_`` and 6.0 ns on the north-edge ports, ``rst_n`` and scan), a synchronized ``rst_n`` delivered as a timed signal, and its TopMetal1 straps fed within its 1.0% share of IR drop.

Open items
----------

Release 1.7 is not signed off. The items below stand in ``signoff/pending`` with their figures and causes, and the top's DRC and ``levels`` have not been judged on release 1.7's layout (``runs/fbm_route_07.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - 53.8% of the quarter's nets over 100 um within 10% of extraction (median 0.992), after four attempts. The slack half passes (-0.196 ns against 0.3)
   * - Quarter utilization (``fbm_quarter_utilization``)
     - 59.0% on the final layout against 56% to 59%, after the antenna diodes of release 1.7

At the typical corner the top drives the ``clk`` pins of ``u_quarter0`` and ``u_quarter3`` with 297 and 339 ps of slew, and those of ``u_quarter1`` and ``u_quarter2`` with 57 and 88 ps (run wk-h-1, ``make top-clock-pins``). Each of the first two shares an ``sg13g2_buf_4`` leaf with the delay buffer that feeds the next quarter, and each pin is 0.133 pF. Sign-off holds only register clock pins to 150 ps, and the quarters' views and the flat timing include the effect, but a chip that reuses the quarter should not expect a sharper edge at its ``clk`` pin.

The layer RC miss concerns the estimates before detailed routing, not the layout's correctness. Every level is timed on its extraction at sign-off.
