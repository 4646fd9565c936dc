Runs
====

Every run below is of ``fbm_quarter`` at full size, at the slow corner (1.08 V, 125 C) with 5% derates, 0.3 ns setup uncertainty and ideal clocks. Slack is in ns. Cell area is the standard-cell area, and utilization is that area over the core area less the four SRAMs. No run has reached global routing, so there is no overflow or DRC figure yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - synth-01
     - First synthesis, ``RETURN_DEPTH`` 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 181,608 um2, 8,728 cells
   * - place-01
     - First placement, ``RETURN_DEPTH`` 14
     - placement
     - +0.507
     - 0
     - -0.470
     - not routed
     - not run
     - 267,903 um2 (58.7%)
   * - place-02
     - Flow SDC starts ``scan_en`` and ``test_mode`` at the clock edge, keep-outs as placement blockages
     - detailed placement failed
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - place-03
     - Blockages beside the SRAMs only
     - detailed placement failed
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - place-04
     - Read registers placed at their SRAM pins
     - placement
     - +1.708
     - 0
     - -0.502
     - not routed
     - not run
     - 267,170 um2 (58.5%)
   * - place-05
     - A tie cell for every SRAM pin
     - placement
     - +1.701
     - 0
     - -0.502
     - not routed
     - not run
     - 272,238 um2 (58.3%)
   * - place-06
     - Spine sized with the measured 8.5% placement growth
     - placement
     - +1.700
     - 0
     - -0.628
     - not routed
     - not run
     - 271,859 um2 (55.8%)
   * - top place-01
     - First top placement, quarters from their placed views
     - placement
     - -1.833
     - -1,844
     - +0.343
     - not routed
     - not run
     - 850,457 um2 (37.5%)
   * - top place-02
     - Tie pins regrouped by place, ``test_mode`` buffered
     - placement
     - -0.820
     - -647
     - +0.342
     - not routed
     - not run
     - 851,053 um2 (37.6%)
   * - top place-03
     - Reworked page table, ``repair_timing`` at placement
     - placement
     - +0.730
     - 0
     - +0.354
     - not routed
     - not run
     - 825,880 um2 (36.4%)
   * - top place-04
     - AXI readies from a register, page table one request every two cycles
     - placement
     - +1.021
     - 0
     - +0.358
     - not routed
     - not run
     - 826,127 um2 (36.5%)

Records of the runs that decided something:

* ``fbm_quarter_synth_01.rst``: cell count and ``RETURN_DEPTH``
* ``fbm_quarter_place_01.rst``: the first placement and the scan-enable budget
* ``fbm_quarter_place_02.rst``: registers left inside the SRAMs, and the read registers at the pins
* ``fbm_quarter_place_05.rst``: tie slew at the SRAM pins, and the spine width

``fbm_quarter_place.png`` is the placed quarter of place-06 (``make quarter-image``).
