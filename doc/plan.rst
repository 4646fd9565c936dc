Fribourg-FBM specification
==========================

Fribourg-FBM (top module ``fbm``) is the frame buffer of the vertex-detector data concentrator. Four quarters (``fbm_quarter``, placed as ``u_quarter0`` to ``u_quarter3``) each take one 64-bit frame stream and write the frame of each event into a page of their SRAM. The top keeps a page table that maps an event number to one page per quarter. Region-of-interest (ROI) requests arrive later and in any order, and the top gathers the selected rows out through one 128-bit stream. A page is freed as soon as its last selected row has been read, or by timeout when no ROI comes. The block runs at 100 MHz in IHP SG13G2 and contains sixteen ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs.

What is seen at the ports and registers, with the outcome of each case where requests meet, is given in *Fribourg-FBM interface*. This note gives the design behind it: units, page rules, pipeline, clocks, resets, scan, budgets, floorplan, power and flow.

Sizes, counts and slacks in this note are planned or estimated unless a run is named with them, and the floorplan script recomputes the sizes from each synthesis.

Data flow
---------

A frame enters the quarter's frame writer on ``fsN_`` and is written one word per cycle into a page that the top handed to the writer in advance. The writer reports the frame's start and end to the top on ``fe_``, and the page table records the page under the frame's event.

An ROI enters the top's ROI intake and is matched against the page table. A claim loads the outstanding row counts and queues row commands for each named quarter in the gather sequencer. The commands go to the quarter on ``gc_``, where a read lane reads the eight words of the row from the banks, collects them in its return buffer and sends them as four 128-bit beats on ``qr_``. The top's output merge takes beats from the four quarters and drives ``go_``. Each lane reports on ``rd_`` when the last SRAM read of a row has been made, which lets the top count the page down and free it.

Page layout and bank interleave
-------------------------------

A quarter holds 32 pages of 128 words in four banks, each a 1024x64 single-port SRAM. The words of a page are interleaved across the banks:

* word w of page p is in bank ``w mod 4`` at address ``32*p + floor(w/4)``
* row r of a page is words ``8r`` to ``8r+7``, which puts two words of each row in each bank
* a page holds 16 rows of 512 binary pixels, with bit 0 of word 0 as the first pixel

A frame is written in word order, and the write therefore moves through banks 0, 1, 2, 3 and repeats, one bank per cycle. Under full write load each bank is busy one cycle in four and the other three banks are free for reads.

At full load a quarter fills a page in 128 cycles (1.28 us), and 32 pages hold about 41 us of frames, which covers the 30 us by which an ROI can be late.

Quarter units
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Frame writer
     - ``fbm_frame_writer``
     - Port register for ``fs_``. Holds one prefetched page and one entry credit and starts a frame only with both. ``fs_ready`` is then known before the first beat. Writes one word per cycle, checks the framing and reports frame start and frame done on ``fe_``. There is no skid buffer, because a skid buffer either lets ``fs_ready`` fall inside a frame or accepts a first beat before a page and a credit are held. ``fs_data`` and ``fs_event`` go straight into flops, and ``fs_valid`` and ``fs_last`` pass a few gates on their way to the ready, state and write registers, within the stream's 4.0 ns budget
   * - Bank arbiter
     - ``fbm_bank_arbiter``
     - For each bank and cycle the write wins, then the two lanes in turn. The decision drives the SRAM enables in the same cycle, from registered requests
   * - Banks
     - ``fbm_sram_1024x64`` (4)
     - SRAM wrapper and the read register at ``A_DOUT``. The wrapper ties ``A_DLY`` and the BIST pins, ties ``A_BM`` high for whole-word writes, and is the only place the macro is named
   * - Read lanes
     - ``fbm_read_lane`` (2)
     - Queue up to 4 row commands, read the eight words of a row in any bank order that avoids the write, and reserve return buffer space when a read is requested
   * - Return buffers
     - ``fbm_return_buffer`` (2)
     - ``RETURN_DEPTH`` words of 64 bits per lane, written by word index and read as 128-bit beats in beat order
   * - Return mux
     - ``fbm_return_mux``
     - Picks a complete beat from either lane for ``qr_``, when a return credit is held

