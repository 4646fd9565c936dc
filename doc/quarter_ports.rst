Quarter ports
=============

``fbm_quarter`` is placed four times. Its frame stream enters on the south edge and every other port except the clock, the reset and scan leaves on the north edge, towards the top's band. Every quarter port is registered inside the quarter, and every top port that faces a quarter is registered inside the top, so each path across the boundary runs from flop to flop and takes one cycle. A loop across the boundary (a request and its answer) therefore takes four edges, which the credits below cover. All signals are on ``clk``. Pulses are one cycle long.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Core reset from the top's synchronizer, active low, a timed signal
   * - ``fs_valid``, ``fs_ready``, ``fs_data[63:0]``, ``fs_event[15:0]``, ``fs_last``
     - in, out, in, in, in
     - Frame stream, as ``fsN_`` of the top
   * - ``pg_page_valid``, ``pg_page[4:0]``
     - in
     - Pulse: a free page for the frame writer. The top sends one only while the writer holds none
   * - ``pg_credit_valid``
     - in
     - Pulse: an entry credit for the frame writer. The top sends one only while the writer holds none
   * - ``fe_start_valid``, ``fe_start_event[15:0]``, ``fe_start_page[4:0]``
     - out
     - Pulse: a frame has started (its first beat was accepted) in this page. The writer's page and credit are used up
   * - ``fe_done_valid``, ``fe_done_page[4:0]``, ``fe_done_error``
     - out
     - Pulse: the frame in this page has ended and its last word is in the SRAM. ``fe_done_error`` marks a framing error. It comes at least one cycle after the frame's ``fe_start_valid``, and can coincide with the next frame's start
   * - ``gc_valid``, ``gc_lane``, ``gc_page[4:0]``, ``gc_row[3:0]``, ``gc_event[15:0]``
     - in
     - Pulse: a row command for lane ``gc_lane``. The top sends one only with a command credit of that lane
   * - ``rd_valid[1:0]``, ``rd_page[9:0]``
     - out
     - Pulse per lane L (``rd_page[5L+4:5L]``): the last SRAM read of a row command of lane L has been made. Returns that lane's command credit. Both lanes can report in one cycle
   * - ``qr_valid``, ``qr_data[127:0]``, ``qr_event[15:0]``, ``qr_row[3:0]``, ``qr_beat[1:0]``
     - out
     - Return beat, sent only with a return credit. No ready
   * - ``qr_credit``
     - in
     - Pulse: one slot of the top's capture FIFO has been freed
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - Scan. ``scan_out`` is 0 until scan is inserted

Credits:

* Command credits: 4 per lane, held by the top and preloaded at reset. Each lane of the quarter queues up to 4 row commands and takes them in order.
* Return credits: 4, held by the quarter and preloaded at reset, one per slot of the top's capture FIFO for this quarter.
* Page and entry credit: the writer holds at most one page and one entry credit. After reset, and after each ``fe_start_valid``, the top sends a new page as soon as its free map has one, and a new entry credit as soon as the page table has a free entry that is not promised to another writer.

A row command reads the eight words of row ``gc_row`` of page ``gc_page`` (words 8r to 8r+7, two in each bank) and returns them as four beats, beat b holding words 8r+2b (bits 63:0) and 8r+2b+1 (bits 127:64), each tagged with ``gc_event`` and the row. Beats of one row leave in beat order. Rows of the two lanes may interleave.
