Verification
============

The block is verified at its ports by one self-checking testbench (``tb/fbm_tb.sv``), which the sign-off command builds with Verilator and runs twelve times. The quarter is tested where it stands, as ``dut.u_quarter0`` to ``u_quarter3``. The bench was written from the specification, not from the RTL.

Every ``go_`` beat is compared with a reference model of the block (``tb/fbm_tb_pkg.sv``), which tracks the pages of each event and quarter from the frames that the bench sends and applies the ROI rules of the interface. A count of beats alone would pass a design that sends stale pixels, as "Isochronous Transfers", section "Freshness across a producer stall", points out, so the data of every beat is checked. Rule checkers on every valid/ready port (``tb/fbm_link_check.sv``) check that an offer is held until taken, that its fields are stable, that nothing is offered or accepted in reset and that no field is unknown while valid. The two kinds of detector catch different faults ("Capstone: the generic link bug hunt", section "Two detectors, two questions"). Counters and status registers are read over AXI and compared with the model's counts.

One rule is not seen at the ports. When both read lanes ask for one SRAM bank that the write leaves free, they take turns (*Fribourg-FBM interface*, section "Requests that meet"). A check bound into every ``fbm_bank_arbiter`` (``tb/fbm_turn_check.sv``) compares the lane served at each such meeting with the one served at the previous meeting on that bank, and checks that no lane gets a bank that the write takes. The interface gives no turn at reset, so the first meeting on each bank after a reset may go to either lane. The design's bench must stay at the ports, because it also runs on the netlists, so the check is compiled only into a build of its own for the run ``turn``. The quarter's sign-off configuration lists that build as an extra bench, which the coverage and mutant checks run and a release leaves out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - Full write load on all four streams. ROIs over all quarters, then naming one quarter each in turn (R4), then mask 0011 (R1). ``FIGURE spread_cycles_per_row``. No ``fs_ready`` gap between frames (R6). The power workload. ``FREE_PAGES`` and ``FREE_PAGES_LOW`` are read in turn for as long as frames arrive, and every eighth access restarts random bytes of the mark with random strobes and random data in the other bytes
   * - ``single``
     - All rows in one quarter under full write load. ``FIGURE single_cycles_per_row``. Both lanes compete after a ``go_ready`` stall
   * - ``latency``
     - ``FIGURE first_word_cycles`` with nothing contending. R3 (mask 1111, rows 000F). Two quarters' last reads of one entry together
   * - ``leak``
     - R2: 100 us of one-quarter ROIs, then full free maps and an empty table
   * - ``lag``
     - R5: quarter 3 runs 300 cycles late, with ROIs before, during and after its frame. Then the source of quarter 0 holds ``fs0_valid`` low after beat 49 of a frame that a claim names. The seven ROIs of that event and six complete events of quarter 0 must be accepted in seven consecutive cycles, and row k of the six must leave within 14 + 6k + 6 cycles of the first handshake. With 16 complete events in every quarter, 17 ROIs must be accepted and the 35 rows that do not wait must leave within 240 cycles. The held row must leave only after its frame ends. Then ``go_ready`` is held low behind a claim of 16 rows in quarter 0 while two events of that quarter are claimed during their frames, the second after the first frame has ended, and every row must leave once with ``FREE_PAGES`` byte 0 and ``STATUS`` bits 19:8 back at 0x20 and 0. With the first frame held instead, a later claim of quarter 0 and claims of the other quarters must leave within 14 cycles plus 6 a row after ``go_ready`` rises
   * - ``credits``
     - R6: one free entry and new events in two quarters 0 to 5 cycles apart. Every page of every quarter in use and read back. Then the page table's turns, with ``PRESCALE`` 7. All four streams write 40 events at full rate while an ROI of an unknown event is offered in every cycle, and fs2 and fs3 write 30 frames beside back-to-back one-beat frames on fs0 and fs1. Each batch must be written within 168 cycles a frame, no ``fs_ready`` gap before a first beat may exceed 40 cycles, and ``TIMEOUTS`` must reach the model's count. With ``TIMEOUT`` 60, an unclaimed page of quarter 3 must return to ``FREE_PAGES`` within 580 cycles of its frame end beside the one-beat frames. ``FREE_PAGES_LOW`` is restarted before the 31 events of every quarter are written back to back, polled while they are written and read, and must read 0x0101_0101 when they are held and after they are read
   * - ``age``
     - The run starts with R26, with the reset values: fs0 writes event E and twelve more events back to back, ROIs of all rows of the twelve are offered from 2,648 cycles after E's last beat, and E's ROI (row 0) from 2,940. Its handshake must come within 3,000 cycles of E's last beat, it must still wait in the intake when E's reclaim window opens (the sum of the four ROI outcome counters, read over AXI, lies below the ROIs accepted), and row 0 of E must leave with ``ROI_CLAIMS`` up by 13 and ``ROI_UNMATCHED`` and ``TIMEOUTS`` unchanged. Then the same with ``go_ready`` held low from 2,600 to 3,500 cycles after an event's last beat behind six claims of quarter 0, where the late ROI (accepted at 2,900) must still wait past the latest reclaim and its rows must leave. Beside it an event of fs1 that no ROI names must be reclaimed, by ``TIMEOUTS`` and ``FREE_PAGES``, within the window of 3,137 to 3,236 cycles after its last beat while ROIs of other events wait in the intake. Then R9, after a power-on reset: the age restart at every frame start and frame end, with the reset values. An ROI 3,000 cycles after the event's last frame end must claim its entry when two quarters started the event 50, 100 or 400 cycles apart and when one quarter's frame took 128, 171 or 190 cycles or was held for 4,000 cycles in mid-frame, and an ROI 3,300 cycles after it must find no entry. Then ROI and release swept across the whole timeout window and a little either side, counted from the frame end, where a claim must either take its entry or find it reclaimed and send nothing. Timeout disabled. Late frames after a short claim. Last, every entry goes through the timeout, from an empty table after a core reset. Unclaimed events of one quarter each fill 20 and then 32 entries, and one event of all four quarters follows, with its frame held in mid-frame for 600 cycles beyond the timeout (in quarter 1, then in quarter 2). Three more events bring the table to 24 and to 36 entries, ``STATUS`` must read that count, and an event that fs0 offers to the full table must not start before the first reclaim can come. ``TIMEOUTS`` is polled throughout and must lie between the entries that must have been reclaimed and those that may have been, each counted from its event's last frame end (``PRESCALE`` 15 and ``TIMEOUT`` 56, then 27 and 54). While the frame is held, ``TIMEOUTS``, ``STATUS`` and ``FREE_PAGES`` must show every other entry gone and the held one kept. At the end ``FREE_PAGES`` must read 0x20 in every byte and ``STATUS`` 0
   * - ``overlap``
     - R8: release 1, 20 and 200 cycles after a claim. A release on the cycle after a claim
   * - ``framing``
     - Early and missing ``last``, duplicates (R14), claims that wait for a frame ending in error, a one-beat frame followed by the next frame. A claim of every row of quarter 0 that meets ``last`` on beat 40 must send nothing, count in ``FRAME_ERRORS`` and not in ``QUARTERS_MISSED``, and give the page back
   * - ``mix``
     - Random ROIs, releases, unmatched ROIs, stream gaps and random ready on ``go_``, B and R
   * - ``registers``
     - Reset values, access types, byte strobes, unmapped SLVERR, a write and a read waiting together, a counter write meeting an event. Also ``FREE_PAGES_LOW`` (reset value, all 15 strobe patterns, unchanged by the unmapped writes), with 0x050 among the eight unmapped addresses. Then, with the timeout off, the mark's read format, restarts with strobes while 6 pages of every quarter are held, one quarter's load down to all 32 pages taken (the 33rd frame must not start), a write swept across a rising count in 27 trials, and the first access after a core reset and after an AXI reset, each at its minimum length in traffic
   * - ``resets``
     - R7, R15, R17 and R18. Each reset alone in traffic at its minimum length (4 ``clk`` and 3 ``axi_clk`` cycles), both together in either order of release, and random start states. The sources run until the core reset acts, so transfers in its first four edges are checked against the model. A core reset at 40 steps through a gather, and the reset swept over every ``clk`` cycle of a write and of a read, with the first access after each reset. Then each reset alone at its minimum length in every ``clk`` cycle of a crossing write and read of ``PRESCALE`` and ``ROWS_SENT``, 1, 4 and 9 ns after a ``clk`` edge and with the response stalled. Every register bit is checked, the first access after each release must come at its earliest edge, no access may be replayed or answered unasked, and ``s_axi_bvalid`` and ``s_axi_rvalid`` must be 0 at every ``clk`` edge while ``axi_rst_n`` is low
   * - ``turn``
     - Both lanes of one quarter meet on one bank. ROIs name each quarter alone for 1,500 cycles under full write load, with 10% gaps in every stream to move the write's phase and ``go_ready`` at 60%. Every meeting is judged by the turn check, and the run fails with fewer than 4 judged turns on any bank of any quarter. Extra bench of the quarter