Because the SRAM has a clock-to-output of about 7.3 ns at the slow corner, each ``A_DOUT`` bit goes straight into a flop placed at the pin. The bank mux of a lane comes after that register.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ROI intake
     - ``fbm_roi_intake``
     - Port register and a short queue, with a copy of its head in a register of its own
   * - Page table
     - ``fbm_page_table``
     - 36 entries, each with event, per quarter a page and a state, a claim flag and a 6-bit saturating age. Matched associatively on the event. Allocation, claim, release and reclaim go through one pipeline. Holds the age and timeout logic
   * - Free-page lists
     - ``fbm_free_list`` (4)
     - A 32-bit free map per quarter. Takes any number of frees per cycle and hands the lowest free page out on ``pg_``
   * - Gather sequencer
     - ``fbm_gather_seq``
     - One command generator per quarter, each with a queue of claimed work. Rows of one quarter alternate between its two lanes. Holds the command credits
   * - Output merge
     - ``fbm_output_merge``
     - A four-beat capture FIFO near each quarter that returns credits on ``qr_credit``, a round-robin pick at beat granularity, and the output register at the ``go_`` pins
   * - AXI4-Lite slave
     - ``fbm_axi_slave``
     - The ``s_axi_`` port on ``axi_clk``, one access at a time
   * - Register file
     - ``fbm_regs``
     - Control, timeout, prescaler, status and counters, in the core domain. From release 1.3 also the low-water mark of free pages of each quarter
   * - Wrappers
     - ``fbm_reset_sync``, ``fbm_clock_gate``
     - Reset synchronizer with a test-mode bypass (two stages, and two more on the core reset for the AXI slave's view), and the ``sg13g2_slgcp_1`` clock gate with its test enable

The 36 entries leave 32 for events when each of the four writers holds an entry credit, which matches the 32 pages of a quarter.

Size of the top
~~~~~~~~~~~~~~~

The requirements estimate 15,000 cells at the top. The top's netlist holds 39,931 cells at synthesis and 47,964 cells after placement, the quarters aside (run top wk-h-1), while the quarter holds 13,213 placed cells at ``RETURN_DEPTH`` 14 against its 16,000 (run quarter wk-g). We therefore plan the top from its function, unit by unit.

The table comes from ``make top-unit-sizes`` on the RTL of the top's build wk-h. It synthesizes the top with the liberty and don't-use list of the flow, keeps every unit as a module of its own and flattens it inside. Because ABC cannot optimize across a unit boundary, the total is 7.1% above the flow's flat netlist in cells (42,786 against 39,931) and 2.5% in area (721,953 against 704,380 um2). The flop count is the same in both (8,160). Cells exclude the four quarters, and area is at the slow corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - What sets the size
   * - Page table
     - 21,523
     - 2,927
     - 319,898
     - 36 entries of 56 bits (16-bit event, claim flag, 6-bit age, and per quarter a 5-bit page and a 3-bit state) make 2,016 flops. Each entry compares its event with the request in the match cycle and with the four ROIs that the intake holds, and has its own next-state, age and timeout logic for four page fields, and a 36-way mux reads the hit entry into the pipeline. The comparators against the intake are 144 of 16 bits, one for each entry and place. Four frame event queues of four 23-bit records add 368 flops, and the per-quarter read and clear maps of 32 pages add 256
   * - Output merge
     - 7,275
     - 2,745
     - 175,693
     - Four capture FIFOs, one per quarter, of four beats of 150 bits (128 data, 16 event, 4 row and 2 beat) make 2,400 flops, each FIFO with a four-way read mux. The output and skid registers hold 152 bits each
   * - Gather sequencer
     - 7,016
     - 1,444
     - 122,263
     - Four row generators, each with a queue of four 37-bit work items, a parked item that waits for its frame end and a current item, the rows left of that item, and for each lane a list of four commands in flight whose pages are counted down as their rows are read
   * - Register file
     - 3,601
     - 418
     - 48,562
     - Ten writable 32-bit event counters (320 flops) with byte-wise carry-select incrementers, the control registers, the low-water mark of free pages and the read mux
   * - Free-page lists (4)
     - 2,063
     - 180
     - 25,474
     - Per quarter a 32-bit free map that takes any number of frees per cycle, a lowest-free search and a free count
   * - ROI intake
     - 833
     - 188
     - 15,009
     - Port register and a queue of four 36-bit requests. A 36-bit head register, loaded at the same edge as the slot when the queue is empty, lets the page table's request start from a flop
   * - Top module
     - 165
     - 164
     - 8,041
     - The registers that face the quarters on ``fe_`` and ``rd_`` (frame start, frame done and row read done of four quarters)
   * - AXI4-Lite slave
     - 297
     - 88
     - 6,617
     - The request registers (address, write data and strobes), the read data register, the handshake state and the view of the core reset
   * - Reset synchronizers (2)
     - 20
     - 6
     - 417
     - Two stages each with the test-mode bypass
   * - Total
     - 42,786
     - 8,160
     - 721,953
     -

The page table, the output merge and the gather sequencer hold 86% of the area. The page table alone is 43% above the 15,000 cells estimated for the whole top, and the capture FIFOs and the per-quarter work queues come on top of it. Placement adds 20% to the synthesized netlist, nearly all of it buffers and tie cells. The planned size of the top is therefore 40,000 cells at synthesis and 48,000 placed, and that of the block about 101,000 placed cells (four quarters and the top), against the 79,000 of the requirements.

Quarter ports
-------------

All quarter ports are registered inside the quarter, and the top ports that face a quarter are registered inside the top. A path across the boundary therefore runs from flop to flop in one cycle, and a request and its answer take four edges. The credits below cover that loop. All signals are on ``clk``, and pulses are one cycle long. The frame stream enters on the south edge and the other ports leave on the north edge.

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
     - Pulse with a free page for the frame writer. The top sends one only while the writer holds none
   * - ``pg_credit_valid``
     - in
     - Pulse with an entry credit for the frame writer. The top sends one only while the writer holds none
   * - ``fe_start_valid``, ``fe_start_event[15:0]``, ``fe_start_page[4:0]``
     - out
     - Pulse when the first beat of a frame has been accepted into this page. The writer's page and credit are used up
   * - ``fe_done_valid``, ``fe_done_page[4:0]``, ``fe_done_error``
     - out
     - Pulse when the frame in this page has ended and its last word is in the SRAM. ``fe_done_error`` marks a framing error. It comes at least one cycle after the frame's ``fe_start_valid`` and can coincide with the next frame's start
   * - ``gc_valid``, ``gc_lane``, ``gc_page[4:0]``, ``gc_row[3:0]``, ``gc_event[15:0]``
     - in
     - Pulse with a row command for lane ``gc_lane``. The top sends one only with a command credit of that lane
   * - ``rd_valid[1:0]``, ``rd_page[9:0]``
     - out
     - Pulse per lane L, with its page in ``rd_page[5L+4:5L]``, when the last SRAM read of a row command of lane L has been made. It returns that lane's command credit. Both lanes can report in one cycle
   * - ``qr_valid``, ``qr_data[127:0]``, ``qr_event[15:0]``, ``qr_row[3:0]``, ``qr_beat[1:0]``
     - out
     - Return beat, sent only with a return credit. There is no ready
   * - ``qr_credit``
     - in
     - Pulse when one slot of the top's capture FIFO for this quarter has been freed
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - Scan. ``scan_out`` is 0 until scan is inserted

The credits are as follows:

* Command credits. The top holds 4 per lane, preloaded at reset, and each lane queues up to 4 row commands and takes them in order.
* Return credits. The quarter holds 4, preloaded at reset, one per slot of the top's capture FIFO for this quarter.
* Page and entry credit. The writer holds at most one page and one entry credit. After reset, and after each ``fe_start_valid``, the top sends a new page as soon as its free map has one, and a new entry credit as soon as the page table has a free entry that is not promised to another writer and has taken the writer's last start report. A quarter's queue of frame reports therefore holds at most three (the end of the previous frame, and the start and end of the current one), and the four places of the queue never overflow.

A row command reads the eight words of row ``gc_row`` of page ``gc_page`` and returns them as four beats. Beat b holds words 8r+2b (bits 63:0) and 8r+2b+1 (bits 127:64), tagged with ``gc_event`` and the row. Beats of one row leave in beat order, the rows of one lane in command order one after the other, and rows of the two lanes may interleave.

Page lifecycle
--------------

A page moves through free, held by a writer, being written, complete, claimed with rows outstanding, and free again. The design obeys the rules below. Each closes a case in which a page could leak, which would stop a frame stream after about 30 occurrences, or in which a page could be read after reuse.

#. A frame starts only when its writer holds a free page and an entry credit. Otherwise ``fs_ready`` stays low before the first beat. It does not fall inside a frame.
#. A frame start looks up its event. Starts of one event in several quarters, in one cycle or apart, share one entry, and go through the table in its turn order. A new event takes the writer's entry credit, and the top sends a fresh credit when an entry is free.
#. A second frame with the same event in one quarter does not replace the page record. The entry keeps its first page, ``DUPLICATE_FRAMES`` counts the frame, and the new page is freed at its frame end.
#. A frame that ends with a framing error frees its page at its end, and the event keeps no page of that quarter.
#. An ROI claims its entry at the match edge, and the timeout is blocked for an entry that the match has hit.
#. At the claim, the pages of quarters outside the quarter mask are freed, and each named quarter's row count is loaded with its number of selected rows.
#. A named quarter whose frame is in progress is served when the frame ends. Its work item waits in a parked place of the quarter's generator, outside the queue, so the generator's later items, the other quarters and later ROIs go on. A quarter writes one frame at a time, so at most one item of a quarter waits. The page table's decision on the frame's end report releases the parked item, and it is then served before the queue. The generator takes no new item until it has been, which is ordinary backpressure of work that can be served. If the frame ends in a framing error, the parked item is dropped when its turn comes, its rows count as read, and its page is freed then.
#. A named quarter with no page at the claim is counted in ``QUARTERS_MISSED``. A page of the event that starts in that quarter after the claim is written and freed at its frame done.
#. A page of a claimed entry is freed only when its row count reaches zero. The count falls on ``rd_``, which comes after the row's last SRAM read. A new frame therefore cannot overwrite a row that has not been read.
#. A page's row count is the number of its selected rows not yet commanded plus its commands in flight. The first part lives in the quarter's generator, and the second in the lane's flight list of four entries, which is also the lane's set of command credits. Every ``rd_`` and every command updates them in the same cycle, in each quarter and lane on its own, so reports from four quarters in one cycle are not lost. This relies on each lane returning ``rd_`` in command order, which the read lane guarantees.
#. A second ROI or a release for a claimed entry is dropped and counted in ``ROI_DROPPED``. An ROI or release with no entry is dropped and counted in ``ROI_UNMATCHED``.
#. A release for an unclaimed entry frees all its pages and the entry.
#. An unclaimed entry whose age reaches ``TIMEOUT`` is reclaimed while ``TIMEOUT_ENABLE`` is 1, and its pages are freed. The age stays at 0 while a page of the entry is being written, so the timeout counts from the end of the event's last frame, however long a frame takes. The timeout also passes over an entry whose event an ROI in the intake names, so an ROI accepted within 30 us of the frames finds the entry however long it waits for work space.
#. Wherever a rule frees a page that is still being written, the page is freed at its frame end.
#. An entry is free once none of its pages is held and no row of it is outstanding.

Page table pipeline
~~~~~~~~~~~~~~~~~~~

Requests reach the page table from the ROI intake, from each quarter's queue of frame reports (start and done, in arrival order) and from the timeout. They take turns round-robin in the order ROI, quarters 0 to 3, timeout, starting after the requester taken last, and the ROI comes first after reset. An ROI requests only while every quarter that it names has room in its generator. The pipeline has two stages:

* Match. The request's event is compared with all 36 entries, and the hit vector is registered. An ROI claims its entry at this edge, which blocks the timeout for it.
* Decide and write. The hit entry is read, the outcome is decided, and the entry, the free maps, the work queues and the counters are written. A new entry is written here too, one edge after its match.

A request enters the match only while the second stage is idle, so the table takes at most one request every two cycles. The match then reads registered entry state and needs no bypass from the second stage's decision. A row read that clears the last page of a claimed entry in the same cycle is seen by the match, so a request never revives an entry that is dying. Releases, unmatched and dropped ROIs need no gather, and one-beat frames with framing errors report every two cycles, so the load can reach one request every two cycles. The turn bounds the wait of each requester to six requests (12 cycles) whatever the others send, so a quarter's start report, and with it the writer's next entry credit, is never held up for long. An isolated ROI is matched at edge 1 and its first row command is in the ``gc_`` register at edge 2.

The page ownership rules are a memory protocol and are model-checked in Murphi (``make model``) with one model of the messages and one of the page table pipeline. The pipeline model follows the table's turn among its requesters (four at the model's two quarters), the parked item of each generator and the age held while a page of the entry is being written. The pipeline model, like the RTL, also holds the age at the edge at which a frame start joins the entry. The models, what they cover, what they leave out and the figures of their last run are given in the protocol model notes.

