Design review
=============

The plan was reviewed before any design work by reviewers who had no part in writing it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only faults they could show with a failing case. R14 to R17 were found by a second reading of the plan. The change that fixed R16 and R17 (resets on their own clocks, the port skew and the clock pins moved to the north edge) was reviewed in the same way, and R18 to R22 are its findings. The change to the page table's turn, the generator's parked item and the entry age was reviewed in the same way, and R23 to R32 are its findings. Every fix below is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All rows in one quarter with ``go_ready`` high. With both sides of the boundary registered, a valid/ready loop on ``qr_`` takes four edges, and one capture register passes a beat every four cycles. That is 16 cycles a row against 6, and no return buffer depth helps
     - high
     - ``qr_`` runs on 4 credits held by the quarter and preloaded at reset, against a four-beat capture FIFO per quarter in the top (about 2,400 flops more in the top)
     - Bench runs ``test=single`` (``single_cycles_per_row``) and ``test=workload`` (a spread window with quarter mask 0011)
   * - R2
     - ROI for event 7 naming quarter 0 only. The pages of quarters 1 to 3 get no command, no release and no timeout, and after about 32 such events the streams stop
     - high
     - At the claim, pages outside the quarter mask are freed and each named quarter's count is loaded
     - Bench run ``test=leak``, 100 us of one-quarter ROIs under full write load, and model variant ``claim_keeps_unnamed``
   * - R3
     - ROI with mask 1111 and rows 0x000F. Four quarters report ``rd_`` for one entry in one cycle while the pipeline takes one update per entry. A report is then lost or overtaken and a count reaches zero early
     - medium
     - Counts are kept per quarter and page, outside the entry pipeline, and each ``rd_`` and command updates them in the same cycle. As built, a page's count is its rows not yet commanded (in the quarter's generator) plus its commands in flight (in the lane's flight list)
     - That ROI in bench run ``test=latency``, with a check that ``STATUS`` rows outstanding returns to zero, and cycle model variant ``lost_read_report``
   * - R4
     - ROIs naming one quarter each, in turn, with all 16 rows. A sequencer that serves one ROI at a time leaves three quarters idle, and the spread rate falls to the single-quarter rate
     - medium
     - Each quarter's generator has a queue of claimed work
     - That ROI mix inside the ``spread_cycles_per_row`` window of ``test=workload``
   * - R5
     - Quarter 3 runs 300 cycles behind, and an ROI claims event 500 before quarter 3 starts it. Quarter 3's page then joins the claimed entry, no command names it and the entry cannot time out, so the page leaks and ``fs3_ready`` stays low after 31 events
     - high
     - A named quarter with no page at the claim is counted as missed. A page that starts into a claimed entry is freed at its frame done. A generator waits only for a frame in progress
     - Bench run ``test=lag``, ending with full free maps and an empty table, and model variant ``late_start_joins``
   * - R6
     - 31 entries in use and two quarters starting new events 200 and 201 within five cycles. A stale "entry free" flag lets both start, and asking the top per frame costs about six cycles of ``fs_ready`` a frame
     - high
     - Each writer holds an entry credit with its prefetched page and starts only with both. The table has 36 entries
     - Bench run ``test=credits`` (one free entry, two new events 0 to 5 cycles apart), no ``fs_ready`` gap in ``test=workload``, and model variant ``stale_entry_credit``
   * - R7
     - An odd number of AXI writes across a toggle pair. ``axi_rst_n`` alone clears the AXI toggle and the core repeats the write. ``rst_n`` alone replays it into the reset register file and sends an unrequested response
     - high
     - The request is a pulse of one ``axi_clk`` cycle that the core takes once, and the outcome of each reset alone is specified
     - Bench run ``test=resets``: odd number of accesses, then each reset alone, idle and in each cycle of a crossing, with an access in the first cycle after release
   * - R8
     - ROI for event 500 claims all rows, and 20 cycles later a release for 500 frees its pages. A new frame reuses a page, the writer overtakes the reader, and rows 6 to 15 leave with new data under tag 500
     - high
     - Pages of a claimed entry are freed only by their count. A second ROI or release for a claimed event is dropped and counted
     - Bench run ``test=overlap`` (release 1, 20 and 200 cycles after an ROI, output compared with the reference model), and model variant ``release_frees_claimed``
   * - R9
     - Entry age one below the timeout. The ROI matches at edge 1 while a tick raises the age, the claim is written at edge 2, and the timeout reclaims pages the sequencer is about to read
     - medium
     - The claim is taken at the match edge, and the timeout is blocked for an entry the match has hit
     - Bench run ``test=age`` (ROI handshake moved across the cycles around a tick), and the tick as a free input of the cycle model
   * - R10
     - ``fs2_data[17]`` runs from the die edge straight into the quarter pin with no top-level row in reach, and the electrical check fails on all ``fs`` ports
     - medium
     - A top-level strip of about 20 um under the quarters holds the ``fs`` port buffers
     - ``signoff run signoff/fbm.toml --only electrical`` on the routed top (not run yet)
   * - R11
     - A turned SRAM's Metal4 supply pins run parallel to Metal5, where a Metal5 macro grid crosses none of them, and 64 of the 68 ``VDD!`` shapes are 38.8 um stubs at the pin edge
     - medium
     - The macro grid reaches Metal4 from TopMetal1 with stacked vias, with a strap of each net within 38 um of each pin edge
     - ``check_power_grid`` in the quarter's power grid stage, and ``--only macros,grid`` on the routed quarter
   * - R12
     - The listed units hold about 0.23 to 0.29 mm2 of cells, not 0.4. At 56% and a 1.8 mm quarter on a 2:1 die, the band over the quarters shrinks to nothing
     - medium
     - The quarter is as tall as the SRAM stack, the spine is sized for 56%, and the band takes what the outline leaves (about 0.45 mm)
     - The floorplan scripts of both levels (quarter 55.8% in run place-06; band 457 um at 43.4% in run top place-04)
   * - R13
     - Fed from the west and east ends, a stock TopMetal2 grid (2.2 um every 75.6 um) drops about 12.5 mV (1.04%) to the middle quarters at 0.1 A, which sign-off would miss if the straps were pins along their length
     - medium
     - The strap ends at the block edge are the top's power sources, and the top's grid is sized for 1.0%
     - ``--only power,ir`` with those sources on the routed top (not run yet)
   * - R14
     - A second frame with the same event number in one quarter overwrites the entry's page record, and the first page is never freed. About 30 such errors stop the stream
     - high
     - The entry keeps its first page, ``DUPLICATE_FRAMES`` counts the frame, and the new page is freed at its frame end
     - Bench run ``test=framing`` (repeated event after an early ``last``), and model variant ``duplicate_replaces``
   * - R15
     - ``rst_n`` alone while the AXI slave holds an accepted access. The rules against replay and against unrequested responses both hold, and the master gets no response at all
     - high
     - Every accepted access gets one response unless ``axi_rst_n`` is asserted. An access that the core took before its reset is answered as it came, and one accepted at edge 4 of the core reset is ended with SLVERR
     - Bench run ``test=resets`` with ``rst_n`` alone in each cycle of an access
   * - R16
     - ``axi_clk`` reaches its pin 150 ps after ``clk``. A crossing path left at zero hold slack fails in silicon, and no document limits the skew between the two clock pins
     - high
     - The chip may deliver ``axi_clk`` up to 150 ps before or after ``clk``. The SDC times that as inter-clock uncertainty on top of the common one (0.45 ns setup, 0.2 ns hold, both directions, both modes), and the integration notes make it a requirement on the chip. The clock pins stand side by side
     - Top sign-off timing of run final-03 in ``func`` and ``shift``
   * - R17
     - ``axi_rst_n`` asserts asynchronously just before a ``clk`` edge while a register write crosses. The request and data flops clear at different times and the core takes a torn write (a timeout of 0x30 taken as 0x10)
     - high
     - Each reset asserts and releases on its own clock, through synchronizers whose stages have no clear. Every flop that drives the other domain has no reset or is reset through its D input, and no flop is cleared by the other domain's reset. The AXI slave's view of the core reset comes from an earlier stage of the core's synchronizer, so that it closes before the core is reset
     - Bench run ``test=resets`` (its crossing sweep), and the structural argument below
   * - R18
     - ``axi_rst_n`` falls 1 ns before an ``axi_clk`` edge while ``s_axi_bvalid`` is 1. With a synchronized assertion the response stays valid for two more edges, which the AXI protocol forbids during reset
     - medium
     - The ``axi_rst_n`` port masks ``s_axi_bvalid`` and ``s_axi_rvalid`` directly. Nothing inside reads the masked outputs, so no crossing register sees the asynchronous edge
     - Bench run ``test=resets`` (valid low while ``axi_rst_n`` is low)
   * - R19
     - The chip's clock unit holds its divider in the same power-on reset, so ``axi_clk`` is static while ``axi_rst_n`` is low. The synchronizer never samples the reset and the slave is never reset
     - medium
     - The integration notes require both clocks to run while either reset is held, with the divider not held by these resets, and state that outputs are undefined until each reset has been seen by its clock
     - Documentation (*Fribourg-FBM integration notes*)
   * - R20
     - The plan still put the clock pins on the west edge in its floorplan list and pin table
     - low
     - Both corrected
     - Top floorplan check on the placed and final top
   * - R21
     - The planned insertion delay assumed 70 ps per 100 um of trunk. The kit's slow Liberty gives about 115 ps for an 8-drive buffer driving 100 um and the next buffer, which makes the trunk about 2.3 ns and the band about 4.1 ns
     - low
     - The clock structure section gives the measured figures of the tree stage
     - Top clock tree of run cts-13
   * - R22
     - Stale unit descriptions after the reset change (two-stage synchronizers, a synchronizer of the core reset in the AXI slave, 140 registers on ``axi_clk``)
     - low
     - Corrected
     - Documentation
   * - R23
     - Quarter 0 with ``go_ready`` low. A claim of E1 waits in the parked place for E1's frame. E1 ends and E2 starts while the generator is still on an earlier 16-row item, and a claim of E2 arrives while the E1 item still waits to be served, so the parked place is needed twice
     - high
     - A parked item whose frame has ended takes its quarter's room away until it is served, so the claim of E2 waits in the intake. This is backpressure of work that can be served, and a paused frame source holds up nothing
     - Bench run ``test=lag`` (second claim behind a served one) and the cycle model's check that no item is parked while one waits
   * - R24
     - One stream sends one-beat frames with framing errors while releases arrive back to back. Under the turn, the quarter's queue of frame reports fills faster than it is served and a report is lost
     - high
     - As built, a writer's next entry credit waits until the table has taken its start report, so the queue holds at most three reports. The plan now states it
     - Bench run ``test=credits`` (one-beat frames beside full-rate streams) and the cycle model's frame queue of three places, which must never overflow
   * - R25
     - An unclaimed entry expires while an ROI for it waits. The turn can give the timeout the slot first, and the interface row said that the ROI claims
     - medium
     - The timeout passes over an entry that an ROI in the intake names, so a waiting ROI claims it. The interface row gives the one cycle in which the timeout still comes first
     - Bench run ``test=age``, whose sweep of the ROI around a tick accepts the claim or, in that cycle, the reclaim, and whose late ROIs behind a backlog must claim
   * - R26
     - An ROI accepted just under 30 us after its frames waits in the intake behind ROIs for a quarter whose queue is full, and is looked up after its entry has been reclaimed
     - medium
     - The timeout passes over every entry whose event an ROI in the intake names, from the ROI's handshake to its lookup
     - Bench run ``test=age``, whose late ROIs behind twelve claims and behind ``go_ready`` held low fail on release 1.5's RTL
   * - R27
     - A claim waits for a frame that ends in a framing error. The page would be freed at its end while the parked item still reads it
     - medium
     - As built, the parked item is dropped when its turn comes, its rows count as read, and the page is freed only then. Rule 7 says so
     - Bench run ``test=framing`` (claims that wait for a frame ending in error) and the cycle model's cover of a cancelled parked claim
   * - R28
     - ``TIMEOUT`` is lowered while 20 entries are older, so all expire at one tick while other requesters wait. The 16-cycle bound holds for the first entry only
     - low
     - The ``TIMEOUT`` row gives each further entry within 12 cycles of the one before when others wait
     - Documentation, not tested
   * - R29
     - The reclaim window (31.4 to 32.0 us) left out the path of the end report and the table's turn, and the prescaler's phase was not given
     - low
     - The window is given from the last beat (31.4 to 32.3 us, the report taken within 20 cycles), and the ``PRESCALE`` row gives the phase after a reset and a write
     - Bench run ``test=age``
   * - R30
     - A frame source pauses for 40 us inside a frame. No report comes meanwhile, so the entry is reclaimed while the page is written, and an ROI 1 us after the frame's end finds no entry
     - low
     - The age stays at 0 while a page of the entry is being written
     - Bench run ``test=age`` (a pause of 4,000 cycles) and the cycle model's check that the timeout never takes an entry with a page being written
   * - R31
     - A claim parks just after the frame's end has passed the port, so a generator woken by the end pulse would never wake
     - low
     - The table's decision on the end report releases the parked item, and the claim and the report go through the table one at a time
     - Bench run ``test=lag`` and the cycle model's check that a frame end finds its parked item
   * - R32
     - The bound of six requests on the table's turn cannot be seen at the ports
     - low
     - The bound stays in the interface for integrators. Its effects at the ports are bounded by the bench
     - Bench run ``test=credits`` (frame gaps at most 40 cycles, expired entries reclaimed) and the cycle model's check of one round

The ``--only`` entries are groups of the sign-off command, run on the configuration of the level concerned.

The reviewers also checked the following and found them sound:

* the 12-edge latency against the bound of 14
* the bank schedule under full write load, where the two lanes settle one bank either side of the write
* the SRAM read path, with about 1.7 ns left before wire and skew at the slow corner with 5% OCV
* hold on the SRAM inputs at the fast corner, which needs about 0.35 ns of added delay
* the pins per edge
* the port budgets
* fanout 8, with clock clusters of 8
* scan chains near 2,000 flops
* the timeout window within a 6-bit age
* the address map

R17 rests on structure that simulation cannot show, because RTL simulation clears every flop of a reset at once and OpenSTA does not time clear-to-Q arcs. The flops that drive the other domain are the request registers (``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``) on the AXI side, and ``response_valid``, ``rsp_error``, ``rsp_rdata`` and two stages of the core reset synchronizer on the core side. None of them has an asynchronous clear. ``response_valid`` is cleared through its D input by the synchronized core reset, and the others have no reset. Both synchronized resets are outputs of flops without a clear, so they too change only at an edge of their own clock, and no flop is cleared by the other domain's reset. Every change seen across the boundary therefore starts at a clock edge of the sending domain and runs on a flop-to-flop path between two related clocks, which static timing checks for setup and hold like any other crossing. The only asynchronous use of a reset port is the mask on ``s_axi_bvalid`` and ``s_axi_rvalid`` (R18), which drives the ports alone. The bench's sweep checks the outcomes at the ports.

The reading of the changed plan also worked these cases and found them sound: a core reset alone in each phase of ``axi_clk`` and at the shortest length, the release and the first access after it, back-to-back core resets with a short gap, an AXI reset alone with an accept at its second edge or a response offered at its first, both resets together in either order, a torn write (a write is performed whole or not at all), a read after a write, the 150 ps skew in both directions against the budgets, crossing hold at the fast corner (about 0.4 ns of padding on some 85 bits), and scan shift with the synchronizers bypassed.

The reading of the change to the turn, the parked item and the age also worked these cases and found them sound: a requester is matched within 11 cycles and decided within 12, a start report is taken within 24 cycles at full load and its credit returns within about 30, an isolated ROI leaves its first word at edge 12 (13 during a burst of timeouts), two quarters starting one new event back to back share the entry without a bypass, the claim at the match edge still blocks the timeout, the spread and single-quarter rates are unchanged, a parked item cannot starve its queue, rows of a parked claim are read only after the end report, a release or second ROI during a park is dropped, the lower end of the window is 31.4 us, the 33.3 us and 7 us figures, the 4 and 16-cycle reclaim bounds for one entry, and that the turn, the generator room, the lanes, the credits and ``go_ready`` form no cycle.