Every read of ``FREE_PAGES`` and ``FREE_PAGES_LOW`` in ``workload``, ``credits`` and ``registers`` is judged against the model once the traffic is quiet. Each page take or free is bounded by its handshake and the model's 16-cycle window. A ``FREE_PAGES`` byte must lie between the counts that the bounds allow at its read, and a mark byte between the lowest count that may have been reached since the byte was restarted and the lowest that surely was, and never above a ``FREE_PAGES`` reading taken since then. Bits 7:6 of every mark byte must read 0.

All twelve runs of the design's bench take 5.8 s of simulation together, and ``turn`` takes 0.4 s. The figure is the sum of the Verilator CPU times that sign-off reads, with the runs one after another on one core from the build of ``signoff run signoff/fbm.toml --only bench``. The machine was shared, so each run counts with its best of thirty. Measured the same way on a build of the previous bench with the same flags, the bench took 5.4 s before every entry was put through the timeout. ``age`` grew from 25,824 to 34,646 cycles (0.59 to 0.83 s), and the runs that did not change took 0.2 s more together in the new build. The twelve runs of the ECO's bench take 4.4 s together, run one after another on one core from the build of ``signoff run signoff/fbm_eco.toml --only bench`` (best of three). Measured the same way, they took 4.0 s before the low-water checks moved into them, and the extra run ``low_water`` 0.5 s more. ``registers`` grew from 24,180 to 42,926 cycles (0.5 to 1.0 s). With the R26 case at its start, ``age`` runs 43,538 cycles (top sign-off run on wk-h-1), 8,892 more than before, and its time was not measured as above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, both levels
     - every run passes
     - ``signoff run ... --only design,bench``
   * - ``spread_cycles_per_row``, ``single_cycles_per_row``, ``first_word_cycles``
     - 4.0, 4.0 and 12 cycles
     - ``test=workload``, ``test=single``, ``test=latency``
   * - Coverage
     - passes at both levels in wk-g. The top leaves 5 points uncovered: the frame writer's default case, the top two carry selects of the counters and the two test-mode bypasses of the reset synchronizer
     - ``--only coverage``
   * - Mutants, quarter
     - 28 of 30, 19 of 20 in control logic
     - ``signoff run signoff/fbm_quarter.toml --only mutants``
   * - Mutants, top
     - 29 of 30, 19 of 20 in control logic, on the RTL of release 1.5 with the bench that puts all 36 entries through the timeout. Survivors 6 and 99
     - ``signoff run signoff/fbm.toml --only mutants``
   * - Bank arbiter turn
     - the lanes take turns at all 431 judged meetings, at least 12 on every bank of every quarter, and no lane is granted a bank that the write takes
     - ``signoff run signoff/fbm_quarter.toml --only coverage`` (run ``turn``)
   * - Four-state after reset
     - no control output unknown, on the RTL and both synthesized netlists
     - ``make check-x-rtl``, ``make check-x-netlist``
   * - Scan shift
     - every chain shifts its length exactly, both levels, on the final netlists of the quarter and top wk-g-8 (2,427 to 2,430 flops a chain at the top)
     - ``make check-scan-quarter SCAN_STAGE=final``, ``make check-scan-top SCAN_STAGE=final``
   * - Flat timing
     - setup +0.738 ns, hold +0.036 ns at the fast corner, boundary paths +1.952 / +0.074 ns (top wk-g-8 with the quarter of wk-g), passing
     - ``make flat-timing``
   * - Final netlist against the RTL, top
     - equal in functional mode; 20 of 25,174 compare points (``u_free_list0.free_count`` and others) rest on 20,000 random cycles, not on a proof (top wk-g-8)
     - ``signoff run signoff/fbm.toml --only rtl``