Latency
-------

The first word of a selected row must leave within 14 cycles of the ROI handshake when nothing contends. The planned pipeline leaves it at edge 12, two edges inside the bound.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered at that edge
   * - 0
     - ROI intake
     - ROI beat at the port
   * - 1
     - Page table
     - Tag match, and the claim
   * - 2
     - Gather sequencer
     - Entry read and first row command, in the top's ``gc_`` register
   * - 3
     - Quarter port
     - Row command
   * - 4
     - Read lane
     - Bank request
   * - 5
     - Bank arbiter
     - SRAM samples address and enable
   * - 6
     - Bank
     - Word 0 in the read register
   * - 7
     - Return buffer
     - Word 0
   * - 8
     - Return buffer
     - Word 1, which completes beat 0
   * - 9
     - Quarter port
     - Beat 0 in the ``qr_`` register
   * - 10
     - Top
     - Beat 0 in the capture FIFO near the quarter
   * - 11
     - Output merge
     - Beat 0 in the ``go_`` register
   * - 12
     - Output
     - Handshake with ``go_ready`` high

The latency is measured from the ROI handshake edge to the ``go_`` handshake edge, and the testbench reports it as ``FIGURE first_word_cycles``.

Throughput
----------

Both rates hold under full write load on all four frame streams, with ``go_ready`` held high. The testbench reports them as ``FIGURE spread_cycles_per_row`` and ``FIGURE single_cycles_per_row``, each over a steady window.

