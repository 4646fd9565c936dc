Release 1.7
===========

Release 1.7 of Fribourg-FBM puts antenna diodes at the hardened blocks, so that the GDS meets the kit's antenna rules inside the SRAMs and quarters, where ``check_antennas`` on the database cannot see. The function, the ports, the outline and the port budgets are those of release 1.6. Both levels were laid out again in the working build wk-j (``runs/fbm_route_07.rst``).

* Every SRAM input gets an ``sg13g2_antennanp`` beside it, apart from the pins that a tie cell drives, and so does every gate that an SRAM output drives on a net of 100 um or more.
* At the top every gate that a quarter output drives gets one, and so does every quarter input on a net of 100 um or more.
* In the quarter's ECO rounds every gate behind an input port gets one.
* The ECO rounds count a diode within 100 um of its pin, repair slew and capacitance after new diodes, and split a diode group off any net that the diodes take over the fanout limit.
* ``make antenna-gds`` runs a stricter copy of the kit's antenna deck on each level's GDS. A gate up to 10% over its limit is listed and accepted.

**The release is not signed off**, because the quarter's layer RC correlation still misses in its capacitance half and the quarter's utilization is now 59.0%, over the 56% to 59% that its floorplan check accepts. The quarter gives SIGNOFF PASS on wk-j-3 with 27 checks. The top's run gave SIGNOFF FAIL with 26 checks passed, slack among them, and failed ``drc``, ``lvs`` and ``levels`` without judging the layout: it started before the quarter's run had ended, so ``levels`` and ``lvs`` found no passing run of the quarter, and the kernel killed one DRC deck for lack of memory. Started again after the quarter's run, ``lvs`` passes, and ``power`` and ``ir`` pass at 91.47 mW and 0.391% with the quarters. ``drc`` and ``levels`` did not end within this release's work, so the top has no DRC result. ``make antenna-gds`` passes at both levels, with no gate more than 10% over its limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Sign-off
     - GDS antenna check
     - Run
   * - ``fbm_quarter``
     - +1.131 ns
     - +0.052 ns
     - SIGNOFF PASS, 27 checks
     - PASS, 2 gates at 202
     - wk-j-3
   * - ``fbm``
     - +0.794 ns
     - +0.008 ns
     - SIGNOFF FAIL, 26 checks passed; ``lvs`` passes when run again, ``drc`` and ``levels`` not judged
     - PASS, 8 gates at 201 or 202
     - top wk-j-3

Flat timing across the hierarchy gives setup +0.794 ns and hold +0.002 ns, with boundary paths at +1.693 and +0.044 ns. ``make release`` and ``make handoff`` were not run on this release, and it has not been built from a clean checkout.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Quarter utilization (``fbm_quarter_utilization``)
     - 59.0% on the final layout (318,184 um2 of cells in 539,160 um2), against 56% to 59%. The 658 diodes take 3,581 um2. A growth allowance of 21% in place of 20% would widen the quarter by 2.88 um, within the top's side columns. This is an estimate and has not been run
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - 53.8% of the quarter's nets over 100 um within 10% in wk-j-3, as in release 1.2. The slack half passes (-0.196 ns)
   * - Top DRC and levels
     - Not judged on release 1.7 (see above)
   * - Clean checkout
     - Release 1.7 was built only in the working build wk-j, in which each stage ran again from the one whose script changed. The mirroring step of the top's detailed placement is not deterministic in the installed OpenROAD (clean-h of release 1.6)
   * - Gates within 10% of the antenna limit
     - The GDS check accepts gates up to 220 against 200. The quarter has two at 202 (``hold7242/A``, on an internal net that no block pin joins) and the top eight at 201 or 202


Release 1.6
===========

Release 1.6 of Fribourg-FBM keeps an entry from the timeout while an ROI in the intake names its event, so an ROI accepted within 30 us of its event's frames finds its entry however long it waits for work space or for ``go_ready``. Each page table entry compares its event with the four places of the ROI intake. Nothing else in the function changes, and the quarter is that of release 1.5.

The bench run ``age`` starts with the case, which fails on release 1.5's RTL. The top was laid out again from its synthesis in the working build wk-h, a copy of wk-g in which only the top's stages ran (``runs/fbm_route_06.rst``).

