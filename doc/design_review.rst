Design review
=============

The plan was reviewed before any design work by reviewers who had no part in writing it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only faults they could show with a failing case. R14 and R15 were found by a second reading of the plan. Every fix below is in the specification.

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
     - Every accepted access gets one response unless ``axi_rst_n`` is asserted. The slave ends the pending access with SLVERR when the core is reset
     - Bench run ``test=resets`` with ``rst_n`` alone in each cycle of an access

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