**Rows spread over the quarters.** ``go_`` carries one 128-bit beat per cycle and a row is four beats. The output therefore limits the rate to one row every 4 cycles. We meet it as follows:

* A quarter can supply one beat per cycle. Its two lanes read one word per cycle each, and its 4 return credits cover the four-edge credit loop. A single quarter can therefore fill the output alone.
* The merge picks round-robin, beat by beat, among the capture FIFOs that hold a beat. It does not leave the output idle while a beat waits.
* Each quarter's generator has a queue of claimed work. ROIs that each name one quarter in turn therefore keep all quarters busy, and the rate holds for them as well as for ROIs that name all quarters.

**All rows in one quarter.** The write takes one bank per cycle and leaves three free. The two lanes settle one bank either side of the write (bank b+1 and bank b+3 when the write is in bank b) and then follow it around the banks, one word per cycle each. The lanes then read two words per cycle, one row every 4 cycles between them, and the return port carries one beat per cycle, which is the same rate. The bound is one row every 6 cycles, and the gap of 2 cycles per row covers stalls on return buffer space and return credits. The rate reached depends on ``RETURN_DEPTH``, as derived below.

**Two lanes of one quarter.** Neither lane may hold the other's rows back. The rates above do not show this, because the return port sets them whichever lane it serves. We therefore state two bounds for a quarter that gathers alone, with ``go_ready`` held high and no frame being written in that quarter:

* Consecutive beats of one row leave at most 2 cycles apart. Each lane reads one word per cycle and completes a beat every 2 cycles, and the return mux alternates between the lanes whenever both hold a complete beat. This holds also when both return buffers are full after ``go_ready`` has been low. A mux that kept serving one lane would hold a beat of the other lane's row for up to about ``RETURN_DEPTH`` cycles.
* A 16-row ROI leaves its last beat within 14 + 6 x 16 = 110 cycles of the ROI handshake, that is, the latency bound followed by the single-quarter bound for each row. The testbench applies this after every core reset that it places inside a gather.

The bank arbiter's turn between the lanes has no bound of its own. The lanes settle on different banks either side of the write, so two lanes rarely ask for one bank in one cycle, and the lane that loses such a conflict loses one cycle.

Return buffer depth
-------------------

A lane reserves a slot when it requests a word and frees it when the word's beat leaves on ``qr_``. Under the schedule above, a slot is held for at least four cycles after its request (edges 5 to 9 of the latency table), plus the time the word waits for the other word of its beat and for the shared return port.

* **8 is the least depth.** A lane that follows the write starts the row at whatever bank the write phase gives it. In the worst phase, words 0 and 1 are read last, no beat can leave until then, and the whole row must fit in the buffer.
* **At 8 the single-quarter rate is at the bound.** In that worst phase the lane holds all 8 slots until beat 0 leaves, about four cycles after its last request, so each lane needs about 12 cycles a row. Two lanes then give about one row every 6 cycles (estimated), with no margin.
* **At 12 the lanes keep reading.** The four extra slots let a lane read the first four words of its next row during that wait. The lanes then stay near their limit of one row every 4 cycles (estimated).
* **14 adds margin** for return credit stalls, but each step of depth costs 128 flops per quarter (two lanes of 64 bits), about 0.01 mm2 with its share of the read mux.

The depth is the main lever on the quarter's size. It was planned at 12 and is set from the cell counts at the first synthesis, as the depth within 8 to 14 that comes nearest the estimate of 16,000 cells per quarter. A depth at which ``single_cycles_per_row`` exceeds 6 is not used.

The first syntheses (run records synth-01 and place-06) gave these counts, without the SRAMs:

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Cells at synthesis
     - 6,674
     - 7,492
     - 8,096
     - 8,680
     - 8,716
     - 9,398
     - 9,613

Every depth is far under the estimate, so the depth is 14, the nearest. The placed quarter then holds 12,857 cells (run place-06), and the planned size is corrected to that figure, about 0.27 mm2. The design is neither padded nor cut to meet the old estimate. The testbench's single-quarter run gives 4 cycles per row at depth 14. Unit simulations of the quarter at depths 8 and 12, which are not kept in the repository, gave the same rate, because the bank schedule and the return credits set it, not the depth.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``core_clk``
     - ``clk``
     - 10 ns
     - 40 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 20 ns
     - 40 ns

