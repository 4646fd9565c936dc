Quarter place-07 to final-02: the second pass to GDS
=====================================================

This pass takes the fixes that the first sign-off run of final-01 called for through every stage, from the tech set-up on, with ``make quarter-final`` at 8 threads.

Changes
-------

* Port pins keep 1 um clear of every TopMetal1 strap. In final-01 the straps' via stacks at the edge rows shorted 20 Metal2 pins (M2.a, M2.b and two LVS shorts). ``place_ports`` now passes each strap's span to ``place_pins -exclude``::

     pins kept clear of 66 straps

* The per-layer table's capacitances are raised by 1/0.881, the ratio of estimate to extraction on the 2,774 nets over 100 um of final-01.
* The outline is sized for the routed utilization, with a growth of 18% over the scan netlist's cell area instead of 8.5% at placement::

     outline: 996.48 x 1591.38 um
     spine: 312.98 um between the pin edges
     utilization: 47.4 % now, 55.9 % planned

* The tree takes ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` on the branches and ``sg13g2_buf_4`` at the leaves. In final-01 the builder had chosen the 16-drive buffer about 960 times (43,500 um2, 13% of the cell area).
* A register that the builder hangs on a branch net gets its own leaf buffer. In final-01 ``g_bank[0].u_sram.read_sampled`` sat on a level-4 net 420 um from its driver, with 199.7 ps of clock slew at the typical corner::

     registers on branch nets given a leaf buffer: 2

* Slew and capacitance are repaired 15% under their limits at every stage, because the ECO reroute of final-01 left 8 slew and 5 capacitance pins over at sign-off.

Global route: hold cells on the worst setup path
-------------------------------------------------

grt-05 repaired setup to -0.005 ns and then hold, and ended at -0.199 ns. Three delay cells of the hold repair sat on the worst setup path, right after its launching register, because the same net also feeds an SRAM input that needs hold delay::

      2.372 ^ g_lane[0].u_lane.request_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      3.658 ^ hold6823/X (sg13g2_dlygate4sd3_1)
      4.491 v hold6824/X (sg13g2_dlygate4sd3_1)
      5.384 ^ hold6825/X (sg13g2_dlygate4sd3_1)
     11.683 v g_lane[0].u_lane.queue_event[21]$_DFFE_PP_/D
     -0.199   slack (VIOLATED)

Fix: the stage repairs setup again after hold, by sizing, to the +0.3 ns margin of the global route, and then checks hold once more. grt-06 ended at +0.423 ns with hold +0.084 and +0.017 ns, with 111 hold cells and no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow / fast
     - Note
   * - place-07
     - +1.612
     - (ideal clocks)
     - 12,895 cells
   * - cts-04, before repair
     - +1.366
     - -0.860 / -0.392
     - 43 delay buffers of the latency balancer
   * - cts-04
     - +0.836
     - +0.049 / +0.041
     - 350 hold cells
   * - grt-05
     - -0.199
     - +0.084 / +0.017
     - hold repaired last
   * - grt-06
     - +0.423
     - +0.084 / +0.017
     - setup repaired again after hold

The area of the tree fell from 43,800 to 35,500 um2. Of that, 23,400 um2 are still 16-drive buffers: 35 roots of the gated trees, 43 delay buffers of the latency balancer and 480 buffers named ``*__f_*`` on the last level of the builder's top tree. The builder takes all three from the root buffer (``LatenciesBalancer::createDelayBuffer`` takes the root buffer's master), so a smaller root buffer would shrink them. That change was not made in this pass, since the top was already being built on this tree.

Detailed route and ECO
----------------------

drt-02 ended with no router violation after three antenna rounds (36, 4 and 3 violations, then none). Extracted, it read +0.232 ns of setup and -0.054 / -0.036 ns of hold, with 22 electrical violations, most on nets that had taken a router's diode::

   u_return.qr_data[75]$_DFF_P_/D          2.51    3.42   -0.91 (VIOLATED)
   g_bank[3].u_sram.u_macro/A_DIN[50]      0.60    0.96   -0.37 (VIOLATED)

eco-02 repaired them (19 buffers, 5 resized, 57 hold cells) but then legalized freely. Every cell moved a little, 699 nets lost their wires, and the incremental global route stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Fix: the ECO locks every unchanged cell around detailed placement. eco-03 rerouted 170 nets with no router violation, and final-02 read +0.357 ns of setup and +0.092 / +0.029 ns of hold.

Sign-off
--------

The second whole run of final-02 (``signoff run signoff/fbm_quarter.toml``, recorded in ``runs/signoff.csv``) gives::

   SIGNOFF OPEN fbm_quarter (not signed off): 28 passed; open: electrical

The shorts at the edge pins, the antenna, the clock pin slew, the netlist that Yosys could not read and the DRC and LVS markers of final-01 are gone. A first run of final-02 also found 8 nets without parasitics and could not run power and IR (``instance scan_out\[1\]_scan_buffer:A not found``), because names with a bracket inside were escaped in the netlist and not in the SPEF. The final stage now turns such brackets into underscores (8 names). The figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - final-01
     - final-02
   * - Setup, slow, sign-off
     - +0.806
     - +0.357
   * - Hold, sign-off
     - +0.050
     - +0.048
   * - Power (workload)
     - not run
     - 15.07 mW
   * - Static IR drop, VDD / VSS
     - not run
     - 0.04% / 0.04%
   * - Slew / capacitance pins over
     - 8 / 5
     - 4 / 2
   * - Cell area, utilization of the final layout
     - 326,000 um2, 66.9%
     - 321,615 um2, 60.7%

The project's checks on the same build:

* stage margins: +1.612, +0.836, +0.423 and +0.357 ns, each loss covered (PASS)
* layer RC correlation: capacitance 1.033 of extraction in total and 1.064 by the median (pass), slack within 0.3 ns at 99 of the 100 worst endpoints and -0.403 ns at ``u_return.qr_data[126]``, a net that took an antenna diode in detailed route (FAIL). The slack side reads the routed database before the ECO, because the ECO repairs exactly the worst paths (against the final run, two endpoints moved by up to 1.63 ns for that reason)
* clock arrivals: every port register within 0.5 ns of the mean (+0.403 ns worst at the slow corner)
* floorplan on the final layout: utilization 60.7% against 56 +/- 3% (FAIL)
* scan shift through both chains on the final netlist (PASS)

Open: the four slew and two capacitance pins, the utilization (a smaller root buffer for the tree), and the one RC endpoint.
