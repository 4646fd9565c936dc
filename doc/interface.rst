Fribourg-FBM interface
======================

Fribourg-FBM (top module ``fbm``) buffers the frames of four detector quarters and sends out the rows that region-of-interest (ROI) requests select. This page gives what is seen at its ports and registers, enough to verify the block from. The floorplan, the pipeline and the derived sizes are in the plan.

Every functional interface is valid/ready. A transfer happens on a rising edge of the interface's clock where valid and ready are both 1. A source holds valid, and every field, stable from the cycle that it raises valid until the transfer. Words are 64 bits and beats are 128 bits. Bit 0 is the first pixel.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 100 MHz
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 50 MHz. It is ``clk`` divided by two outside the block, and its rising edges coincide with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low. It reaches the core through a synchronizer on ``clk``, four edges later
   * - ``axi_rst_n``
     - in
     - AXI reset, active low. It reaches the AXI4-Lite slave through a synchronizer on ``axi_clk``, two edges later

``rst_n`` resets the ROI intake, the page table, the free-page maps, the gather sequencer, the output merge, the register file and all four quarters. The SRAM contents are not cleared. ``axi_rst_n`` resets only the AXI4-Lite slave. The register file keeps its values through an AXI reset.

Each reset is synchronized in both directions, so the reset inside the block changes only at a rising edge of its own clock, when it is asserted as well as when it is released. Both clocks must run while a reset is held. We count the first edge of the reset's clock that samples the port at its new level as edge 1:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Block's reset changes after edge
     - First edge in or out of reset
   * - ``rst_n``
     - ``clk``
     - 4
     - 5
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2
     - 3

Up to and including the edge after which the block's reset changes, the block runs as before. A transfer in those edges is accepted normally, and the reset then clears what it left behind.

No port accepts a transfer while the logic behind it is in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 whenever ``axi_rst_n`` is low, as the AXI protocol requires, because the port masks them directly. ``fsN_ready``, ``roi_ready`` and ``go_valid`` are 0 at every ``clk`` edge from edge 5 of a core reset through edge 4 of its release. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 at every ``axi_clk`` edge from edge 3 of an AXI reset through edge 2 of its release. They are also 0 at every ``axi_clk`` edge after edge 4 of a core reset, and through the second ``axi_clk`` edge after edge 4 of its release. The slave raises a ready one cycle after it sees an offer, so the earliest AXI accept is at edge 4 after an AXI release, and at the third ``axi_clk`` edge after edge 4 of a core release. On the other ports the first transfer after a reset can be accepted in the first cycle in which the ready is 1.

The minimum lengths are:

* ``rst_n`` low for at least 4 cycles of ``clk``. The synchronizer can lose the edge next to each transition to its setup and hold window, so 4 cycles leave at least two edges that sample the reset low. The AXI slave needs two, because its view of the core reset must overlap the core's own reset without a gap.
* ``axi_rst_n`` low for at least 3 cycles of ``axi_clk``, which leaves at least one edge that samples it low. The slave is cleared at that edge, and a response from the core that was already on its way ends before the slave can accept again.

In scan shift (``test_mode`` and ``scan_en`` = 1) both synchronizers are bypassed, so the resets act directly, and every clock gate is open.

Frame streams
-------------

There are four frame streams, ``fs0_`` to ``fs3_``, one for each quarter. Stream N is written only into quarter N.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fsN_valid``
     - in
     - Beat offered
   * - ``fsN_ready``
     - out
     - Beat accepted
   * - ``fsN_data[63:0]``
     - in
     - Frame word. Beat w of a frame is word w of its page
   * - ``fsN_event[15:0]``
     - in
     - Event number, taken from the first beat of a frame. It is ignored on the other beats
   * - ``fsN_last``
     - in
     - Last beat of the frame. A correct frame has exactly 128 beats, with ``last`` on beat 127 only

A quarter starts a frame only when it holds a free page and an entry credit, so ``fsN_ready`` is 0 before the first beat of a frame until both are there, and it is never 0 inside a frame. Under full load a new frame can start in the cycle after the previous one's last beat. A frame ends at its beat with ``last`` or at beat 127, whichever comes first.

Framing errors are handled as follows, and each is counted once in ``FRAME_ERRORS``:

* ``last`` before beat 127. The frame ends at that beat and its page is freed. The event keeps no page of that quarter. The next beat starts a new frame, whose event is read again.
* No ``last`` on beat 127. The frame ends at beat 127 and its page is freed. Later beats are accepted and dropped, up to and including the next beat with ``last``. The beat after that starts a new frame.