``axi_clk`` is a divide-by-two of ``clk``, made outside the block in the chip's clock unit, and its rising edges are aligned with alternate rising edges of ``clk``. No clock is asynchronous. Paths between the two domains are timed with a window of one ``clk`` period and need no synchronizer.

The AXI slave passes each access to the core as a request pulse of one ``axi_clk`` cycle, which the core takes once. The core answers with a response pulse of two ``clk`` cycles, which contains exactly one rising edge of ``axi_clk`` whatever its phase. We chose pulses over toggle pairs because a toggle pair with separate resets replays an access after an odd number of accesses.

The uncertainty is 0.3 ns for setup and 50 ps for hold in both modes. Timing uses a 5% derate, early and late, on cells and nets.

The chip may deliver ``axi_clk`` up to 150 ps before or after ``clk`` at the block's pins. Paths between the two clocks are timed with that skew on top of the common uncertainty, so they carry 0.45 ns for setup and 0.2 ns for hold, in both directions and both modes.

Clock structure
---------------

Every path between the band and a quarter runs from flop to flop, and a quarter's registers are clocked about 1.8 ns after its clock pin (quarter final-04, slow corner). The top's registers are therefore balanced to the quarters' registers, not to their clock pins, and each quarter pin is reached 1.8 ns ahead of the band. The tree's job is to reach the four quarter pins, which sit near the middle of each quarter's north edge, 3.1 mm apart from the first to the last, and the band's leaf clusters above them.

We place both clock pins on the north edge, 10 Metal4 pitches apart, above the mean of the four quarter clock pins. From there the farthest quarter pin is about 0.47 mm down and 1.55 mm across. In the first full pass the pins were at the west end of the band, 4 mm from ``u_quarter3``, and the top's registers were clocked 5.08 ns after the pin (4.72 to 5.38 ns, top cts-10).

* The trunk is built by the tree builder from the pin, with the 16-drive root buffer, 8-drive branch buffers every 100 um at most and a double-spacing rule on the upper half of the levels. The clustering is the quarter's (8 sinks within 50 um), and clock gates are balanced level by level.
* The insertion delay to the quarter pins is about 2.05 mm of buffered trunk. An 8-drive buffer driving 100 um of clock wire and the next buffer takes about 115 ps at the slow corner, so the trunk takes about 2.3 ns and the band's registers sit near 2.3 + 1.8 = 4.1 ns. The tree stage of run cts-13 measured 2.26 to 2.49 ns at the four quarter pins and a mean of 4.45 ns at the top's registers (4.16 to 4.72 ns), against 5.08 ns (4.72 to 5.38 ns) in cts-10.
* The derate of 5% applies to the part of two clock paths that they do not share. For two registers whose paths part at the root, that is 0.05 x 2 x 4.45 = 0.45 ns at most, against 0.51 ns at 5.08 ns. Registers of one unit share the trunk down to their leaf clusters, so their uncommon part is the last few levels, about 0.5 ns, and the derate there is about 0.05 ns.

``axi_clk`` drives about 90 registers of the AXI slave at the west end of the band, which exchange data with the register file on ``core_clk``. Its tree is built in the same run from the neighbouring pin, with the same cells and settings. The core registers at the crossing wait for the quarters' 1.8 ns, which the small ``axi_clk`` tree does not. That difference is taken up by a chain of 8-drive buffers at the ``axi_clk`` root, laid west from the pin along the north rows towards the slave at the trunk's spacing at most, and ending at the tree's first branching buffer. The tree builder's repeaters on the run from the pin to that buffer are removed first, because the chain takes over the run. Two chains of 10 and 30 buffers measure one buffer's delay, and secant steps then set the length whose mean ``axi_clk`` arrival at the slow corner is within half a buffer delay of the crossing registers' mean. Both sides of a crossing then consist of the same buffers driving similar lengths of wire, so they track across corners, and the crossing paths themselves are short since the register file decodes a write in the cycle after it takes the request.

The chain is sized on its delay as extracted, not as estimated. Its nets inherit the root's double-spacing rule and are routed on the upper layers, where they have less capacitance and far less resistance than the clock wire estimate assumes. A chain buffer 70 um from the next was estimated at 101 ps and extracted at 89 ps (slow corner, clean-checkout run of ``df09129``), and the estimate is reduced by that difference in proportion to the spacing. Top final-04 took 42 buffers 48.7 um apart, estimated at a mean of 4.887 ns and corrected to 4.537 ns against the crossing registers' 4.523 ns. Extracted after detailed routing, the ``axi_clk`` mean was 4.454 ns against the ``core_clk`` mean of 4.571 ns at the slow corner, and 1.936 against 1.944 ns at the fast corner. In the clean-checkout run of ``df09129`` the uncorrected chain of 29 buffers left the ``axi_clk`` registers at 3.607 ns.

Resets
------

Both resets are active low, and each passes through a two-stage synchronizer (``fbm_reset_sync``) on the clock of its domain, for assertion as well as release. The stages have no clear, so each synchronized reset (``core_rst_n``, ``axi_sync_rst_n``) changes only at an edge of its own clock and reaches every flop as a timed path. The core's synchronizer adds two stages after the second, for the AXI slave's view of the core reset described below. The latency is four ``clk`` edges for ``rst_n`` and two ``axi_clk`` edges for ``axi_rst_n``, both ways.

* ``rst_n`` clears the top's core logic and the four quarters. The synchronized reset is distributed to the quarters as a timed signal, and the whole core domain leaves reset on one ``clk`` edge. The command credits in the top and the return credits in the quarters are preloaded by that reset, and the page and entry credits are sent after it. SRAM contents are not cleared.
* ``axi_rst_n`` resets only ``fbm_axi_slave``. The register file keeps its values.

