ECO of release 1.4: FREE_PAGES_LOW patched at its point of difference
======================================================================

Release 1.3 added ``FREE_PAGES_LOW`` by copying the whole fan-in cones of the 25 changed registers (``fbm_eco_01.rst``). That duplicated the read mux of the register file, left 282 gates of the old cones in place without loads, and added 645 cells and rerouted 1,859 nets against goals of 560 and 1,350. Release 1.4 redoes the ECO on the same start, release 1.2's routed top, as a patch at the point where the two designs differ.

Patch
-----

Release 1.2 answers an access to 0x018 with zero data and an error, and its next state of ``rsp_rdata`` and ``rsp_error`` is right at every other address. The patched next state is therefore the old one with the mark ORed into the 24 bits that carry it on an access to 0x018, and the error cleared on it. ``eco/fbm_eco_free_pages_low.sv`` holds that gate for each changed register, the 0x018 decode, and the mark with its write decode and start flag, written as in the RTL patch. ``eco/fbm_eco_free_pages_low.map`` joins its ports to pins of release 1.2's registers by name: the D pins of the changed registers, the D pin of ``response_first`` for ``take``, and the Q pins of the AXI request registers and the four free counts.

The patch was synthesized alone with the flow's don't-use list. The top's delay script gave 330 gates, and ABC's area mapping 178 (``eco_patch_synth.tcl``):

::

   patch: 178 gates, 26 new registers, 25 changed registers, 89 sources

The goals were set from that count before the first sign-off run: 208 cells (178 gates, 26 flops and 4 clock leaf buffers) with 62 more for repair and diodes, so 270, and 302 nets with changed pins with 398 more for the router's reroutes, so 700.

eco-03
------

eco-03 ran in the working build, a copy of clean-d (release 1.2), at commit ``28668f1``. The ECO stage found every source by its register's name, placed the new cells with every start cell locked, and routed with no violation left:

::

   cells without loads at the start: 482
   changed registers 25, new registers 26, patch gates 178
   new cells legalized, largest move 118.0 um
   scan: 26 flops after u_regs.u_quarters_missed.value\[20\]$_DFF_PN0_, before u_regs.u_rows_sent.value\[13\]$_DFF_PN0_
   [INFO RSZ-0038] Inserted 19 buffers in 8 nets.
   [INFO RSZ-0040] Inserted 4 buffers.
   start cells given their masters back after repair: 10
   cells added: 231
   cells without loads after the patch: 482
   nets rerouted: 328
   router violations: 0

The 482 cells without loads at the start are the clock tree's dummy loads (``clkload*``). The fanout repair put 19 buffers on eight nets, five of them nets of the patch with many loads (the 0x018 access drives a gate in front of each changed register). The setup repair to 0.6 ns worked on the counter path into ``u_regs.u_frame_errors.value[31]``, a path of release 1.2 that reads 0.186 ns on the placement's estimate and +0.681 ns extracted. It added 4 buffers on that path and resized 11 cells, and the 10 start cells among them got their masters back. Repair before routing should be held to the patch's own endpoints, and was not. The ECO rounds found nothing to repair (setup +0.681 ns, hold +0.010 ns at the fast corner in the flow's report).

Sign-off of eco-03 passed 31 checks and failed ``goals`` on one item:

::

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  frozen       7 of 7 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 997 s
   PASS  drc          3 of 3 items passed, 3718 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail nets_rerouted: 996 (at most 700)

The other failed item was the pending row of release 1.3 for ``cells_added``, under which nothing failed any more. The project's own checks passed on eco-03's layout: flat timing (setup +0.681 ns, hold +0.010 ns), floorplan, scan shift (chain 0 with 2,432 flops), four-state, power sources, and ``eco-unloaded-check`` (482 at the start and at the end). On release 1.3's final database the same check counts 764 and fails, on the 282 dead gates.

Nets rerouted
~~~~~~~~~~~~~