Surviving mutants
-----------------

Four mutants survive, and no test at the ports can catch them:

* The lost resets of ``request_valid`` and ``done_valid`` in the read lane. The mutant ties the flop's asynchronous reset inactive, but the flop still clocks during reset and its input is already 0 there, so it clears at the first clock edge of any reset of the specified length. No port can differ afterwards.
* ``rsp_rdata[3]`` of the register file inverted on its hold path (top mutant 6). The register is loaded at the ``clk`` edge after the request arrives, and the response lasts two ``clk`` cycles, whose only ``axi_clk`` edge is the next one. The slave therefore always samples the value loaded at that edge, before the hold path has acted, because ``axi_clk`` is a fixed divide-by-two of ``clk``.
* The bank arbiter's turn between the two lanes (``lane1_first``), in the quarter (mutant 98) and again at the top (mutant 99, bank 3 of quarter 2). The lanes read banks on either side of the write, so they meet on one bank only now and then, and each such meeting costs the losing lane one cycle. The order of rows is free, and no bound that the specification supports separates a fair turn from an unfair one at the ports.

  The turn itself is checked inside the quarters by the run ``turn``. With the change of mutant 98 written into a copy of the arbiter, that run fails with 505 violations in all four quarters, while the model and the port checks find nothing. The mutant still survives in sign-off, because the command builds each mutant as one flattened module without internal names. The turn check then has no arbiter to bind to, and the run passes with a note that the turn was not judged. ``signoff run signoff/fbm_quarter.toml --only mutants`` gives the same survivors with ``turn`` as without it. So did the top's mutant run with ``turn`` added, so the top does not list the run.