The outcome of a reset of one domain alone, idle or during an access, is given in *Fribourg-FBM interface*, section *AXI4-Lite slave*. In short, an access that the core took before its reset is answered as it came, one that it did not take is ended with SLVERR, and a response is dropped when the AXI side is reset. No access is replayed and no response appears that was not requested. No port accepts a transfer while the logic behind it is in reset.

Every flop whose output enters the other domain changes only at an edge of its own clock, so every change seen across the boundary is a timed path:

* AXI to core. ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata`` and ``req_wstrb`` have no reset.
* Core to AXI. ``response_valid`` (``rsp_valid``) is cleared through its D input by ``core_rst_n``. ``rsp_error`` and ``rsp_rdata`` have no reset and are read only with ``rsp_valid``.
* The core reset itself. The slave's ``core_open`` samples ``core_rst_early_n`` and ``core_rst_n`` on ``axi_clk`` and gates every ready. ``core_rst_early_n`` is the second stage of the core's synchronizer and falls two ``clk`` edges before ``core_rst_n``. The slave's ready at an ``axi_clk`` edge comes from ``core_open`` as sampled one ``axi_clk`` cycle earlier, so two edges of lead are needed when ``core_rst_n`` falls at a ``clk`` edge that ``axi_clk`` does not share. ``core_open`` rises at the first ``axi_clk`` edge after ``core_rst_n`` has risen.

Inside each domain, flops keep asynchronous clears from their own synchronized reset, whose edges are timed as recovery and removal. No flop is cleared by the other domain's reset.

The minimum lengths follow from what each reset must clear:

* ``rst_n`` must be low for at least 4 ``clk`` cycles. The first stage can lose the edge next to each transition to its setup and hold window, which leaves two edges that sample the reset low. Two are needed, because with one the low samples of ``core_rst_early_n`` and ``core_rst_n`` are two edges apart with a gap between them. The slave would then miss the reset when ``axi_clk`` rises at the gap, and an access accepted at that edge would never be answered.
* ``axi_rst_n`` must be low for at least 3 ``axi_clk`` cycles, which leaves one edge that samples it low. The slave is cleared at that edge. After the release it needs two ``axi_clk`` edges before it can accept again, and by then any response pulse from the core, which ends 30 ns after its request, is over.

In test mode (``test_mode`` = 1) both synchronizers are bypassed. The reset ports then act directly and the tester controls them.

Scan
----

Scan is full. In ``shift`` both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, the reset synchronizers are bypassed and the clock gates are open, because ``scan_en`` drives the test enable of every ``sg13g2_slgcp_1``.

* The top has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chain K runs through the top's flops and then through chain K mod 2 of quarter K div 2.
* Each quarter has two chains (``scan_in[1:0]``, ``scan_out[1:0]``). The quarter has one clock and needs no lockup latch inside.
* A lockup latch is placed wherever a chain passes from one clock domain to the other.
* No chain ends on the first stage of a synchronizer, because in functional mode that flop can go metastable and its value would reach a ``scan_out`` port.
* With about 2,500 flops per quarter (at ``RETURN_DEPTH`` 12) and about 7,000 in the top (planned), each top chain comes to about 1,250 + 875, near 2,000 flops.

Scan flops are put in before the power grid, and the chains are stitched by location after global placement.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The minimum external delay is 0 ns on all ports, and the driver and load are ``sg13g2_buf_4`` and 20 fF.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way
   * - ``fs0_`` to ``fs3_``
     - ``core_clk``
     - 3.5 ns
   * - ``roi_``
     - ``core_clk``
     - 4.0 ns
   * - ``go_``
     - ``core_clk``
     - 5.0 ns
   * - ``s_axi_``
     - ``axi_clk``
     - 8.0 ns

The quarter's budgets come from the boundary registers. A path from a top flop to a quarter flop, or back, has 10 ns less 0.3 ns uncertainty, that is 9.7 ns. We split it as follows:

* North ports (``pg_``, ``fe_``, ``gc_``, ``rd_``, ``qr_``). The top takes 6.0 ns for its flop, the wire along the band and the repeaters down to the quarter's north edge. The quarter keeps 9.7 - 6.0 = 3.7 ns for its short path between the pins and its port registers at the north end of the spine.
* Frame stream (``fs_``). The top's budget is 3.5 ns outside the block, and its port buffer in the south strip and the short wire to the quarter pin take about 0.5 ns. The quarter therefore sees 4.0 ns outside and keeps 9.7 - 4.0 = 5.7 ns.
* ``rst_n``. It is timed like the north ports (recovery and removal), with 6.0 ns outside. The top's share covers the synchronizer output and the buffered run to the farthest quarter, and the quarter keeps 3.7 ns for its reset tree.
* Scan ports. They are timed with 6.0 ns outside in both modes, which is loose at 40 ns.

These are the budgets that the quarter's SDC uses:

.. list-table:: Quarter ports
   :header-rows: 1

   * - Ports
     - Outside, each way
     - Left inside the quarter
   * - ``fs_``
     - 4.0 ns
     - 5.7 ns
   * - ``pg_``, ``fe_``, ``gc_``, ``rd_``, ``qr_``
     - 6.0 ns
     - 3.7 ns
   * - ``rst_n``
     - 6.0 ns
     - 3.7 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 6.0 ns
     - 3.7 ns in ``func``

The split holds only if the top's boundary flops are clocked close to the quarter's clock arrival. The top's tree is balanced for that from the quarter's Liberty. Sign-off times the top with the quarter's Liberty and does not judge flat timing. A script of ours times the boundary paths flat.

Two internal paths set the tightest budgets:

* SRAM read. With 7.3 ns clock-to-output, a 5% late derate (7.67 ns) and 0.3 ns uncertainty, about 1.7 ns is left at the slow corner after the register's setup, before wire and skew. The read register must sit at the pin.
* SRAM inputs. The arbiter's decision reaches the SRAM enable in the same cycle. At the fast corner the SRAM inputs need about 0.35 ns of added delay to meet hold, which is why delay cells are kept for hold repair.