A frame whose event already has a page of the same quarter (the event number was sent twice) is written into its own page and freed when it ends. The page that the event already had is kept. It is counted in ``DUPLICATE_FRAMES`` while the entry still holds a page of that quarter, claimed or not. A frame that joins an entry whose page of that quarter has already been read and freed is not a duplicate, and is freed when it ends.

ROI requests
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``roi_valid``
     - in
     - Request offered
   * - ``roi_ready``
     - out
     - Request accepted
   * - ``roi_event[15:0]``
     - in
     - Event number
   * - ``roi_quarter_mask[3:0]``
     - in
     - Bit N selects quarter N
   * - ``roi_row_mask[15:0]``
     - in
     - Bit R selects row R of each selected quarter

ROIs arrive in any event order, up to 30 us after the event's frames. Each accepted request is looked up by its event number in the page table, in the order accepted. A request that names quarters is looked up once each of them has room for more claimed work, and its outcome is decided at the lookup. The timeout passes over every entry whose event a request in the intake names, from the edge at which the request is accepted until its lookup, so the entry is still there at the lookup however long the request waits (with ``go_ready`` held at 0, for example). It has exactly one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - No entry holds the event
     - Dropped
     - ``ROI_UNMATCHED``
   * - The entry is already claimed
     - Dropped. A second ROI and a release are treated alike
     - ``ROI_DROPPED``
   * - Quarter mask or row mask is 0 (release)
     - Every page of the entry is freed and the entry is freed. A page still being written is freed at the end of its frame
     - ``ROI_RELEASES``
   * - Otherwise (claim)
     - The entry is claimed and its rows are sent
     - ``ROI_CLAIMS``

At a claim, each quarter is treated on its own:

* Outside the quarter mask: its page leaves the entry at once and is freed (at the end of its frame if it is still being written).
* Named, with a complete page: the selected rows of that page are sent.
* Named, with a frame in progress: the selected rows are sent after the frame ends. Other quarters, later ROIs and later rows of the same quarter are not held up, however long the frame source pauses. If that frame ends in a framing error, no row of that quarter is sent, its page is freed and the frame counts in ``FRAME_ERRORS`` only.
* Named, with no page: nothing is sent for that quarter, and ``QUARTERS_MISSED`` counts it. A frame of the event that starts in that quarter after the claim, while the entry lives, is written and freed when it ends.

A page is freed as soon as the last of its selected rows has been read from the SRAM. An entry is freed when none of its pages is held and no row of it is still to be read. A frame that starts after its event's entry has been freed (a quarter that lags behind a short claim, for example) opens a new, unclaimed entry, which only a release or the timeout frees. With ``TIMEOUT_ENABLE`` at 0 such a page is held until a release names its event, so the timeout must stay enabled in normal use.

Gather output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``go_valid``
     - out
     - Beat offered
   * - ``go_ready``
     - in
     - Beat accepted
   * - ``go_data[127:0]``
     - out
     - Beat b of row r carries words 8r+2b (bits 63:0) and 8r+2b+1 (bits 127:64) of the page
   * - ``go_event[15:0]``
     - out
     - Event number of the ROI
   * - ``go_quarter[1:0]``
     - out
     - Quarter that the row comes from
   * - ``go_row[3:0]``
     - out
     - Row within the page
   * - ``go_beat[1:0]``
     - out
     - Beat within the row, 0 to 3

Every selected row of every served quarter leaves exactly once, as four beats in beat order. Beats of different rows may interleave, and the order of rows is free. A beat that is offered stays offered, unchanged, until it is taken.

