Top wk-h: the timeout passes over entries that the ROI intake names
===================================================================

Release 1.6 changes the top's RTL in one place. An ROI that its intake had accepted within 30 us of its event's frames could still find no entry, because it waited in the intake behind ROIs whose quarters had no work space while the timeout reclaimed its entry. With the reset values the reclaim comes 31.4 to 32.3 us after the last beat, so a backlog of about 200 cycles at the intake's head was enough. The page table now compares the event of every entry with the four ROIs that the intake holds, and the timeout passes over every entry that one of them names (``fbm_page_table``, ``named``). The intake gives the page table its four places and their valid flags. Nothing else changes, and the quarter is the one of release 1.5.

The working build wk-h is a copy of wk-g, so only the stages whose inputs changed ran again: the top from its synthesis on, at 8 threads (``make top-final``, 07:30 to 09:20).

Test
----

The bench run ``age`` now starts with the case that lost the entry. fs0 writes event E and twelve later events back to back, the ROIs of the twelve are offered from 2,648 cycles after E's last beat and the ROI of E (row 0) from 2,940. On release 1.5's RTL the ROI of E was accepted at 2,947 cycles, was still waiting when its entry was reclaimed, and found no entry. The lines below are from a Verilator build of the final bench against release 1.5's RTL (``+test=age +seed=7``)::

   FAIL 38095 ns [age] row 0 of event 48949 in quarter 0 never left, its ROI accepted 2947 cycles after the last beat
   FAIL 39085 ns [age] ROI_CLAIMS, ROI_UNMATCHED and TIMEOUTS rose by 12, 1 and 1 around a late ROI behind twelve claims, 13, 0 and 0 expected
   FAIL 85745 ns [age] 2 of 98 rows waiting behind go_ready had not left 609 cycles after it returned
   FAIL 87225 ns [age] ROI_CLAIMS, ROI_UNMATCHED and TIMEOUTS rose by 6, 1 and 2 around a late ROI behind go_ready held low and an unnamed event, 7, 0 and 1 expected

All 12 failures of that run fall in the new case, and the rest of ``age`` passes on the old RTL. On the new RTL, in the same bench as a run of its own before it was moved into ``age`` (sign-off allows at most 12 bench runs), the ROI of E is looked up 3,246 cycles after the last beat and its row leaves at 3,434 cycles. The second case holds ``go_ready`` low from 2,600 to 3,500 cycles after the last beat of another event, whose ROI (accepted at 2,900) must still wait past the latest reclaim, and whose rows leave at 3,891 cycles. An event of fs1 that no ROI names is reclaimed beside it, between the reads at 3,162 and 3,182 cycles, within the Register map's window of 3,137 to 3,236.

The first join put the new case after the age sweeps, and its power-on reset then met an AXI read response in flight, and its events met the model's records of the sweeps' events. The case now comes first, with its own range of event numbers and 20 idle cycles at its end.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - wk-g-8 (release 1.5)
     - wk-h-1
   * - cells at synthesis, quarters aside
     - 36,527
     - 39,931
   * - page table in ``make top-unit-sizes``
     - 16,819 cells
     - 21,523 cells
   * - setup after placement
     - +1.053
     - +1.121
   * - setup after the tree
     - +1.039
     - +0.946
   * - setup after global route
     - +0.573
     - +0.552
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup and hold routed, before the ECO (flow)
     - +0.756 / -0.059
     - +0.820 / -0.068
   * - ECO rounds
     - 151 and 12 hold cells, 1 clock leaf buffer
     - 154 hold cells and 1 fanout buffer, then nothing to repair. No clock pin over 140 ps at the typical corner
   * - final setup and hold (flow)
     - +0.738 / +0.050
     - +0.815 / +0.045

Slack is in ns, setup at the slow corner and hold at the fast corner. The comparators sit in the page table at the middle of the band, where wk-g's global route overflowed before the Metal3 adjustment. The global route of wk-h-1 converged with no overflow, and its first report showed one unit of overflow in each direction, over the page table's entry events and the capture FIFO of quarter 0, which the extra iterations removed.

The own checks on wk-h-1 pass: stage margins (+1.121, +0.946, +0.552, +0.815 ns), flat timing (setup +0.815 ns at ``u_page_table.stage_hit[15]`` into a page gate, hold +0.045 ns at the fast corner, boundary paths +1.442 / +0.062 ns), the floorplan check, scan shift through all 8 chains (2,427 to 2,430 flops each, every one shifting exactly), the four-state checks on the RTL and the netlists, and the power sources check.

Sign-off
--------

Four attempts at the top's sign-off were stopped early, each by a cause that could be read at once:

* The new case as a run of its own failed ``design``, because sign-off allows at most 12 bench runs::

     fail bench/runs: 13 runs (at most 12)