The setup margin at the slow corner steps down through the flow. On the final run each margin must cover what the next stage lost.

.. list-table:: Stage margins
   :header-rows: 1

   * - After
     - Worst setup slack
   * - Placement
     - +1.0 ns
   * - Clock tree
     - +0.6 ns
   * - Global route
     - +0.3 ns
   * - Detailed route, extracted
     - 0 ns or better

Hold must be 0 ns or better at the slow and fast corners. Fanout is held to 8, as the kit's sign-off requires, and the clock tree clusters 8 sinks per buffer.

Floorplan
---------

Utilization is the standard-cell area (fill excluded) over the core area less the SRAM footprints. It is 56% in the quarter, measured on the final layout, so the outline is sized for the growth from the scan netlist to the routed quarter (port buffers, repair, the clock tree, hold cells and diodes). The floorplan script takes that growth as 20% of the scan netlist's cell area, against the 22.9% measured in run final-04, so that the final layout lands about a point above the target, which is a floor. The floorplan check accepts 56% to 59% on the final layout. The rows end one row (3.78 um) inside the north and south edges, so that the supply vias of the outermost rails stay inside the quarter's outline.

**Quarter.** The four SRAMs (784.48 x 336.46 um) are turned by 90 degrees and stand in two columns of two, with their pin edges facing a central spine. Data flows south to north along the spine:

* the frame writer at the south end, under the ``fs_`` pins
* the bank arbiter in the middle
* the bank read registers along the four pin edges
* the return buffers, the return mux and the north-edge port registers at the north end

The stack of two turned SRAMs is 2 x 784.48 = 1,569 um tall, and the quarter is that plus about 10 um at each end, about 1.59 mm. The spine width follows from the cell area at 56%. The listed units come to about 0.23 to 0.29 mm2 of cells. Taking the spine alone as the free area, 0.29 / 0.56 = 0.518 mm2 over 1,569 um gives a spine near 330 um, and the quarter is 2 x 336.46 + 330 um plus margins, about 1.02 mm wide. Counted exactly (the margins are free area too), a quarter of width W and height H must meet 0.56 x (W x H - 4 x 0.264 mm2) = cell area. At 0.29 mm2 that gives W = 0.99 mm, and 1.02 mm is 56% for 0.32 mm2, which leaves room for the estimate to grow. Note that the requirement's 16,000 cells would be about 0.4 mm2 at 25 um2 per cell, which gives W = 1.11 mm.

**Die.** The die is a 2:1 rectangle with its long side horizontal. The four quarters stand in a row near the south edge, where each frame stream enters straight into its quarter:

* plain channels of 30 um at most between the quarters
* a strip of about 20 um between the quarters and the south edge, which holds the top's buffers for the ``fs`` ports, because sign-off wants a buffer at each switching port and the quarters block all signal layers
* the top's logic in a band along the north edge, over all four quarters
* the output merge and the ``go_`` pins at the middle of the north edge, with the scan pins on the north edge east of ``go_``
* the ROI intake, the AXI slave and the resets at the west end of the band, with their pins on the west edge, and the clock pins in the middle of the north edge (see *Clock structure*)

.. list-table:: Derived sizes (planned, recomputed by the floorplan script after synthesis)
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - Quarter height
     - 1,569 um stack + 2 x 10 um
     - about 1.59 mm
   * - Spine width
     - 0.29 mm2 / 0.56 / 1.569 mm
     - about 330 um
   * - Quarter width
     - 2 x 336.46 um + 330 um + margins
     - about 1.02 mm
   * - Die width
     - 4 x 1.02 mm + 3 x 30 um + edge margins
     - about 4.2 mm
   * - Die height
     - 4.2 mm / 2
     - about 2.1 mm
   * - Band height
     - 2.1 mm - 1.59 mm - 20 um strip - 30 um channel - edge margins
     - about 0.45 mm

The band holds the top's cells, the capture FIFOs (4 x 4 beats of about 150 bits, about 2,400 flops) and the east-west buses at a low density. At 15,000 top cells and 25 um2 per cell that is about 0.38 mm2 in 1.9 mm2 of band, near 20% (estimated). The floorplan script reports utilization, band height and band density after the first synthesis. A stacked quarter (SRAMs unturned in one column with two logic bands) does not fit a 2:1 die, and we do not pursue it.

The floorplan scripts recomputed these sizes from the synthesized netlists:

.. list-table:: Measured sizes
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Run
   * - Quarter outline
     - about 1.02 x 1.59 mm
     - 1,002.24 x 1,598.94 um
     - quarter final-06
   * - Spine between the SRAM pin edges
     - about 330 um
     - 318.74 um
     - quarter final-06
   * - Quarter utilization
     - 56% or more
     - 57.6% on the final layout
     - quarter final-06
   * - Die
     - about 4.2 x 2.1 mm, at most 8.75 mm2
     - 4,173.12 x 2,086.56 um (8.71 mm2), side columns 37.08 um
     - top final-03
   * - Channels between quarters
     - 30 um at most
     - 3 x 30.00 um
     - top final-03
   * - South strip
     - about 20 um
     - 22.68 um
     - top final-03
   * - Band
     - about 0.45 mm, near 20% dense
     - 464.94 um high
     - top final-03

The band is denser than planned because the top holds more than twice the 15,000 cells estimated (see `Size of the top`_). The quarter is below its 16,000-cell estimate, and its width comes close to the plan only because the outline is sized for the growth to the final layout (port buffers, repair, the clock tree, hold cells and diodes).

