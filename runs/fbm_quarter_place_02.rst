place-02 to place-04: registers inside the SRAMs
================================================

place-02 stopped in detailed placement::

   Total Placement Failures:          1
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  g_bank\[3\].u_sram.read_data\[25\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis. After global placement, 55 cells lay entirely inside an SRAM, all of them read registers (``g_bank[*].u_sram.read_data``). Global placement stops at 10% overflow, and a cell that starts inside a large fixed macro feels little push to leave it. The register named above was 226 um inside the north-east SRAM, beyond the legalizer's reach of 500 sites. The registers of ``g_bank[1]`` had even drifted into the west column, pulled between their SRAM pin and the return buffers of both lanes. place-02 had also made the keep-outs placement blockages that overlapped the SRAMs. place-03 moved the blockages beside the SRAMs, and the 55 cells stayed where they were, with the same coordinates, so the blockages were not the cause.

Fix. Each ``A_DOUT`` bit drives exactly one register. The floorplan now places that register just outside the keep-out, level with its pin (the pins are 11.24 um apart), and holds it there through global placement. This is where the plan puts the read registers. It takes the wire off the SRAM read path, lightens the SRAM's load and sharpens the slew at the register.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-04
   * - Worst setup slack
     - +0.507 (``scan_en``)
     - +1.708
   * - SRAM read path slack
     - +1.188
     - +1.708
   * - SRAM clock to output, with its load
     - 7.902 ns
     - 7.663 ns
   * - Wire on the SRAM read path
     - 0.148 ns
     - 0.001 ns
   * - Register setup (input slew)
     - 0.462 ns
     - 0.336 ns
   * - Cells inside an SRAM after global placement
     - not counted
     - 0
   * - Detailed placement
     - legal
     - legal

The clock-to-output, wire and setup figures of the second column are read from place-06, whose read registers are placed the same way.

place-04 still had 13 slew violations, all on tied SRAM inputs (``A_BIST_DIN``, ``A_BIST_MEN`` and others, up to 1.29 ns against 0.60 ns), which place-05 took up.