Throughput under full write load on all four frame streams, and latency with no frame being written, both with ``go_ready`` held at 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
   * - Rows spread over the quarters
     - One row every 4 cycles (the output's own rate)
   * - All rows in one quarter
     - One row every 6 cycles or better
   * - First word of the first selected row, with no other ROI, row or frame in flight
     - Leaves within 14 cycles of the ROI handshake, counted from the handshake edge to the ``go_`` handshake edge

AXI4-Lite slave
---------------

The slave has a 12-bit address and 32-bit data, and runs on ``axi_clk``. It takes one access at a time. A write is accepted when its address and its data are both offered, and ``s_axi_awready`` and ``s_axi_wready`` rise together for it. A read is taken while a lone address or data beat of a write waits. When a write (address and data both present) and a read are waiting in the same cycle, the write goes first. Byte strobes are honoured on every writable register. The address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out

The response is OKAY (0) for a mapped address, SLVERR (2) for an unmapped one (read data 0, write ignored), and SLVERR for an access that a core reset ended. A write to a read-only register is ignored and answered OKAY.

The registers live in the core domain. The slave passes each access to the core as a request of exactly one ``axi_clk`` cycle, raised at the edge that accepts the access. The core takes it at the next ``clk`` edge, and answers with a response of two ``clk`` cycles, which the slave sees exactly once, at the next ``axi_clk`` edge. The response is therefore offered one ``axi_clk`` cycle after the accept. An offered response is kept through a core reset, because AXI does not allow it to change. A reset of one domain alone has these outcomes:

* ``rst_n`` alone, with no access in progress: no response is produced. Accesses are refused (ready 0) until the core is out of reset.
* ``rst_n`` alone, with an access accepted before edge 4 of the core reset: the core takes the request before it is in reset. The access is performed and answered as it came (OKAY, or SLVERR for an unmapped address), even when the core reset asserts before the answer reaches the slave. A write performed this way is then cleared by the reset with the rest of the register file.
* ``rst_n`` alone, with an access accepted at edge 4 of the core reset (which is then also an ``axi_clk`` edge): the core is in reset when the request comes, so it never takes it. The access is ended with SLVERR, and a write is never performed.
* ``axi_rst_n`` alone, with no access in progress: nothing changes in the core.
* ``axi_rst_n`` alone while the slave holds an accepted access: the request was raised at the accept, so the core performs the access exactly once. A response that the master has not taken when ``axi_rst_n`` falls is dropped, because ``s_axi_bvalid`` and ``s_axi_rvalid`` are held at 0 by the port itself while it is low. No response comes after the reset for an access from before it.

Every access accepted by the slave gets exactly one response, unless ``axi_rst_n`` falls before the response is taken.

Register map
~~~~~~~~~~~~

Bits that a register's description does not name read 0, and writes to them are ignored. Counters are 32 bits and wrap. A write loads a counter with the written bytes. An event counted in the same cycle as the write is added to the written value, so no event is lost. The core reset clears every register to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4642_4D01
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Bit 0 ``TIMEOUT_ENABLE``. Other bits read 0
   * - 0x008
     - ``PRESCALE``
     - RW
     - 0x0000_003F
     - Bits 15:0. The age of every entry advances once every ``PRESCALE`` + 1 cycles. The prescaler starts at the core reset, and a write takes effect at once, so the next tick comes when the count since the last tick reaches the new value
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 0x0000_0032
     - Bits 5:0. An unclaimed entry whose age has reached ``TIMEOUT``, and whose event no ROI in the intake names, is reclaimed while ``TIMEOUT_ENABLE`` is 1. The age stays at 0 while a page of the entry is being written, so it counts from the end of the event's last frame. The entry is reclaimed within 4 cycles of the tick that brings its age to ``TIMEOUT`` when the page table has no other request, and within 16 cycles when others wait. Entries that expire together go one every two cycles when nothing else waits, and each within 12 cycles of the one before when others wait. Its pages are freed, a page still being written at the end of its frame. With ``TIMEOUT`` at 0 an unclaimed entry is reclaimed as soon as the timeout reaches it
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - Bits 5:0 entries holding an event. Bits 19:8 rows claimed and not yet read from the SRAM
   * - 0x014
     - ``FREE_PAGES``
     - RO
     - 32 in each byte after the credits settle
     - Byte N is the number of pages of quarter N that belong to no event (free map and the page held by the writer)
   * - 0x018
     - ``FREE_PAGES_LOW``
     - RW
     - 0x2020_2020
     - Bits 5:0 of byte N hold the lowest value of ``FREE_PAGES`` byte N since the core reset or since the byte was last written. Bits 7:6 of each byte read 0. From release 1.3
   * - 0x020
     - ``FRAMES``
     - RW
     - 0
     - Frames ended without a framing error, all quarters, duplicate frames included
   * - 0x024
     - ``FRAME_ERRORS``
     - RW
     - 0
     - Framing errors
   * - 0x028
     - ``DUPLICATE_FRAMES``
     - RW
     - 0
     - Frames whose event already had a page of that quarter
   * - 0x02C
     - ``ROI_CLAIMS``
     - RW
     - 0
     - ROIs that claimed an entry
   * - 0x030
     - ``ROI_RELEASES``
     - RW
     - 0
     - Releases that freed an entry
   * - 0x034
     - ``ROI_DROPPED``
     - RW
     - 0
     - ROIs and releases for an entry that was already claimed
   * - 0x038
     - ``ROI_UNMATCHED``
     - RW
     - 0
     - ROIs and releases with no entry
   * - 0x03C
     - ``QUARTERS_MISSED``
     - RW
     - 0
     - Quarters named by a claim that had no page of the event
   * - 0x040
     - ``TIMEOUTS``
     - RW
     - 0
     - Entries reclaimed by the timeout
   * - 0x044
     - ``ROWS_SENT``
     - RW
     - 0
     - Rows whose last beat has left on ``go_``

Any other address is unmapped.

``FREE_PAGES_LOW`` shows how close each quarter came to running out of pages, since a quarter with no free page holds ``fsN_ready`` at 0. A write loads bits 5:0 of each byte whose strobe is set, and from then on the byte follows ``FREE_PAGES`` byte N whenever that is lower. Writing 0x20 to a byte restarts its mark. ``FREE_PAGES`` reads 0 until the free lists load their first count, one cycle after a core reset, and the mark does not take that value, so the first access after a core reset reads 0x2020_2020 unless a frame has started since. An AXI reset leaves the mark as it is.

With the reset values the age advances every 64 cycles (0.64 us). The page table takes a frame's end report within 20 cycles of its last beat, and an unclaimed entry is reclaimed 49 to 50 ticks later, that is between 31.4 and 32.3 us after the last beat of the event's last frame. An ROI accepted within 30 us of the event's frames therefore finds its entry, whenever its lookup comes. When the quarters write an event together at full load, each page is reclaimed about 33.3 us after its frame started, earlier than the 41 us that 32 pages hold. When one quarter starts its frame of an event more than about 7 us after another, the other quarter's page is held for more than 41 us, so at full load that quarter can run short of pages.

Requests that meet
------------------

The page table takes one request at a time, and at most one every two cycles. Its requesters are the ROI intake (once every quarter that the ROI names has room for more claimed work), the frame starts and frame ends of each quarter, in the order of that quarter's frames, and the timeout. They take turns in the order ROI, quarter 0, 1, 2, 3, timeout, starting after the one taken last, and the ROI comes first after a core reset. A waiting requester is therefore taken within six of the table's requests (12 cycles), whatever the ROI rate or the other quarters send.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - One SRAM bank in one cycle
     - The frame write and one or both read lanes
     - The write is served. The two lanes alternate for the rest
   * - One page
     - A frame write and a read of the same page
     - Cannot meet. A claimed page that is still being written is read only after its frame ends
   * - One page
     - A release and the rows of a claimed entry
     - The release is dropped (``ROI_DROPPED``) and the rows are sent
   * - One entry
     - An ROI in the intake and the timeout
     - The timeout passes over the entry. The ROI claims it at its lookup, and the timeout does not reclaim a claimed entry
   * - One entry
     - An ROI handshake in the cycle in which the timeout's request is taken
     - The entry is reclaimed and counted in ``TIMEOUTS``, and the ROI finds no entry (``ROI_UNMATCHED``). One cycle earlier, the ROI is in the intake and keeps the entry
   * - One entry
     - A release and the timeout
     - Taken one at a time in the page table's turn. The first frees the entry and is counted (``ROI_RELEASES`` or ``TIMEOUTS``). A release that comes second finds no entry (``ROI_UNMATCHED``), and a timeout that comes second does nothing
   * - One event
     - Frame starts of several quarters, in one cycle or apart
     - They share one entry. Requests go through the page table one at a time, in its turn
   * - One event
     - A frame start and an ROI in the same cycle
     - Taken one at a time in the page table's turn. If the ROI comes first, the quarter's page joins the claimed entry and is freed at its frame end, and the quarter counts as missed if the ROI names it. If the start comes first, a named quarter's rows are sent after its frame ends
   * - One register
     - An AXI write and a counter event in the same cycle
     - The counter takes the written value plus the event
   * - One register
     - An AXI write of ``FREE_PAGES_LOW`` and a ``FREE_PAGES`` byte below the written byte in the same cycle
     - The byte takes the lower value, the count, so no low point is lost
   * - The AXI slave
     - A write and a read waiting together
     - The write goes first

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in every test mode. Bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1 while chains shift. Opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - Chain outputs

In functional use ``test_mode`` and ``scan_en`` are 0. Chain K runs through the top's own flops and then through chain K mod 2 of quarter K div 2.
