Top place-01 to place-04: first top placement
==============================================

These are the first runs of ``fbm`` through placement. The four quarters are hardened blocks, read from the abstract and the per-corner timing models that ``make fbm_quarter-views`` writes from the quarter's placed database (not yet routed). All timing is at the slow corner with 5% derates, 0.3 ns setup uncertainty, ideal clocks and placement parasitics. Paths inside the quarters are not part of these figures.

Synthesis
---------

The top is synthesized with each quarter as a black box made from the quarter's own ports, so its netlist does not wait for the quarter's layout.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Cell area
   * - first complete top
     - 45,193
     - 8,733
     - 110
     - 751,916 um2
   * - page table reworked
     - 35,659
     - 7,936
     - 274
     - 644,888 um2

Both counts include 189 buffers and two tie cells. The plan estimated 15,000 cells plus the capture FIFOs, so the top is more than twice that estimate. The first netlist sat at the sign-off ceiling of 1.5 times 30,000 logic cells, and the reworked one is at 35,468 logic cells. Scan replacement raises the cell area to 765,475 um2.

Floorplan
---------

The floorplan script derives the die from the quarter's abstract (969.60 x 1,591.38 um) and the cell area after scan, with 15% added for placement, at 40% utilization of the die less the quarter row. The height is rounded up to four rows so that both sides are whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Quarter row
     - 4 x 969.60 + 3 x 30 um
     - 3,968.40 um
   * - Die height
     - sqrt((880,297 / 0.40 + 3,968.40 x 1,591.38) / 2), rounded up
     - 2,071.44 um
   * - Die width
     - 2 x height
     - 4,142.88 um
   * - Side columns
     - (4,142.88 - 3,968.40) / 2
     - 87.24 um
   * - South strip
     - 20 um rounded up to six rows
     - 22.68 um
   * - Band
     - 2,071.44 - 22.68 - 1,591.38
     - 457.38 um, 1.895 mm2

The channels are cut free of rows, and half a row is cut above and below each quarter, so 18.90 um of strip rows remain for the ``fs`` port buffers. The capture FIFOs landed over their own quarters without any placement guidance (centres at x = 655, 1,460, 2,641 and 3,390 um in place-02).

The TopMetal2 straps are 8 um wide every 75.6 um, fed at both ends. With 28 straps a net and 0.1 A spread evenly along them, the drop at the middle is I R / 8 per strap, 3.57 mA x 7.5 ohm / 8 = 3.3 mV (0.28%). The stock 2.2 um strap gives 12.2 mV by the same sum, which agrees with the 1.04% found before the plan was fixed. This is an estimate. Sign-off's ``ir`` check with the real workload has not been run.

place-01: page table
--------------------

The first placement missed by 1.83 ns, and every one of the 1,624 failing endpoints was in the page table::

   216   -1.833  u_page_table.stage_hit[*] -> u_page_table.entry_age[*]/D
   432   -1.819  u_page_table.stage_hit[*] -> u_page_table.entry_state[*]/D
   144   -1.780  u_page_table.stage_hit[*] -> u_page_table.gen_entry[*].gen_field[*].u_page_gate.u_gate/GATE
   720   -1.201  u_page_table.stage_hit[*] -> u_page_table.gen_entry[*].gen_field[*].page_word[*]/D

The registered one-hot hit of 36 entries selected the entry's state and pages through an AND-OR tree, the decision logic compared the selected state, and the result fanned out to the write enables of all 36 entries and their 144 page fields, about 33 cells deep. This needed an RTL change, which the page table owner made before place-03.

place-02: electrical violations
-------------------------------

place-01 left nine slew violations. Two were the select pins of the reset synchronizers' bypass muxes, on ``test_mode``, which ``buffer_ports`` skips while the port is under case analysis. The other seven were ``RESET_B`` pins of ``rd_page`` on one tie cell, because the tie cells are shared in instance-name order and those bits lie over all four quarters.

The flow's SDC now leaves ``test_mode`` free with a false path, so the port gets its buffer. After global placement the tie pins are regrouped by place, halving each group along its longer side until it holds eight pins, and each group gets its tie cell at its centre (5,923 pins on 1,024 tie cells). ``place.drv`` was then empty. The worst path moved to -0.82 ns, still in the page table.

place-03: timing repair
-----------------------

With the reworked page table, global placement came out at -0.904 ns with a TNS of only -6.0 ns. The top's placement script now runs ``repair_timing`` with a 1.0 ns margin, then legalizes, then repairs again and legalizes. A trial on place-02 showed why the second round is there: one round reached +0.71 ns, and legalization of the upsized cells in the dense west part of the band took it back to +0.18 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
     - place-03
     - place-04
   * - Cells at synthesis
     - 45,193
     - 45,193
     - 35,659
     - 35,642
   * - Worst setup slack
     - -1.833
     - -0.820
     - +0.730
     - +1.021
   * - TNS
     - -1,844
     - -647
     - 0
     - 0
   * - Worst hold slack (ideal clocks)
     - +0.343
     - +0.342
     - +0.354
     - +0.358
   * - Slew, capacitance and fanout violations
     - 9
     - 0
     - 0
     - 0
   * - Standard cells placed
     - 44,949
     - 44,939
     - 42,719
     - 42,670
   * - Cell area at placement
     - 850,457 um2
     - 851,053 um2
     - 825,880 um2
     - 826,127 um2
   * - Utilization, die less the quarter row
     - 37.5%
     - 37.6%
     - 36.4%
     - 36.5%
   * - Band density
     - not measured
     - not measured
     - 43.4%
     - 43.4%

In place-03 only three endpoints are under the 1.0 ns target, the AXI ready outputs::

   Startpoint: u_core_reset.second_stage$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: s_axi_awready (output port clocked by axi_clk)
     10.339 ^ u_core_reset.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     10.551 ^ _47219_/X (sg13g2_mux2_2)
     10.770 ^ _47220_/Y (sg13g2_nor2b_2)
     10.966 ^ s_axi_awready (out)
     11.700   data required time
      0.734   slack (MET)

Diagnosis. The readies are held at 0 during a core reset straight from the core reset synchronizer, so the path launches on the ``clk`` edge at 10 ns and must leave before the ``axi_clk`` edge at 20 ns with 8.0 ns outside. That leaves 1.7 ns for three cells and the port buffer, whatever the placement. Gating the readies with the AXI slave's own synchronized copy of the core reset, or registering them, would remove the path. It is an RTL change in the AXI slave. The next endpoint is ``u_page_table.promise_valid[3]`` at +1.03 ns.

place-04: AXI readies
---------------------

The AXI slave now clears its readies from a register, and the page table takes one request every two cycles. With the tie sharing moved into the common load script, the run met the placement margin with nothing else changed. Global placement was at -0.797 ns (TNS -5.6 ns) before repair. The worst endpoints after placement are::

   u_page_table.promise_valid[0]/D          9.300    8.279    1.021 (MET)
   u_regs.u_roi_releases.value[31]/D        9.329    8.294    1.035 (MET)
   u_page_table.rows_outstanding[11]/D      9.364    8.308    1.056 (MET)

The AXI domain's worst path is +2.86 ns, and reset recovery from the core synchronizer is +4.04 ns.

Not checked in these runs: the clock tree and hold with real clocks, the fast corner, routing, extraction, the drop with the real workload, and flat timing into the quarters. The quarter's views come from its placed database, so the top's boundary timing will move once they come from the routed quarter.

``fbm_place.png`` is the placed top of place-04 (``make top-image``). The quarters show as their abstracts.
