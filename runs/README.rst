Runs
====

Every run below is at full size, with 5% derates and 0.3 ns setup uncertainty. WNS and TNS are setup at the slow corner (1.08 V, 125 C). Up to placement the clocks are ideal and hold is at the slow corner. From the clock tree on the clocks are propagated and hold is given at the slow and the fast corner (1.32 V, -40 C). Runs named ``top`` are of ``fbm``, and the others of ``fbm_quarter``. Slack is in ns. Cell area is the standard-cell area without fill, and utilization is that area over the core area less the four SRAMs.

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
   * - cts-01
     - First clock tree, slew repaired at both corners
     - clock tree
     - +1.464
     - 0
     - +0.069 / +0.049
     - not routed
     - not run
     - 323,100 um2 (66.3%)
   * - grt-01
     - Layer adjustments 0.65, 0.5, 0.15
     - global route, stopped
     - 
     - 
     - 
     - 15,230 (probe, 3 iterations)
     - not run
     - 
   * - cts-02
     - Tie cells shared by location
     - clock tree
     - +1.474
     - 0
     - +0.030 / +0.045
     - not routed
     - not run
     - 323,147 um2 (66.3%)
   * - grt-02
     - Metal2 adjustment 0.45
     - global route
     - +1.270
     - 0
     - -0.058 / +0.012
     - 0
     - not run
     - 325,745 um2 (66.9%)
   * - grt-03
     - Second hold repair after antennas
     - global route failed (GRT-0116)
     - 
     - 
     - 
     - congestion in the incremental route
     - not run
     - 
   * - cts-03
     - Hold margin 0.15 ns everywhere
     - clock tree, stopped
     - +0.854
     - 0
     - +0.139 / +0.130
     - not routed
     - not run
     - 
   * - grt-04
     - Hold uncertainty 0.15 ns at the SRAM clock pins until detailed route
     - global route
     - +0.873
     - 0
     - -0.048 / -0.010 (SDC alone: +0.103 / +0.054)
     - 0
     - not run
     - 325,488 um2 (66.8%)
   * - drt-01
     - Detailed route, three antenna rounds, fill
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 325,847 um2 (66.9%)
   * - eco-01
     - Extracted timing of drt-01, then ECO repair and reroute of 161 nets
     - ECO
     - -0.020 before repair
     - -0.020
     - +0.095 / +0.033 before repair
     - 
     - 0
     - 
   * - final-01
     - Final database and GDS after eco-01, extracted
     - finish, sign-off run 1
     - +0.806
     - 0
     - +0.096 / +0.050
     - 0
     - 0 (router)
     - 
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
   * - top place-05
     - Page table writes the frame-end page by element, placement rerun for the tree stage
     - placement
     - +0.949
     - 0
     - +0.378
     - not routed
     - not run
     - 822,493 um2 (36.3%)
   * - top cts-01
     - First top trees, without insertion delay, ``axi_clk`` padded to the ``core_clk`` mean
     - clock tree
     - +0.267
     - 0
     - +0.031 / +0.027
     - not routed
     - not run
     - 
   * - top cts-02
     - ``axi_clk`` padded to the core registers that it exchanges data with
     - clock tree
     - +0.388
     - 0
     - +0.085 / +0.027
     - not routed
     - not run
     - 
   * - top cts-03
     - Insertion delay on, so that gated branches are balanced, quarter views without clock tree path arcs
     - clock tree
     - -1.533
     - -22.7
     - +0.045 / -0.157
     - not routed
     - not run
     - 
   * - top cts-04
     - One leaf buffer per quarter clock pin (``-macro_clustering_size 1``)
     - clock tree failed (Signal 11)
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - top cts-05
     - A buffer at each quarter clock pin
     - clock tree, stopped before repair
     - -0.642 (before repair)
     - 
     - -1.177 / -0.530 (before repair)
     - not routed
     - not run
     - 
   * - top cts-06
     - Early quarter clock pins padded to the ``core_clk`` mean
     - clock tree
     - +0.423
     - 0
     - +0.066 / +0.029
     - not routed
     - not run
     - 979,230 um2 (43.3%)
   * - top grt-01
     - First top global route, boundary diodes, adjustments 0.65, 0.5, 0.15
     - global route failed (DRT-0073 at pin access)
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - top grt-02
     - Pin access left to the detailed route
     - global route, stopped
     - 
     - 
     - 
     - not converging after 100 extra iterations
     - not run
     - 50,411 cells with 3,081 diodes
   * - top grt-03
     - Probe of grt-02 with 3 extra iterations, congestion allowed
     - global route, probe
     - 
     - 
     - 
     - 1,947, in the south strip under quarters 0 and 3
     - not run
     - 
   * - place-07
     - Pins clear of the straps, capacitances x 1/0.881, outline sized for the routed utilization, one clock buffer drive per level
     - placement
     - +1.612
     - 0
     - 
     - not routed
     - not run
     - 273,269 um2 (51.6%), 12,895 cells
   * - cts-04
     - Registers on branch nets get a leaf buffer; slew and capacitance repaired 15% under their limits
     - clock tree
     - +0.836
     - 0
     - +0.049 / +0.041
     - not routed
     - not run
     - 317,400 um2 (59.9%)
   * - grt-05
     - 
     - global route
     - -0.199
     - 
     - +0.084 / +0.017
     - 0
     - not run
     - 
   * - grt-06
     - Setup repaired again after hold, to +0.3 ns
     - global route
     - +0.423
     - 0
     - +0.084 / +0.017
     - 0
     - not run
     - 320,148 um2 (60.4%)
   * - drt-02
     - 
     - detailed route
     - +0.232 (extracted)
     - 0
     - -0.054 / -0.036
     - 
     - 0 router violations, 0 antenna
     - 
   * - eco-02
     - ECO with free legalization
     - ECO failed
     - 
     - 
     - 
     - GRT-0232 on 699 rerouted nets
     - 
     - 
   * - eco-03
     - Unchanged cells locked in the ECO
     - ECO
     - 
     - 
     - 
     - 
     - 0 router violations
     - 
   * - final-02
     - Inner brackets out of names
     - GDS, views, sign-off
     - +0.357
     - 0
     - +0.048 (sign-off)
     - 
     - DRC and LVS pass
     - 321,615 um2 (60.7%)
   * - top place-06
     - fs pins under the quarter pins, port buffers in the strip, diodes on long nets
     - placement
     - +0.042
     - 0
     - 
     - not routed
     - not run
     - 
   * - top cts-07
     - Trial on the quarter's clock tree views
     - clock tree
     - -0.189
     - 
     - 
     - not routed
     - not run
     - 
   * - top place-07
     - Frame event queues fenced, rebuffer chains removed
     - placement
     - +0.952
     - 0
     - 
     - not routed
     - not run
     - 
   * - top cts-08
     - Tree balanced to the quarters' insertion delay
     - clock tree
     - +0.178
     - 0
     - +0.032 / +0.023
     - not routed
     - not run
     - 1,940 hold cells
   * - top place-08
     - Counter carry select (RTL freeze)
     - placement
     - +1.019
     - 0
     - 
     - not routed
     - not run
     - 42,356 cells
   * - top cts-09
     - 
     - clock tree
     - +0.339
     - 0
     - +0.057 / +0.016
     - not routed
     - not run
     - 1,891 hold cells
   * - top grt-05
     - 
     - global route
     - -0.220
     - -0.448
     - -0.322 / -0.038
     - 0
     - DRT-0073 at pin access
     - 
   * - top grt-06
     - Quarter obstructions clipped to the die
     - global route
     - -2.790
     - -8.635
     - -0.507 / -0.106
     - 0
     - 
     - 
   * - top final-01
     - 
     - GDS, views, sign-off
     - -0.231 (extracted)
     - -1.120
     - -0.029 / -0.056 (flow), -0.194 / -0.144 (sign-off)
     - 
     - 0 router violations; sign-off DRC 36 markers at the quarter edges, LVS pass
     - 
   * - place-08
     - Rows and straps one row inside the die, outline for 25% growth
     - placement
     - +1.706
     - 0
     - (ideal clocks)
     - not routed
     - not run
     - 274,080 um2 (48.9%)
   * - cts-05
     - ``sg13g2_buf_8`` at the root of the tree
     - clock tree
     - +1.320
     - 0
     - +0.026 / +0.052
     - not routed
     - not run
     - 306,169 um2 (54.6%)
   * - grt-07
     - 
     - global route
     - +0.909
     - 0
     - -0.042 / -0.058
     - 0
     - not run
     - 307,851 um2 (54.9%)
   * - final-03
     - Two ECO rounds
     - GDS, views
     - +1.147
     - 0
     - +0.178 / +0.052
     - 
     - 0 router violations; 3 slew pins left in the flow's own report
     - 
   * - final-04
     - ECO buffers nets still over a limit
     - GDS, views, sign-off
     - +1.149
     - 0
     - +0.051 (sign-off)
     - 
     - DRC and LVS pass; SIGNOFF PASS
     - 308,568 um2 (55.0%)
   * - top place-10
     - Routed quarter's views (final-04), quarter inside its outline
     - placement
     - +0.944
     - 0
     - (ideal clocks)
     - not routed
     - not run
     - 
   * - top cts-10
     - Slew and capacitance repaired 15% under their limits
     - clock tree
     - +0.306
     - 0
     - +0.007 / +0.024
     - not routed
     - not run
     - 
   * - top grt-07
     - 
     - global route
     - +0.327
     - 0
     - -0.145 / -0.102
     - 0
     - not run
     - 
   * - top final-02
     - Two ECO rounds
     - GDS, views, sign-off
     - +0.260
     - 0
     - +0.157 / +0.048 (sign-off)
     - 
     - 0 router violations; DRC and LVS pass; SIGNOFF PASS
     - 994,980 um2
   * - final-05
     - Outline for 20% growth, floor of 56% on the final layout
     - GDS, views
     - +0.809
     - 0
     - +0.082 / +0.052
     - 0
     - not run (views used by top cts-11)
     - 
   * - final-06
     - Layer table fitted on final-04
     - GDS, views, sign-off
     - +1.310
     - 0
     - +0.050 (sign-off)
     - 0
     - DRC and LVS pass; SIGNOFF PASS
     - 310,380 um2 (57.6%)
   * - top cts-11
     - Trial in a separate build: clock pins in the middle of the north edge, first ``axi_clk`` chain, page table row sums
     - clock tree
     - +0.523
     - 0
     - +0.082 / +0.026
     - not routed
     - not run
     - 
   * - top place-12
     - Every RTL change, 8.71 mm2 die
     - placement
     - +1.002
     - 0
     - (ideal clocks)
     - not routed
     - not run
     - 
   * - top cts-12
     - ``axi_clk`` chain sized by secant steps
     - clock tree, stopped at global route
     - -2.750 (+1.073 on register paths)
     - -5.490
     - +0.101 / +0.039
     - not routed
     - not run
     - 
   * - top place-13
     - False path on the ``axi_rst_n`` mask, placement repair to 1.1 ns
     - placement
     - +1.099
     - 0
     - (ideal clocks)
     - not routed
     - not run
     - 
   * - top cts-13
     - 
     - clock tree
     - +1.031
     - 0
     - +0.034 / +0.037
     - not routed
     - not run
     - 
   * - top grt-08
     - 
     - global route
     - +0.603
     - 0
     - +0.060 / +0.048
     - 0
     - not run
     - 
   * - top final-03
     - Two ECO rounds (326 hold buffers in the first)
     - GDS, views, sign-off
     - +0.047
     - 0
     - +0.133 / +0.050
     - 
     - 0 router violations; DRC and LVS pass; SIGNOFF FAIL on parasitics (one net)
     - 
   * - clean-a quarter
     - Clean checkout of ``c651fff`` (wire order stage), for comparison
     - GDS, views, sign-off
     - +1.161 (+0.320 at global route)
     - 0
     - +0.053 / -0.044 (flow), sign-off passes
     - 
     - SIGNOFF PASS; stage margins miss (global route lost 1.052 ns)
     - 
   * - clean-a top
     - 
     - GDS, sign-off
     - -0.128
     - 
     - 
     - 
     - DRC and LVS pass; SIGNOFF FAIL on slack, record and a stale pending row
     - 
   * - clean-b quarter
     - Clean checkout of ``df09129``: corner spread and LEF via resistance in the estimates, 1.0 ns data slew limit
     - GDS, views, sign-off
     - +1.071
     - 0
     - +0.172 / +0.047 (flow), +0.058 (sign-off)
     - 
     - SIGNOFF PASS with ``--record`` and ``--release``; stage margins pass
     - 315,834 um2 (58.6%)
   * - clean-b top
     - 
     - GDS, sign-off
     - -0.240 (+0.788 before the ECO)
     - -1.318
     - +0.104 / +0.050
     - 
     - DRC and LVS pass; SIGNOFF FAIL on slack, record and a stale pending row
     - 1,003,190 um2
   * - top final-04
     - On clean-b's quarter: the ``axi_clk`` root repeaters removed and the chain sized as extracted (42 buffers)
     - GDS, sign-off
     - +0.477 (+0.473 before the ECO)
     - 0
     - +0.117 / +0.031 (flow), +0.038 (sign-off)
     - 
     - 0 router violations; DRC and LVS pass; 29 checks pass, ``levels`` failed on the quarter's unrecorded report; stage margins and flat timing pass
     - 1,000,880 um2
   * - clean-c quarter
     - Clean checkout of ``b3221c8``
     - GDS, views, sign-off
     - +1.071
     - 0
     - +0.172 / +0.047 (flow), +0.058 (sign-off)
     - 
     - SIGNOFF PASS; the same layout as clean-b, byte for byte
     - 315,834 um2 (58.6%)
   * - clean-c top
     - 
     - GDS, sign-off
     - +0.477 (+0.473 before the ECO)
     - 0
     - +0.117 / +0.038
     - 
     - 0 router violations; SIGNOFF PASS (31), also with ``--release``; DRC and LVS pass; stage margins and flat timing pass
     - 1,000,880 um2

   * - clean-d quarter
     - Clean checkout of ``aaa787e``: global-route estimate by class of net with length factors
     - GDS, views, sign-off
     - +1.238
     - 0
     - +0.064 / +0.052 (flow), +0.052 (sign-off)
     - 
     - SIGNOFF PASS; stage margins pass; layer RC slack within -0.067 ns, capacitance 53.8% within 10%
     - 313,791 um2 (58.2%)
   * - clean-d top
     - On clean-d's quarter, flow unchanged
     - GDS, sign-off
     - +0.752 (+0.750 before the ECO)
     - 0
     - +0.071 / +0.010 (flow), +0.010 (sign-off)
     - 
     - 0 router violations; DRC and LVS pass; in ``make signoff`` only ``record`` failed (setup 0.275 ns better than recorded), SIGNOFF PASS (31) with the figures recorded; stage margins and flat timing pass
     - 1,004,361 um2
   * - clean-e quarter, clean-e top
     - Clean checkout of ``8c9286d``, no stage input changed
     - GDS, views, sign-off
     - as clean-d
     - 0
     - as clean-d
     - 
     - SIGNOFF PASS at both levels in one ``make signoff``; the top's final DEF, netlist and slack report equal clean-d's byte for byte
     - as clean-d
   * - top eco-01
     - Functional ECO of ``FREE_PAGES_LOW`` on clean-d's top, no repair before routing, dead gates reused within 150 um
     - GDS, sign-off
     - -0.035
     - -0.043
     - +0.071 / +0.050 (flow), +0.047 (sign-off)
     - 
     - 0 router violations; ``frozen`` failed on one reused gate moved, ``slack`` failed, goals: 543 cells added, 2,059 nets rerouted (failed)
     - 1,010,815 um2
   * - top eco-02 (clean-e)
     - Repair before routing to 0.6 ns with start masters restored, reuse within 25 um
     - GDS, sign-off, hand-off
     - +0.206
     - 0
     - +0.069 / +0.050 (flow), +0.045 (sign-off)
     - 
     - 0 router violations; 30 checks passed, DRC, LVS, ``equiv`` and ``frozen`` among them; goals failed (645 cells added, 1,859 nets rerouted); own checks pass
     - 1,011,824 um2
   * - top eco-03
     - ECO patched at its point of difference (178 gates, 26 flops), on a copy of clean-d's build
     - GDS, sign-off
     - +0.681
     - 0
     - +0.071 / +0.010 (sign-off)
     - 
     - 0 router violations; 31 checks passed, DRC, LVS, ``equiv`` and ``frozen`` among them; goals: 231 cells added (met), 996 nets rerouted (failed); own checks pass
     - 1,007,955 um2
   * - top eco-04 (clean-f)
     - As eco-03, in the release build of ``c181cb7``
     - GDS, sign-off, release
     - +0.681
     - 0
     - +0.071 / +0.010 (sign-off)
     - 
     - final DEF, netlist and slack report equal eco-03's byte for byte; SIGNOFF OPEN, 31 checks passed, ``goals`` open on 996 nets rerouted; own checks pass
     - 1,007,955 um2
   * - quarter wk-g
     - Release 1.5's build of the unchanged quarter, on a new machine
     - GDS, views, sign-off
     - +1.238
     - 0
     - +0.052 (sign-off)
     - 
     - SIGNOFF PASS (29 checks)
     - 313,791 um2 (58.2%)
   * - top wk-g-1
     - Page table turn, parked claim, held age; ``FREE_PAGES_LOW`` in the RTL
     - global route, stopped
     - +0.485 (tree)
     - 0
     - 
     - 
     - not routed
     - 
   * - top wk-g-2
     - ROI request gates the turn at the end
     - global route failed
     - +0.634 (tree)
     - 0
     - 
     - 6 (GRT-0116)
     - not routed
     - 
   * - top wk-g-3
     - ROI intake head register
     - placement, stopped
     - +0.986
     - 0
     - 
     - not routed
     - not routed
     - 
   * - top wk-g-4
     - Work space flag registered in each generator
     - detailed route, stopped
     - -8.084 (global route, detoured nets)
     - -60.250
     - 
     - 0 after 30 iterations
     - not run
     - 
   * - top wk-g-5
     - Routability-driven placement
     - placement, stopped
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - top wk-g-6
     - Placement density 0.50
     - global route, stopped
     - +0.957 (tree)
     - 0
     - 
     - not converging after 63 iterations
     - not run
     - 
   * - top wk-g-7
     - Metal3 adjustment 0.3, density 0.60
     - GDS, views, sign-off
     - +0.738
     - 0
     - +0.171 / +0.045 (sign-off)
     - 0
     - 0 router violations; ``clocks`` failed on one typical-corner clock slew (150.57 ps against 150); DRC and LVS not ended
     - 
   * - top wk-g-8
     - ECO rounds give register clock pins over 140 ps at the typical corner a leaf buffer (one pin)
     - GDS, views, sign-off
     - +0.738
     - 0
     - +0.174 / +0.045 (sign-off)
     - 0
     - 0; sign-off 29 checks passed, DRC and LVS among them, ``clocks`` failed only on its stale pending row; ``--only clocks`` after the row's removal
     - 1,031,967 um2 (top cells)
   * - clean-g
     - ``make signoff`` from a fresh clone of ``c8e768a`` (release 1.5)
     - GDS, views, sign-off, own checks
     - +0.738 (top), +1.238 (quarter)
     - 0
     - +0.045 / +0.052 (sign-off)
     - 0
     - 0; SIGNOFF PASS at both levels; own checks pass but the layer RC capacitance half
     - top's databases equal wk-g-8's
   * - top wk-h-1
     - The timeout passes over entries that an ROI in the intake names (release 1.6), from synthesis in a copy of wk-g
     - GDS, views, sign-off, own checks
     - +0.815
     - 0
     - +0.151 / +0.045 (sign-off)
     - 0
     - 0; SIGNOFF PASS, 30 checks (mutant survivors 6 and 99), IR drop 0.404%, 90.39 mW; quarter SIGNOFF PASS again on the new bench
     - 39,931 cells at synthesis
   * - clean-h
     - ``make signoff`` from a fresh clone of ``30abec7`` (release 1.6)
     - GDS, views, sign-off, own checks
     - +0.870 (top), +1.238 (quarter)
     - 0
     - +0.040 / +0.052 (sign-off)
     - 0
     - 0; quarter SIGNOFF PASS; top every check but ``record`` (release 1.5's figures in that commit); own checks pass but the layer RC capacitance half; ``make release`` at ``8047dd3`` SIGNOFF PASS at both levels
     - quarter equals wk-h's; top placement mirrored one cell more than wk-h-1
   * - wk-i
     - Diodes at SRAM inputs and at the gates that SRAM outputs drive (release 1.7), from synthesis
     - GDS
     - +1.203
     - 0
     - +0.188 / +0.056
     - 0
     - 0 router violations; 15 slew and fanout violations left by ECO rounds that added 113 diodes again each
     - 
   * - top wk-i-1
     - The top on wk-i's quarter, diodes at the quarters
     - GDS
     - +0.759
     - 0
     - +0.140 / +0.030
     - 0
     - 0; GDS antenna check: 6 gates inside ``u_quarter3`` at 282 to 381
     - 
   * - wk-j-1
     - ECO rounds count a diode within 100 um and repair after new diodes; run twice, the second time with a fanout split before the route only
     - GDS, views
     - +1.129
     - 0
     - +0.135 / +0.052
     - 0
     - 0; fanout 9 against 8 on one net; GDS antenna check passes
     - 
   * - wk-j-2
     - Diode groups split off nets over the fanout limit
     - GDS, views
     - +1.129
     - 0
     - +0.137 / +0.053
     - 0
     - 0; no electrical violation
     - 
   * - wk-j-3
     - Diodes beside the gates behind input ports
     - GDS, views, sign-off, own checks
     - +1.131
     - 0
     - +0.122 / +0.052 (sign-off +0.052)
     - 0
     - 0; SIGNOFF PASS, 27 checks; GDS antenna check passes (2 gates at 202); utilization 59.0% misses
     - 318,184 um2 (59.0%)
   * - top wk-j-3
     - The top on wk-j-3's quarter (release 1.7)
     - GDS, views, sign-off, own checks
     - +0.794
     - 0
     - +0.101 / +0.008
     - 0
     - 0; SIGNOFF FAIL, 26 passed, with ``drc`` (one deck killed for memory), ``lvs`` and ``levels`` (the quarter's run had not ended) unjudged, ``lvs`` passes when run again; GDS antenna check passes (8 gates at 201 or 202)
     - 

Clean checkout
--------------

Release 1.6's clean-checkout build is clean-h, ``make signoff`` from a fresh clone of ``30abec7`` into an empty build folder at 8 threads (``signoff_clean_07.rst``). Its quarter equals wk-h's, and its top differs from wk-h-1 from detailed placement on, because the mirroring step flipped one cell more. The quarter gives SIGNOFF PASS there, and the top passes every check but ``record``, which compared it with release 1.5's figures. Release 1.5's clean-checkout build is clean-g, ``make signoff`` from a fresh clone of ``c8e768a`` into an empty build folder at 8 threads (``signoff_clean_06.rst``). Both levels give SIGNOFF PASS there, and the top's databases equal wk-g-8's byte for byte. The release build of release 1.4 is clean-f, ``make signoff`` from a fresh clone of ``c181cb7`` as one command, base and ECO together, followed by ``make release`` (``signoff_clean_05.rst``). The release build of release 1.3 was clean-e, ``make signoff`` from a fresh clone of ``8c9286d`` as one command, with the ECO of commit ``67ee858`` built after it in the same build (``signoff_clean_04.rst``). Release 1.2 was clean-d, ``make signoff`` from a fresh clone of ``aaa787e`` as one command (``signoff_clean_03.rst``). Release 1.1 was clean-c, a fresh clone of ``b3221c8`` (``signoff_clean_02.rst``), whose top equals final-04. Release 1.0 was clean-b, a fresh clone of ``df09129`` (``signoff_clean_01.rst``). The earlier clean-checkout run of ``d8570f5`` follows.

``make signoff`` ran once from a fresh clone of commit ``d8570f5`` into an empty build folder, at 8 threads, in 202 minutes. That commit had the quarter's inset rows, the smaller root buffer and the second ECO round, but not yet the ECO's buffer step. Its quarter equalled run final-03 figure for figure (setup +1.147 ns, hold +0.178 / +0.052 ns in the flow's report), and its top, built on those views, equalled place-10 and cts-10. Further on it reached +0.272 ns at global route and +0.021 ns routed and extracted, with hold +0.043 ns at the fast corner. Both sign-off runs in it ended SIGNOFF FAIL, for these reasons:

* the quarter had 3 slew pins open, which the ECO's buffer step fixed later (final-04);
* the top's pending rows for DRC, slack and electrical, written for final-01, were still in place, and nothing failed under them;
* the recorded figures of ``runs/signoff.csv`` were those of the earlier runs.

Flat timing there found the same kind of miss as in final-02: hold -0.016 ns at one fast-corner endpoint, from the port ``scan_in[3]``. The runs named in the table above (quarter final-04, top final-02) were built stage by stage in the working build, and that build has not been rebuilt from a clean checkout since.

RTL freeze
----------

The RTL is frozen at commit ``ef0a0c6`` (register counters with a byte-wise carry select). The first full pass called for that one change: in the top's tree stage the path from the AXI request register through a 32-bit carry chain into the counters missed by 2.0 ns (run top cts-08). Every later run is built from the frozen RTL. From here an RTL change needs a reason from a report, a review or a failing test, and it is listed here with that reason. Coverage and mutants run in CI on both levels.

RTL changes after the freeze, each with its reason:

* Release 1.3 adds the register ``FREE_PAGES_LOW`` (the lowest count of free pages of each quarter), as a patch in ``eco/`` on the frozen RTL and an ECO on the routed top of release 1.2. Reason: a quarter with no free page stops its frame stream, and ``FREE_PAGES`` shows only the present count.

* The page table registers the three row sums before they reach the ``rows_outstanding`` status total. Reason: the worst path at placement, +0.944 ns against the +1.0 ns margin (top place-10), ran from the match register ``stage_hit[35]`` through the sums and a 12-bit add into ``rows_outstanding[11]``. The status word lags by one cycle.
* The register file decodes a write address in the cycle of the take and writes the register in the next. Reason: the second path class at placement, from ``u_axi_slave.req_addr`` through the decode and the byte merge into the counters (+1.018 ns, top place-10), and the six worst paths after the tree (+0.306 ns, top cts-10).
* Both reset synchronizers assert and release on their own clocks, the flops that drive the other clock domain are reset through their D inputs or have no reset, and the AXI slave samples an earlier stage of the core reset. Reason: review case R17 (a torn register write when a reset asserts next to a clock edge).
* The ``axi_rst_n`` port masks ``s_axi_bvalid`` and ``s_axi_rvalid``. Reason: review case R18 (a response valid during the AXI reset).
* Release 1.5 takes ``FREE_PAGES_LOW`` into ``rtl/`` and ``tb/``, since the top is laid out again. Reason: the ECO of release 1.4 is no longer needed once the top has a new layout.
* The page table serves the ROI, the frame reports of each quarter and the timeout round-robin, a claim whose frame is still being written waits in a parked place of its generator, and an entry's age is held at 0 while one of its pages is being written. Reason: a claim waiting for a paused frame held up every later ROI, a fixed priority starved frame reports and the timeout under a high ROI rate or short frames, and the age counted from a frame start lost ROIs within 30 us of a later frame (design review R23 to R32 for the change).
* The ROI intake keeps its head in a register of its own, and each generator registers its work space flag. Reason: the paths from the intake's slot mux and from the generators' counts into the page table's match held the top's tree-stage and placement margins under their targets (``fbm_route_05.rst``).
* The page table compares every entry's event with the four places of the ROI intake, and the timeout passes over an entry that one of them names. Reason: an ROI accepted within 30 us of its frames lost its entry while it waited in the intake behind ROIs of quarters with no work space (review case R26, ``fbm_route_06.rst``).

Records of the runs that decided something:

* ``fbm_quarter_synth_01.rst``: cell count and ``RETURN_DEPTH``
* ``fbm_quarter_place_01.rst``: the first placement and the scan-enable budget
* ``fbm_quarter_place_02.rst``: registers left inside the SRAMs, and the read registers at the pins
* ``fbm_quarter_place_05.rst``: tie slew at the SRAM pins, and the spine width
* ``fbm_quarter_cts_01.rst``: the first tree, SRAM input slew at the fast corner, and the size of the tree
* ``fbm_quarter_grt_01.rst``: vertical overflow in the spine, tie nets, and SRAM hold after the reroute
* ``fbm_quarter_route_01.rst``: detailed route, antennas, the routed timing and the ECO, and the first sign-off run
* ``fbm_place_01.rst``: the top's placements, the page table's long path and its retiming
* ``fbm_cts_01.rst``: the top's clock trees, the AXI clock alignment, gated branches and the quarter clock pins
* ``fbm_grt_01.rst``: pin access on two quarter clock pins, and congestion in the south strip
* ``fbm_quarter_route_02.rst``: the second quarter pass to GDS and its sign-off run
* ``fbm_route_01.rst``: the top to GDS, the south strip, the queue fence, the counter change and pin access
* ``fbm_quarter_route_03.rst``: the quarter inside its outline, the smaller root buffer, the ECO's second round and its first SIGNOFF PASS
* ``fbm_route_02.rst``: the top on the routed quarter, its SIGNOFF PASS, and the stage margins and flat timing that still miss
* ``fbm_quarter_route_04.rst``: the quarter at 57.6% and the fitted layer table
* ``fbm_route_03.rst``: the top's worst paths split by clock and data, the clock pins and trunk, the ``axi_clk`` chain, the smaller die and final-03
* ``signoff_clean_01.rst``: the clean-checkout runs of ``df09129`` and ``c651fff``, the release runs, the stage margins, the layer RC correlation record and the top's setup miss
* ``fbm_route_04.rst``: the ``axi_clk`` tree as estimated and as extracted, the root repeaters and the chain's correction, final-04
* ``signoff_clean_02.rst``: the clean-checkout run of ``b3221c8`` (release 1.1), its verdicts and own checks
* ``fbm_quarter_rc_01.rst``: the worst paths' slack split into clocks, cells and wires, the global route's added wire on short nets, the class estimate, the capacitance bound and the fill experiment
* ``signoff_clean_03.rst``: the clean-checkout run of ``aaa787e`` (release 1.2), its verdicts and own checks
* ``fbm_eco_01.rst``: the functional ECO of release 1.3, the changed registers, reused dead gates, the first attempt's moved cell and short path, and the repair before routing
* ``signoff_clean_04.rst``: the clean-checkout run of ``8c9286d`` (release 1.2 rebuilt byte for byte) and the ECO of release 1.3 in the same build
* ``fbm_eco_02.rst``: the ECO of release 1.4 patched at its point of difference, its size against release 1.3's, and the nets that the router re-laid
* ``signoff_clean_05.rst``: the clean-checkout run of ``c181cb7`` (release 1.4), base and ECO in one ``make signoff``, and the release bars
* ``fbm_route_05.rst``: release 1.5's top, the paths that the new page table logic put under the margins, the congestion across the middle of the band, wk-g-7, and the typical-corner clock slew step of wk-g-8
* ``signoff_clean_06.rst``: the clean-checkout run of ``c8e768a`` (release 1.5), SIGNOFF PASS at both levels and the own checks
* ``fbm_route_06.rst``: release 1.6's top, the late ROI behind a backlog and its test, wk-h-1, its sign-off and the typical-corner clock pins
* ``fbm_route_07.rst``: release 1.7, the diodes at the blocks, the ECO rounds' fanout split and the antenna check on the GDS, wk-i to wk-j-3
* ``signoff_clean_07.rst``: the clean-checkout run of ``30abec7`` (release 1.6), the placement step that did not repeat, and the verdicts

``fbm_eco_changes.png`` is the changed area of top eco-03, whose final DEF equals clean-f's, with the cells that the ECO named in red (``make eco-image``).
``fbm_quarter_place.png`` is the placed quarter of place-06 (``make quarter-image``), and ``fbm_quarter_route.png`` the routed quarter of clean-d (``make quarter-image-final``).
``fbm_cts.png`` is the top after cts-06 (``make top-image-route TOP_IMAGE_STAGE=cts``), and ``fbm_final.png`` the routed top of top wk-j-3 from its merged GDS (``make top-image-gds``), which shows the quarters' own layout.