Protocol models
---------------

``make model`` checks the page ownership protocol in Murphi, outside CI. *Page ownership models* describes both models, their checks, results and traces, and what they leave out. Each trace of a fault is a case for this bench, and that note names the bench case for each.

Limits
------

* The unknown-value rule of the checkers cannot fire under Verilator, which is two-state. The four-state check in Icarus covers the outputs after reset only, with every handshake input idle, because an unknown ``valid`` after reset is accepted as an unknown transfer by any valid/ready design.
* Where the ports cannot tell which of two specified outcomes the design chose (a start 0 to 3 cycles after a release of its event, a claim within 16 cycles of a framing error), the model accepts either, and still checks every beat that leaves.
* A write of ``FREE_PAGES_LOW`` that meets a lower count in its own cycle must leave the count (*Fribourg-FBM interface*, section "Requests that meet"). The ports cannot show that rule, because the interface gives no delay from the accept of a write to the edge that performs it, and a design in which the written value wins reads like a correct design that performs the write one cycle later. A copy of the RTL with that change passes ``registers``, where the sweep runs, with the write's step one cycle later.
* A change of ``FREE_PAGES`` that lasts less than the model's window around its handshake need not reach the mark, because the bound takes the lowest count that may have been reached as its floor and only the counts that surely were as its ceiling. The ``workload`` bound is up to 4 pages wide for that reason, and the deep counts are judged within 1 page in ``credits`` and ``registers``.
* The interface sets no latency for the rows of a claim that waited for its frame, so ``lag`` only requires them within 200 cycles of the frame end.
* The bench counts the age of an entry from the handshake of the last frame beat, while the table restarts it when it takes the frame's report, up to 20 cycles later, and reclaims up to 16 cycles after the tick. The model therefore expects the reclaim from ``TIMEOUT`` - 1 ticks to ``TIMEOUT`` ticks and 36 cycles after that beat (3,137 to 3,236 cycles with the reset values). An ROI or release accepted from one tick before that window may find the age one below ``TIMEOUT``, so the model takes either outcome for it. The interface now gives the reclaim to such an ROI only when its handshake falls in the cycle in which the timeout's request is taken, but the ports do not show that cycle, so the sweep cannot tell an ROI that the timeout passed over from one that it took a few cycles late.
* The ports do not show which entry an event takes. The held event in ``age`` sits on entries 21 and 35 if free entries are handed out lowest first, one to each writer ahead of its frame. The interface leaves that order open, and the mutant run bears it out, because mutants 1 and 96, which change the age of entries 21 and 35 only, fail ``age``. With another order the checks still hold, but the held frame would fall on other entries. The polled ``TIMEOUTS`` of that case allows 12 cycles beyond the model's window, for a second entry that reaches ``TIMEOUT`` on the same tick.
* The sweep in ``age`` judges the claims that meet the timeout by the sum of the counters and by the rows of each entry, not by the counters of each claim. Two opposite faults in one sweep could therefore cancel.
* The turn check needs the RTL's hierarchy. The netlist runs, the mutant builds and a release leave it out, and a run without it prints a note.
* The scan ports are outside the bench. The scan shift simulation is zero-delay and two-state, with the SRAM outputs at 0.
