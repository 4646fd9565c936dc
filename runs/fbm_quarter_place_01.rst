place-01: first placement and the scan-enable budget
====================================================

The first placement of the full quarter (``RETURN_DEPTH`` 14) met the +1.0 ns placement margin on every functional path, but its worst setup slack was +0.507 ns, on paths from ``scan_en`` to the scan enables::

   6.000    6.000 ^ input external delay
   0.006    6.006 ^ scan_en (in)
   0.481    6.486 ^ input119/X (sg13g2_buf_2)
   0.618    7.105 ^ place6253/X (sg13g2_buf_8)
   0.536    7.641 ^ place6250/X (sg13g2_buf_2)
   0.838    8.479 ^ place6249/X (sg13g2_buf_2)
   0.153    8.632 ^ g_bank[3].u_sram.read_data[31]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
  -0.561    9.139   library setup time
            0.507   slack (MET)

Diagnosis. The flow reads the SDC with ``scan_en`` and ``test_mode`` free, so that one session repairs functional and shift paths. It gave them the scan ports' 6.0 ns outside at the functional period, which leaves 3.7 ns for a tree of 2,817 scan enables. No mode times these paths that way. In ``func`` the pin is held at 0, and in ``shift`` it has 34 ns.

Fix. In the flow, ``scan_en`` and ``test_mode`` now start at the clock edge, which is still stricter than shift. Sign-off's modes keep 6.0 ns.

With that out of the way, the worst paths of place-01 were these:

.. list-table::
   :header-rows: 1

   * - Path
     - Logic levels
     - Slack
   * - SRAM ``A_CLK`` to ``A_DOUT`` to ``g_bank[3].u_sram.read_data[5]``
     - 0
     - +1.188
   * - ``rst_n`` to reset pins (recovery)
     - buffer tree
     - +0.854
   * - ``g_bank[*].u_sram.read_data`` to ``scan_out[1]``
     - 0
     - +2.037

The SRAM path is 7.90 ns of clock-to-output with the late derate, 0.15 ns of wire and 0.46 ns of scan-flop setup. Its 0.15 ns of wire showed that the read registers did not sit at their pins, which place-02 took up. Hold, with ideal clocks, failed by 0.47 ns on ``u_writer.write_data`` to the SRAM data inputs, as the plan expects. It is left to hold repair after the clock tree.