A comparison of the start's and the final DEF gives 231 new nets, 97 nets with changed pins and 686 nets whose pins are the same and whose wires moved. Only 153 of the 686 lie within 10 um of a new or changed route, the nets with changed pins span at most 395 um, and the moved segments are spread over the whole band (x from 0 to 3.5 mm, y from 1.6 to 2.09 mm), so most reroutes do not follow the patch's wires. A probe of the ECO stage at 4 threads, with a DEF written after each routing step, placed the cause:

* after ``global_route -end_incremental``: 0 nets of unchanged pins rerouted;
* after the first ``detailed_route``: 680;
* the antenna round and fill add the rest. The wire order stage changed no net, in the base or in the ECO.

The first detailed route began with 2,115 violations and cleared them in four passes, with the same counts at 4 and at 8 threads:

::

   [INFO DRT-0199]   Number of violations = 2115.
   [INFO DRT-0199]   Number of violations = 1300.
   [INFO DRT-0199]   Number of violations = 1301.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

A second probe routed release 1.2's final database again with no change at all (fill removed, ``global_route -start_incremental`` and ``-end_incremental``, ``detailed_route``). Its first pass found 849 violations in the router's own view of the start, which passes the kit's DRC, and it re-laid 535 nets:

::

   [INFO DRT-0199]   Number of violations = 849.
   [INFO DRT-0199]   Number of violations = 849.
   [INFO DRT-0199]   Number of violations = 849.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   nets start 49851 final 49851 new 0 gone 0 changed pins 0 same pins rerouted 535

So about 535 of the 686 come with any detailed route on this start, and about 150 are the patch's own, which matches the 153 that lie near its routes. Release 1.3's ECO rerouted about 800 nets of unchanged pins in the same way. The goal assumed 0.74 extra reroutes per net with changed pins, as there, and here it came to 2.1. All 849 violations of the probe are metal spacing on Metal1 and Metal2 between a clock net and the supply rails or a clock buffer, on clock nets that carry the tree's double-spacing rule (608 of them name a ``clknet``). The kit's DRC passes these spots, and sign-off holds clock nets to the LEF's spacing.

A second attempt, made in a scratch copy of the working build at 4 threads and not part of the release, took the non-default rule off the 681 clock nets that have one before the ECO's detailed route and put it back after the antenna round. The router's first pass then began with 1,246 violations, and a DEF comparison found 165 nets of unchanged pins rerouted against 686. Sign-off's ``frozen`` check still passed, but it counted 1,160 nets rerouted, because the clock nets whose rule was taken off come back with their wires written afresh, without the rule's taper marks. Setup (+0.619 ns in the flow's report) and hold (+0.011 ns) stayed as in eco-03.

The miss is listed in ``signoff/pending``. The next attempt is to hold every other net as special wiring in a scratch routing session, route only the patch's nets, and splice their wires into the database.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-02 (release 1.3)
     - eco-03
   * - Cells added (sign-off)
     - 645
     - 231
   * - Gates of the patch or copied cones
     - 524 new, 23 reused
     - 178 new
   * - Repair buffers before routing
     - 86
     - 23
   * - Nets with changed pins (ECO stage)
     - 1,066
     - 328
   * - Nets rerouted (sign-off)
     - 1,859
     - 996
   * - Cells without loads, start / final
     - 482 / 764
     - 482 / 482
   * - Setup, slow (sign-off)
     - +0.206 ns
     - +0.681 ns
   * - Hold, fast (sign-off)
     - +0.045 ns
     - +0.010 ns
   * - Cell area
     - 1,011,824 um2
     - 1,007,960 um2
   * - Box of the ECO's named cells
     - 818 x 171 um
     - 837 x 212 um

Hold at the fast corner is release 1.2's own, +0.010 ns, since no new path is the worst. Release 1.3's ECO rounds had added four hold buffers elsewhere.

Not checked here: the bench of eco-03's sign-off run was the bench of release 1.3, with ``low_water`` as an extra bench. The release run has the bench in which the mark's checks are part of the workload and registers runs.
