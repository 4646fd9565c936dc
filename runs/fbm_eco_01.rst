ECO of release 1.3: FREE_PAGES_LOW on the routed top
=====================================================

Release 1.3 adds the register ``FREE_PAGES_LOW`` (0x018) to release 1.2 as an ECO on the top's final database. The RTL and bench changes are ``eco/free_pages_low_rtl.patch`` and ``eco/free_pages_low_tb.patch``, and the ECO is ``flow/scripts/fbm_eco.tcl`` with its cone data from ``eco_cones.py``. Two ECO runs were made on the same start:

* eco-01 in the working build, a copy of clean-d (release 1.2, ``aaa787e``), commit ``c7e0c8a``, with sign-off run ``fbm_eco_01``;
* eco-02, the release run, in clean-e after its ``make signoff`` of release 1.2 from a clean checkout of ``8c9286d``, commit ``67ee858`` (``runs/signoff_clean_04.rst``).

The top's final DEF, netlist and slack report of clean-e are byte for byte those of clean-d, so both ECOs start from the same database.

Changed registers
-----------------

The patched RTL gives 35,868 cells at synthesis against 35,330, although the logic added is about a hundred gates, because ABC maps the whole netlist afresh. Of 8,242 registers, 3,380 have input cones that differ in structure. On 65,536 random states of both netlists, 25 of them differ, all in the register file: ``rsp_error`` and 24 bits of ``rsp_rdata``. The other 8 bits of ``rsp_rdata`` read 0 from the new register, as they did from the unmapped address before. The 26 new flops are the 24 bits of the mark, its write decode and the flag that holds the mark until the free lists load their first count.

::

   registers whose cones differ in structure: 3380, of which 25 differ in simulation over 65536 random states
   changed registers 25, new registers 26, gates copied 547, sources 395 (57 reused gates)

Sign-off's equivalence check compared the final netlist of eco-01 with the patched netlist and passed (6 of 6 items), and its RTL check passed with 20 of 24,676 compare points resting on random cycles.

eco-01
------

The ECO stage copied 424 gates, took over 123 dead gates of the old cones within 150 um of where their copies wanted to be, and left 182 dead gates in place. The core_clk leaves around the register file already drove 8 sinks each, and the first attempt hung the new flops on the nearest leaves with room, 90 to 820 um away. They now get four leaf buffers of their own on branch nets of the register tree, 22 to 42 um from a sibling leaf. Nothing was repaired before routing, and the stage routed with 0 violations (455 cells added, 1,029 nets with changed pins).

The ECO rounds then found the new nets unbuffered:

::

   eco:  routed design: 142 electrical violations, 1 timing checks below 0   (setup -1.095 ns)
   eco2: routed design: 4 electrical violations, 1 timing checks below 0     (setup -0.220 ns)
   final: setup slow wns -0.035 tns -0.043

Sign-off (``fbm_eco_01``) failed ``slack`` with -0.035 ns from ``u_axi_slave.req_addr[9]`` to ``u_regs.rsp_rdata[17]``, and ``frozen`` on one start cell moved:

::

   fail placement: 1 changes: _52719_ (was 253.44 1927.8 R0, is 250.56 1924.02 MX)

The path ran through two reused dead gates: an ``sg13g2_nand4_1`` that drove 0.070 pF at 1.28 ns of slew, 130 um from the rest of its cone, and an ``sg13g2_o21ai_1`` at 0.83 ns. ``_52719_`` was such a gate, which the ECO round resized and then legalized, since the round holds only cells of unchanged master in place.

Fix in eco-02:

* A dead gate is taken over only within 25 um of its copy's place.
* The ECO stage repairs slew, capacitance, fanout and setup to 0.6 ns on the placement's estimate before routing, with no buffer of release 1.2 removed. Repair resized 6 start cells, and each got its master back.

eco-02
------

::

   copied gates placed on dead gates: 23, new gates: 524, dead gates left: 282
   start cells given their masters back after repair: 6
   cells added: 641
   nets rerouted: 1066
   router violations: 0
   eco:  routed design: 0 electrical violations, 1 timing checks below 0   (setup -0.452 ns)
   eco2: routed design: 0 electrical violations, 0 timing checks below 0
   final: setup slow wns 0.206, hold fast wns 0.050

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (start)
     - eco-01
     - eco-02
   * - Setup, slow corner, flow's extraction
     - +0.624 ns
     - -0.035 ns
     - +0.206 ns
   * - Hold, fast corner, flow's extraction
     - +0.010 ns
     - +0.050 ns
     - +0.050 ns
   * - Cells added by the ECO stage
     -
     - 455
     - 641
   * - Dead gates of the old cones reused, left
     -
     - 123, 182
     - 23, 282
   * - Nets with changed pins at the ECO stage
     -
     - 1,029
     - 1,066
   * - Start cells moved (sign-off ``frozen``)
     -
     - 1
     - 0
   * - Sign-off: setup, hold
     - +0.752, +0.010 ns
     - -0.035, +0.047 ns
     - +0.206, +0.045 ns
   * - Sign-off: cells added, nets rerouted
     -
     - 543, 2,059
     - 645, 1,859

Sign-off of eco-02 in clean-e passed 30 checks: ``equiv``, ``rtl``, ``frozen`` (0 cells moved, removed or resized), ``slack`` (+0.206 ns setup from ``u_axi_slave.req_addr[9]`` to ``u_regs.rsp_rdata[0]``, +0.045 ns hold), ``electrical``, ``drc``, ``lvs``, ``ir`` (0.387%) and the bench, coverage and mutant checks among them. It failed the ECO's own goals, which were written before eco-01's sign-off run:

::

   fail cells_added: 645 (at most 560)
   fail nets_rerouted: 1859 (at most 1350)

eco-01 had added 543 cells and rerouted 2,059 nets. The repair before routing, which closed the timing, added about 90 buffers, and the 25 um reach reused 100 fewer dead gates. The router reroutes about 800 nets beside those whose pins change. Both misses stand in ``signoff/pending``. ``record`` failed as well, because the configuration had no recorded figures before this run.

The ECO rounds' hold repair also lifted release 1.2's thinnest hold path, which had +0.010 ns at the fast corner, because the rounds repair hold to 0.05 ns wherever they repair.

Picture
-------

``fbm_eco_changes.png`` (``make eco-image``, on eco-02) shows the 555 cells that the ECO named, its gates, ties, leaf buffers and the new flops, in red over the cells of the band's west half, in a box of 818 by 171 um. The other 90 added cells keep the names that repair gave them and are not marked.

Not checked
-----------

* The classification of changed registers rests on random simulation. A register that it missed would leave the final netlist unequal to the patched one, which sign-off's equivalence check proves.
* The 282 dead gates of the old cones stay in place unloaded, because the start's placement is frozen. They draw leakage only.
* The classification was not run on a netlist with a planted change that the simulation must find. Sign-off's ``equiv`` passed on both ECOs.
* The stricter antenna deck of the closing notes was not run on the ECO's GDS. Sign-off's ``antenna`` check passed.