.. list-table:: Pins per edge (planned)
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
   * - Quarter
     - north
     - ``pg_``, ``fe_``, ``gc_``, ``rd_``, ``qr_``, ``clk``, ``rst_n``, scan
     - 235 on 1.02 mm
   * - Quarter
     - south
     - ``fs_``
     - 83 on 1.02 mm
   * - Top
     - north, middle
     - ``go_``, with ``clk`` and ``axi_clk`` side by side among them over the mean of the quarters' clock pins
     - 156
   * - Top
     - north, east of ``go_``
     - ``scan_``, ``test_mode``
     - 18
   * - Top
     - west, within the band
     - ``roi_``, ``s_axi_``, resets
     - 146 in about 0.45 mm
   * - Top
     - south
     - ``fs0_`` to ``fs3_``, each under its quarter
     - 4 x 83

Pin and strap placement follows two rules found on the first routed quarter:

* no port pin lies within 1 um of a TopMetal1 strap at the north or south edge, because the straps' via stacks reach down to the rails of the edge rows and shorted 20 pins there
* each ``fsN_`` pin of the top lies right under the quarter pin that it feeds, on the same layer, so that the wire through its port buffer in the south strip runs straight up (a pin under a top strap moves east to the next free track)

In the band, the registers of the four frame event queues are fenced in one box at the centre of the page table. The page table takes the first valid head of the four queues, so each queue's count depends on the others, and placement had drawn each queue towards its own quarter, 2 mm apart.

Power and layers
----------------

The quarters route Metal1 to TopMetal1, and their supply pins are TopMetal1 straps. The top routes signals up to TopMetal1 and adds TopMetal2 for power only, joined to the quarters' straps with ``add_pdn_connect``.

A turned SRAM has its Metal4 supply pins running horizontally, parallel to Metal5, where a Metal5 macro grid would cross none of them. The macro grid reaches them from TopMetal1 with stacked vias. Most of the ``VDD!`` shapes are stubs 38.8 um long at the pin edge, so a strap of each net must lie within 38 um of each pin edge.

The static IR drop limit of 2% per rail is shared between the levels, because their drops add:

* 1.0% (12 mV at 1.2 V) in the quarter, from its TopMetal1 pins
* 1.0% at the top, from its power sources to the quarters' pins

The top is fed where the chip's grid meets its TopMetal2 straps at the west and east edges of the block, and those strap ends are its power sources in sign-off. A stock TopMetal2 grid (2.2 um straps every 75.6 um) drops about 12.5 mV (1.04%) to the middle quarters at 0.1 A, so the top's grid must be sized wider or denser than that for the 1.0% share.

Flow
----

The flow is our Yosys and OpenROAD Tcl, one script per stage, each writing a checkpoint under ``build/LEVEL/STAGE/``, driven by make. The quarter is built first, and the top uses its LEF, its Liberty (written in one session per corner) and its GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Checkpoint
     - Held to
   * - Tech set-up
     - ``build/tech/``
     - Cell lists and layer RC table written from the installed kit
   * - Synthesis
     - ``synth/synth.v``
     - Cell count against the estimate
   * - Floorplan
     - database
     - Outline, macros, pins, utilization
   * - Scan
     - database
     - Scan flops in place before the power grid
   * - Power grid
     - database
     - ``check_power_grid`` on every net
   * - Placement
     - ``place/place.odb``
     - +1.0 ns, chains stitched
   * - Clock tree
     - database
     - +0.6 ns
   * - Global route
     - database
     - +0.3 ns, overflow
   * - Detailed route
     - database
     - Router violations
   * - Finish
     - ``final/final.odb``, ``final/final.gds``, views
     - 0 ns extracted, hand-off views
   * - ECO
     - database
     - A sign-off configuration of its own

**Functional ECO.** Release 1.4 adds ``FREE_PAGES_LOW`` to the routed top of release 1.2, because a released block changes only by ECO. Release 1.2 answers an access to 0x018 with zero data and an error, so the patch sits where the designs differ: one gate in front of each of the 25 changed response registers, the 0x018 decode and the mark with its 26 flops. It is written as a small module, synthesized alone with the flow's cell lists, and stitched into the final database through a map of register and pin names, with every start cell locked and no start gate removed, resized or left without loads. The new flops join the core_clk tree on leaf buffers of their own, since the leaves around the register file drive the kit's limit of 8 sinks, and they enter one existing scan chain at one point. The ECO's sign-off configuration freezes ports, pins, outline, placement and the clock tree of the start, and the flow notes give the steps. Release 1.3 made the same change by copying the changed registers' whole fan-in cones.

CI runs the flow through global placement and fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.

**Tech set-up.** A script builds the technology set-up from the installed kit at build time. It only tightens or removes, and the kit's decks then apply unchanged. It writes:

* a don't-use list, in which delay cells are kept for hold repair only and the weakest drive of every buffer and inverter is removed
* a clock cell list of buffers, inverters and the clock gate
* a per-layer RC table, used before detailed routing, with its correlation record in the run records
* the length factors by class of net and pin span, with which the quarter's global route estimates its nets under 100 um and its clock nets on their Steiner trees, because the route's own wiring adds about 5.5 um to every net

**Layer RC correlation.** On the routed quarter, the per-layer values must predict the extracted capacitance within 10% on nets over 100 um, and the slack of the 100 worst setup paths within 0.3 ns. The correlation and the stage margins must hold on the same run that signs off.

Known weaknesses
----------------

* At ``RETURN_DEPTH`` 8 the single-quarter rate is estimated at the bound of 6 cycles a row in the worst write phase, with no margin.
* The SRAM read path has about 1.7 ns left before wire and skew. A read register moved away from its pin will fail setup.
* The quarter budgets assume the top's boundary flops are clocked near the quarter's clock arrival. Sign-off does not check this, and the flat timing script is the only check of it.
* The ECO's repair before routing works on every endpoint below its margin on the placement's estimate, so it also buffers a counter path of release 1.2 that passes once extracted.
* The spine width and the die size rest on an estimate of the cell area that is lower than the requirement's 16,000 cells per quarter.