**The release is not signed off**, because the quarter's layer RC correlation still misses in its capacitance half. Both levels give SIGNOFF PASS on wk-h: the quarter with 29 checks on the new bench (its bench is the top's bench around one quarter, so its run had to be repeated), and the top with 30 checks, among them the bench (16 of 16 items), mutants (survivors 6 and 99, as in release 1.5), gate-level simulation (24 of 24), slack (setup +0.815 ns, hold +0.045 ns), DRC, LVS, power (90.39 mW) and IR drop (0.404% on VDD, 0.375% on VSS). ``runs/signoff.csv`` holds the top's figures of that run. The project's own checks pass on wk-h-1, the layer RC correlation aside.

Contents
--------

* ``rtl/fbm_page_table.sv`` and ``rtl/fbm_roi_intake.sv``: the named entries and the intake's places.
* ``tb/fbm_tb.sv``: the late ROIs behind a backlog, at the start of ``age``.
* The ECO flow of release 1.4 stays in the tree, outside ``make signoff``, ``make release``, ``make handoff`` and CI. It runs at commit ``c181cb7``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Sign-off
     - Run
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - SIGNOFF PASS, 29 checks, on release 1.6's bench
     - wk-h
   * - ``fbm``
     - +0.815 ns
     - +0.045 ns
     - SIGNOFF PASS, 30 checks
     - wk-h-1

Flat timing across the hierarchy gives setup +0.815 ns and hold +0.045 ns, with boundary paths at +1.442 and +0.062 ns. ``make handoff`` on wk-h wrote its 38 files from a clean tree at commit ``07456e7``, and ``make release`` there gave SIGNOFF PASS at the release bars on both levels (quarter 29 checks, top 31, ``record`` 18 of 18).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Clean checkout
     - ``make signoff`` of ``30abec7`` from a clean checkout (clean-h, ``runs/signoff_clean_07.rst``) rebuilt the quarter exactly. The top's detailed placement mirrored one cell more than in wk-h-1 from the same database, so the top's layout differs from wk-h-1's. It passed every sign-off check but ``record``, which read release 1.5's figures in that commit, with setup +0.870 ns and hold +0.040 ns, and ``make release`` on that build, with wk-h-1's figures recorded, gave SIGNOFF PASS at both levels (quarter 28 checks, top 30). The mirroring step is not deterministic in the installed OpenROAD
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - As in release 1.2
   * - Clock pins that sign-off does not judge
     - At the typical corner 11 of the top's 11,970 clock net input pins are over 150 ps in wk-h-1 (``make top-clock-pins``): the ``clk`` pins of two quarters (297 and 339 ps), the two delay buffers and one inverter load that share their ``sg13g2_buf_4`` leaves (202 to 276 ps), four clock gates of the page table (202 to 209 ps) and two leaf buffers (152 ps). Sign-off holds only register clock pins to 150 ps, and flat timing includes these delays. The top's tree stage gives neither these pins nor registers on branch nets a driver of their own, as the quarter's does


Release 1.5
===========

Release 1.5 of Fribourg-FBM mends three faults of the top's page table and gather sequencer and lays the top out again. ``FREE_PAGES_LOW`` is now part of ``rtl/`` and ``tb/``, with the behaviour of release 1.4. The quarter is unchanged.

* A claim that waits for a frame in progress waits in a parked place of its quarter's generator, so later work of that quarter, the other quarters and the ROI intake go on (a paused frame source held up every later ROI before).
* The page table serves the ROI, the frame reports of each quarter and the timeout in turn, each within six of its requests (the ROI always came first, and frame reports in quarter order before the timeout).
* An entry's age is held at 0 while one of its pages is being written, so the timeout counts from the end of the event's last frame (it counted from the first frame start, and an ROI 30 us after a later frame could find no entry).

The interface and the plan state the new rules, and the design review of the change (R23 to R32) and the cycle model follow them. The bench has a test for each fault, which fails on release 1.4's RTL, and tests for the review's cases.

