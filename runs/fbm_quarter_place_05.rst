place-05 and place-06: SRAM tie pins and the spine width
========================================================

place-04 left slew violations on the SRAMs' tied inputs::

   g_bank[0].u_sram.u_macro/A_BIST_DIN[8]    0.60    1.29   -0.69 (VIOLATED)
   g_bank[0].u_sram.u_macro/A_BIST_EN        1.00    1.25   -0.25 (VIOLATED)
   g_bank[2].u_sram.u_macro/A_BIST_DIN[63]   0.60    0.63   -0.04 (VIOLATED)

Diagnosis. The floorplan gave each tie cell eight loads in instance-name order, which suits the reset pins of one register but strings eight SRAM pins along some 90 um of pin edge. The tie output is weak, and ``repair_design`` does not buffer a constant net.

Fix (place-05). Every SRAM pin that is tied off gets its own tie cell, and only flop pins share. The tie cells went from 406 to 1,165, and ``place.drv`` came out empty, with no slew, capacitance or fanout violation left.

The spine had been sized from the cell area after scan with 4% added for placement. Placement in fact added 8.5% (port buffers, the fanout-8 trees of ``scan_en``, ``rst_n`` and the clock gate enables, and repair), so place-05 placed at 58.3%.

Fix (place-06). The floorplan now adds the measured 8.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-04
     - place-05
     - place-06
   * - Outline
     - 950.40 x 1591.38 um
     - 957.12 x 1591.38 um
     - 969.60 x 1591.38 um
   * - Spine
     - 266.90 um
     - 273.62 um
     - 286.10 um
   * - Cell area at placement
     - 267,170 um2
     - 272,238 um2
     - 271,859 um2
   * - Utilization at placement
     - 58.5%
     - 58.3%
     - 55.8%
   * - Slew, capacitance and fanout violations
     - 13
     - 0
     - 0
   * - Worst setup slack
     - +1.708
     - +1.701
     - +1.700
   * - Worst hold slack (ideal clocks)
     - -0.502
     - -0.502
     - -0.628

In place-06 the worst setup paths are the SRAM reads (+1.70, no logic), then reset recovery from ``rst_n`` (+1.76). The worst logic path is ``g_lane[0].u_buffer.head[0]`` to ``u_return.qr_data[46]`` at +2.96, with 15 gates: the one-hot word select of the return buffer maps to a chain of AND-OR gates, and its last two gates drive long wires to the return mux with 0.93 and 1.25 ns of delay. ``u_writer.write_valid`` to ``g_lane[1].u_lane.queue_event`` also has 15 gates, at +3.14. Neither needs an RTL change at this margin, but both are the first to watch once the clock tree and routing take their share. The floorplan check passes on place-06.

The picture of place-06 (``fbm_quarter_place.png``) shows the south end of the spine, about 200 um, nearly empty. The frame writer is small, and the lanes, return buffers and north port registers pull most cells north of the middle, so the north half of the spine is denser than 56%. This is the first place to look for congestion at global route.

Not checked in these runs: hold after the clock tree, the fast corner, routing, extraction and static IR drop.