* The run after that failed LVS on one item, and did so again later::

     error inside/fbm_quarter: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

  The quarter's sign-off report lists its inputs with their hashes. Its bench is the top's bench around ``u_quarter0``, so ``rtl/fbm.sv``, ``rtl/fbm_page_table.sv``, ``rtl/fbm_roi_intake.sv`` and ``tb/fbm_tb.sv`` are among them, and the quarter's GDS had been streamed again in wk-g after that report was written. The quarter's sign-off was therefore run again in wk-h.
* The case joined after the age sweeps failed ``gatesim`` on ``age`` (see above).
* A run without ``--record`` was stopped, since ``record`` compares with release 1.5's figures.

The fifth top run (``--record``, 9 cores, beside the quarter's run on 6) passed 26 checks, gave the LVS error above again, because the quarter's run had not yet passed its LVS when the top's LVS ended, and was ended by a stop of the machine before DRC and ``record``. The quarter's run ended with SIGNOFF PASS (29 checks, 8,026 s, bench 15 of 15 items, ``record`` 17 of 17 within the limits of release 1.5's figures, which it equals). The bench compiles took 20 to 40 minutes each with both runs side by side.

The sixth top run, ``signoff run signoff/fbm.toml -j 13 --record``, on the same databases and with the quarter's new report in place, took 5,076 s to its last check::

   PASS  lvs          10 of 10 items passed, 2388 s
           note: black boxes, not checked inside: fbm_quarter (passed in .../signoff/fbm_quarter/report.json)
   PASS  mutants      2 of 2 items passed, 3431 s
   PASS  ir           2 of 2 items passed, 3634 s
   PASS  drc          3 of 3 items passed, 5076 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fbm: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote the run's 16 figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - wk-g-8 (release 1.5)
     - wk-h-1
   * - ``synth_cells``
     - 36,527
     - 39,931
   * - ``cell_area_um2``
     - 1,031,967
     - 1,075,447
   * - ``wire_length_um``
     - 4,042,660
     - 4,358,614
   * - ``setup_slack_ns`` / ``hold_slack_ns``
     - +0.738 / +0.045
     - +0.815 / +0.045
   * - ``power_mw`` (workload, typical corner, quarters included)
     - 89.44
     - 90.39
   * - IR drop, VDD / VSS
     - 0.387% / 0.369%
     - 0.404% / 0.375%

The survivors of ``mutants`` are those of release 1.5 (6 in the register read mux, 99 in the bank arbiter of ``u_quarter2``). Coverage is 99.8% of lines and 98.7% of branches.

In wk-g-8 the main and the extra rules left no marker. Here the extra rules leave one, ``M4.d`` (Metal4 area under 0.144 um2), on a 0.2 x 0.57 um Metal4 patch inside ``u_quarter3`` at (3781.58, 24.63). Sign-off does not count it, because the quarter is checked as a black box on the strength of its own passing run. The layout that sign-off checks at the top (``drc/checked.gds`` of the run) holds only part of the quarter's metal, and the via stack that the patch extends is not in it. In the merged GDS (``build/fbm/final/final.gds``) the patch joins the Metal4 of a Via3 and a Via4, about 0.146 um2 together by the shapes' coordinates, and the quarter's own DRC passes on the same shapes. The kit's deck (``run_drc.py``, flat, all rules but density), run once on a 40 x 40 um window around the marker cut from each GDS, found no marker more than 1.5 um inside the window's edges in the merged GDS, and this one ``M4.d`` marker in ``checked.gds``. The cutting and counting were done by hand and are not in the tree.

``make handoff`` then ran on wk-h from a clean tree at commit ``07456e7`` and wrote 38 files into ``build/handoff/``, with the top's timing summary in both modes at all three corners (shift, fast corner: hold +0.0447 ns).

Clock pins at the typical corner
--------------------------------

Sign-off judges register clock pins, and the last ECO round found none over 140 ps at the typical corner. ``make top-clock-pins`` reads the same extraction and lists every input pin on a clock net over 150 ps, tree cells, clock gates and quarter pins included::

   typical corner: 11 of 11970 clock net input pins over 150 ps
   u_quarter3/clk	fbm_quarter	338.8
   u_quarter0/clk	fbm_quarter	296.8
   delaybuf_44_core_clk/A	sg13g2_buf_16	275.9
   delaybuf_194_core_clk/A	sg13g2_buf_16	238.7

The two quarter pins each share an ``sg13g2_buf_4`` leaf (``clkbuf_leaf_52_clk`` and ``clkbuf_leaf_69_clk``) with the delay buffer that leads to the next quarter's pin. The rest are four clock gates of the page table's frame event slots (202 to 209 ps), one inverter load (202 ps) and two leaf buffers (152 ps). In wk-g-8 the four quarter pins had 180 to 311 ps. Nothing was changed for this in wk-h.
