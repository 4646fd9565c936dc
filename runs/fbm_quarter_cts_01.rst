cts-01: first clock tree, and SRAM input slew at the fast corner
=================================================================

The first tree stage built the tree from place-06 with clusters of at most 8 sinks, a cluster diameter of 50 um and a buffer every 100 um, read the SDC again for the port budgets and repaired setup and hold with the slow and fast corners loaded. Before repair, with the built tree::

   setup slow wns 1.464 tns 0.000
   hold slow wns -0.709 tns -31.540
   hold fast wns -0.227 tns -18.305

Hold repair placed 303 delay cells on 255 endpoints, mostly the SRAM data inputs and the scan paths between the read registers (``g_bank[*].u_sram.read_data[*]/SCD``), whose clock comes through the bank's gated ``read_clk``. After repair the stage left 17 slew violations on ``A_DIN`` pins::

   g_bank[2].u_sram.u_macro/A_DIN[22]      0.38    0.52   -0.14 (VIOLATED)

Diagnosis. The limit of 0.38 ns is the fast corner's, which the placement stage had not loaded. The net is the write data for bank 2, driven by one ``sg13g2_buf_16`` at the frame writer (y = 130 um) up to the SRAM pin at y = 1,047 um, with 0.20 pF of wire.

Fix. The stage now runs ``repair_design`` with both corners loaded before timing repair, and once more after hold repair, followed by a second hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01, first
     - cts-01, repaired slew
   * - Setup slack, slow
     - +1.464
     - +1.464
   * - Hold slack, slow / fast
     - +0.069 / +0.049
     - +0.069 / +0.049
   * - Slew, capacitance and fanout violations
     - 17
     - 0
   * - Hold cells
     - 303
     - 303

The tree is large for its sinks. All its buffers are ``sg13g2_buf_16``, because the builder took it as root, sink and characterization buffer (CTS-0049 to CTS-0051), and each gated slot clock of the return buffers (64 sinks) gets about 23 of them. After global route the quarter holds 1,019 of these buffers (46,222 um2), nearly all of them in the tree, and the tree stage takes the utilization from 55.8% at placement to 66.3%. A buffer list without ``sg13g2_buf_16`` was not tried.

Not checked in this run: clock slew at the typical corner and port skew, which are measured on the final layout.