The figures come from the working build wk-g (``runs/fbm_route_05.rst``), in which the quarter and the top were built from an empty build folder on a new machine. The top took eight runs: two changes of timing paths that the new logic had put under the stage margins (a head register in the ROI intake and a registered work space flag in each generator, besides the turn's structure), a lower Metal3 adjustment in the global route, where the page table's nets across the middle of the band overflowed, and a step in the ECO rounds for clock slew at the typical corner. The clean-checkout ``make signoff`` of release 1.5 (clean-g, ``runs/signoff_clean_06.rst``) rebuilt both levels as in wk-g, the top byte for byte.

**The release is not signed off**, because the quarter's layer RC correlation still misses in its capacitance half. In clean-g both levels give SIGNOFF PASS, the quarter with 28 checks and the top with 30 (DRC, LVS, slack +0.738 ns, hold +0.045 ns, gate-level simulation, IR drop 0.387% and ``record`` among them), and every other own check passes. The worst register clock pin of the top has 114.7 ps at the typical corner, against 150.57 ps in wk-g-7.

Contents
--------

* The RTL and bench of release 1.4's ECO folded into ``rtl/`` and ``tb/``, with the three mends, the intake's head register and the generators' registered space flag.
* ``flow/fbm.tcl``: Metal3 adjustment 0.3 at the top's global route.
* ``flow/scripts/clock_slew.tcl``: each ECO round times its extraction at the typical corner and gives every register clock pin over 140 ps a leaf buffer of its own.
* The ECO flow of release 1.4 stays in the tree, outside ``make signoff``, ``make release``, ``make handoff`` and CI. It runs at commit ``c181cb7``.
* CI runs four branches, without the ECO's function check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Cell area
     - Power
     - Verdict
     - Run
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - 313,791 um2
     - 14.36 mW
     - SIGNOFF PASS
     - wk-g, clean-g
   * - ``fbm``
     - +0.738 ns
     - +0.045 ns
     - 1,031,967 um2
     - 89.44 mW with the quarters
     - SIGNOFF PASS
     - clean-g (wk-g-8's layout)

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Release build
     - ``make release`` on clean-g gave SIGNOFF PASS at both levels (quarter 28 checks, top 30). ``make handoff`` ran on wk-g-8 (38 files), whose databases clean-g rebuilt, and not on clean-g
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - As in release 1.2
   * - Clock pins that sign-off does not judge
     - At the typical corner the four quarter ``clk`` pins have 180 to 311 ps of slew and four clock gates 150 to 181 ps. Sign-off holds only register clock pins to 150 ps, and flat timing includes these delays. The top's tree stage gives neither these pins nor registers on branch nets a driver of their own, as the quarter's does


Release 1.4
-----------

Release 1.4 of Fribourg-FBM is release 1.2 with the register ``FREE_PAGES_LOW`` (0x018), which holds the lowest count of free pages of each quarter since the core reset or since it was last written. The function is that of release 1.3. The ECO that adds it is new: release 1.3 copied the whole fan-in cones of the 25 changed registers and left 282 gates of the old cones without loads, and release 1.4 patches release 1.2's routed top where the two designs differ, with one gate in front of each changed register, the 0x018 decode and the mark (``runs/fbm_eco_02.rst``). No cell of release 1.2 is moved, removed, resized or left without loads.

The release run is clean-f (``runs/signoff_clean_05.rst``): one ``make signoff`` of commit ``c181cb7`` from a clean checkout into an empty build, base and ECO in the same command, then ``make release`` and ``make handoff`` on that build. Release 1.2's quarter and top came out byte for byte as in their own build.

**The release is not signed off.** The quarter and release 1.2's top give SIGNOFF PASS, in ``make signoff`` and at the release bars. The ECO gives SIGNOFF OPEN in ``make signoff``, and SIGNOFF FAIL at the release bars, where nothing may stay open: it passed 31 checks, equivalence, the frozen start, slack, DRC, LVS and the bench that judges the mark among them, and missed its own goal on nets rerouted (996 against 700). The detailed router re-lays about 535 nets of release 1.2 on any reroute of its database, change or no change, and about 150 reroutes are the patch's own. The capacitance half of the quarter's layer RC correlation still misses.

Contents of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

* Everything of release 1.2 below, unchanged. Release 1.4 is built from commit ``c181cb7``.
* ``eco/free_pages_low_rtl.patch`` and ``eco/free_pages_low_tb.patch``, which ``make eco-src`` applies to copies of ``rtl/`` and ``tb/`` in ``build/eco/``. The mark's checks are part of the bench's ``workload``, ``credits`` and ``registers`` runs, so a release judges them.
* The ECO flow: ``eco/fbm_eco_free_pages_low.sv`` and its map, ``eco_patch_synth.tcl`` and ``eco_patch.py`` for the patch netlist, and ``fbm_eco.tcl``, which stitches it into the routed top. The base flow's ECO rounds and finish stage follow.
* ``eco-unloaded-check``, which fails on a cell whose outputs reach no port, flop or block, unless the start had it so.
* ``make signoff`` runs each level's sign-off beside the builds that follow it, and ``make release`` runs the release bars on the three configurations.
* CI runs its checks in five branches side by side (17 minutes in run ci-g1).

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Cell area
     - Power
     - Verdict
     - Run
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - 313,791 um2
     - 14.43 mW
     - SIGNOFF PASS
     - clean-f
   * - ``fbm`` (release 1.2)
     - +0.752 ns
     - +0.010 ns
     - 1,004,361 um2
     - 90.03 mW
     - SIGNOFF PASS
     - clean-f
   * - ``fbm_eco`` (release 1.4)
     - +0.681 ns
     - +0.010 ns
     - 1,007,955 um2
     - 90.21 mW
     - SIGNOFF OPEN on its goal of nets rerouted
     - clean-f

The ECO added 231 cells and rerouted 996 nets, against 645 and 1,859 in release 1.3. ``make handoff`` wrote 38 files for release 1.2 and 38 for the ECO.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - ECO goal (``fbm_eco:goals:nets_rerouted``)
     - 996 nets rerouted against 700. 231 nets are new and 97 changed their pins, and the detailed router re-laid 686 others. Routed again with no change, release 1.2 loses 535 nets that way, so about 150 are the patch's own. Two attempts
   * - Repair before routing
     - Works on every endpoint below its margin on the placement's estimate, and so added 4 buffers on a counter path of release 1.2 that passes once extracted
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - As in release 1.2
   * - Surviving mutants
     - As in release 1.2. The write of ``FREE_PAGES_LOW`` that meets a lower count cannot be told at the ports from a write one cycle later, and a design that lets the written value win passes the bench

Release 1.3
-----------

Release 1.3 of Fribourg-FBM is release 1.2 with the register ``FREE_PAGES_LOW`` (0x018), which holds the lowest count of free pages of each quarter since the core reset or since it was last written. The register was added as an ECO on release 1.2's routed top, so that release 1.2 stays as it was and ``make`` still rebuilds it. The RTL and bench changes are patches in ``eco/``, the ECO is ``flow/scripts/fbm_eco.tcl``, and its sign-off configuration is ``signoff/fbm_eco.toml`` (``runs/fbm_eco_01.rst``). Release 1.4 replaced that ECO, and release 1.3 is built from its own commit, ``67ee858``.

The release run is clean-e (``runs/signoff_clean_04.rst``). ``make signoff`` of commit ``8c9286d`` from a clean checkout rebuilt release 1.2, whose top came out byte for byte as in its own build, and ``make eco-signoff`` of commit ``67ee858`` then built and signed off the ECO in the same build.

**The release is not signed off.** The quarter and release 1.2's top give SIGNOFF PASS. The ECO passed 30 checks, equivalence, the frozen start, slack, DRC and LVS among them, and failed its own goals on cells added and nets rerouted, and ``record``, for which it had no figures yet. With its figures recorded from that run, ``record`` passed on the same build. The capacitance half of the quarter's layer RC correlation still misses.

Contents of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

* Everything of release 1.2 below, unchanged.
* ``eco/free_pages_low_rtl.patch`` and ``eco/free_pages_low_tb.patch``, which ``make eco-src`` applies to copies of ``rtl/`` and ``tb/`` in ``build/eco/``. The bench patch adds the register's checks to the runs ``workload``, ``credits`` and ``registers``, so the bench keeps its twelve runs.
* The ECO flow: ``eco_registers.tcl`` and ``eco_cones.py`` find the changed registers and their cones, ``fbm_eco.tcl`` copies them into the routed top, and the base flow's ECO rounds and finish stage follow.
* ``make handoff`` writes the ECO's views into ``build/handoff_eco/``, beside release 1.2's in ``build/handoff/``.
* The register in *Fribourg-FBM interface* and in the integration notes.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Cell area
     - Power
     - Verdict
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - 313,791 um2
     - 14.43 mW
     - SIGNOFF PASS
   * - ``fbm`` (release 1.2)
     - +0.752 ns
     - +0.010 ns
     - 1,004,361 um2
     - 90.03 mW
     - SIGNOFF PASS
   * - ``fbm_eco`` (release 1.3)
     - +0.206 ns
     - +0.045 ns
     - 1,011,824 um2
     - 90.22 mW
     - SIGNOFF FAIL on its goals and ``record``

The ECO added 645 cells and rerouted 1,859 nets, and moved, removed or resized no cell of release 1.2.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - ECO goals (``fbm_eco:goals:cells_added``, ``fbm_eco:goals:nets_rerouted``)
     - 645 cells added against 560, and 1,859 nets rerouted against 1,350. The repair before routing that closed the ECO's timing added about 90 buffers, and the router rerouted about 800 nets beside the 1,066 whose pins changed
   * - Dead gates
     - 282 gates of the changed registers' old cones stay in place without loads, because release 1.2's placement is frozen
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - As in release 1.2
   * - Surviving mutants
     - As in release 1.2. The write of ``FREE_PAGES_LOW`` that meets a lower count cannot be told at the ports from a write one cycle later, and a design that lets the written value win passes the bench

Release 1.2
-----------

Release 1.2 of Fribourg-FBM is the build of commit ``aaa787e``, made with one ``make signoff`` from a clean checkout into an empty build (clean-d, ``runs/signoff_clean_03.rst``). The later commits of the release change documents, run records, ``runs/signoff.csv``, ``signoff/pending``, the testbench's extra run ``turn`` and its entry in the quarter's sign-off configuration, and no input of any stage.

Against release 1.1 the quarter's global route estimates nets under 100 um and clock nets on their Steiner tree, with a length factor of their class and pin span fitted on the routed quarter of release 1.1 (``runs/fbm_quarter_rc_01.rst``). The global route's own wiring added about 5.5 um to every net and made the worst paths read 0.4 ns slow. The slack half of the layer RC requirement now passes on the release build (-0.067 ns against 0.3). The quarter is a new layout, and the top was rebuilt on its views with an unchanged flow.

**The release is not signed off.** The quarter gives SIGNOFF PASS in the release run. The top passed every check there but ``record``, since its setup came out 0.275 ns better than the figure recorded from release 1.1, and gives SIGNOFF PASS on the same build once that figure is recorded. The capacitance half of the quarter's layer RC correlation, one of the project's own checks, still misses.

Contents of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

* RTL, testbench, reference model and Murphi models of the page ownership protocol. The testbench adds a check of the bank arbiter's turn between the read lanes, in an extra bench of the quarter.
* Constraints by mode (``flow/sdc/``), the flow from synthesis to GDS with its settings, and ``make handoff``, which writes GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode and timing reports of both levels with a manifest.
* The layer RC table (``flow/layer_rc_fit.tcl``) and the length factors (``flow/length_factors.tcl``) with their generators, the correlation record (``runs/fbm_quarter_rc_01.rst``), and the stage margin tables of both levels (``runs/signoff_clean_03.rst``).
* Integration notes (``doc/integration.rst``).

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow)
     - Hold (fast)
     - Cell area
     - Power
     - Verdict
   * - ``fbm_quarter``
     - +1.238 ns
     - +0.052 ns
     - 313,791 um2
     - 14.43 mW
     - SIGNOFF PASS
   * - ``fbm``
     - +0.752 ns
     - +0.010 ns
     - 1,004,361 um2
     - 90.03 mW
     - SIGNOFF PASS, with its figures recorded from this build

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - Layer RC correlation (``fbm_quarter_rc_correlation``)
     - Capacitance half: 53.8% of the quarter's nets over 100 um within 10%, after four attempts. The spread follows each net's neighbours, and no per-layer table can put more than 57.7% of them within 10% on global-route lengths (66.4% on routed lengths)
   * - Surviving mutants
     - The bank arbiter's turn (quarter mutant 98, top mutant 97) survives in sign-off's flattened mutant builds. The bench's turn check catches it on the RTL hierarchy
