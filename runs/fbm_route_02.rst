Top place-10 to final-02: the top on the routed quarter
=======================================================

This pass builds ``fbm`` with ``make top-final`` at 8 threads, from scan to the hand-off views in 63 minutes, on the views of the routed and signed-off quarter (final-04). Every stage reran, because the quarter's outline and views changed.

Changes
-------

* The quarter lies within its outline on every layer (see ``fbm_quarter_route_03.rst``), which the top's DRC of final-01 called for. The quarter is 1,015.68 x 1,598.94 um, and the top's floorplan script sized the die from it::

     die: 4203.36 x 2101.68 um
     channels: 30.00 30.00 30.00 um
     band: 480.06 um high, 2.018 mm2

* The top's tree and global route stages repair slew and capacitance 15% under their limits, as the quarter does. In final-01 one net of 0.915 pF behind an ``sg13g2_buf_2`` had 2.42 ns of slew, under the library's 2.51 ns, and cost 2.8 ns at global route.
* The top is built on the routed quarter's views, not on those of its clock tree stage, so the tree and the hold repair see the quarter's final clock-to-output.
* The ECO runs twice and buffers nets that extraction still shows over a limit (as in the quarter).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow / fast
     - Note
   * - place-10
     - +0.944
     - (ideal clocks)
     - 42,476 cells
   * - cts-10, before repair
     - -1.622
     - -0.295 / -0.232
     - 292 delay buffers balance the top to the quarters' insertion
   * - cts-10
     - +0.306
     - +0.007 / +0.024
     - 
   * - grt-07, before repair
     - -1.016
     - -0.853 / -0.163
     - no overflow
   * - grt-07
     - +0.327
     - -0.145 / -0.102
     - 
   * - eco, first round
     - 
     - 
     - 4 electrical violations, 2 timing checks below 0; 6 buffers, 267 hold cells, 548 nets rerouted, 0 router violations
   * - eco2, second round
     - 
     - 
     - nothing to repair
   * - final-02
     - +0.260
     - +0.157 / +0.048
     - 0 slew, capacitance or fanout violations

Against final-01, setup routed and extracted moved from -0.231 to +0.260 ns, and hold from -0.029 / -0.056 ns in the flow's own timing (-0.194 / -0.144 ns at sign-off) to +0.157 / +0.048 ns.

Stage margins
-------------

The global route and the routed stage meet their margins, but placement and the tree do not::

   Stage                Target    Slack     Lost  Allowed  Result
   placement            +1.000   +0.944   +0.638    1.000  below target
   clock tree           +0.600   +0.306   -0.021    0.600  below target
   global route         +0.300   +0.327   +0.067    0.300  ok
   routed, extracted    +0.000   +0.260                    ok

Placement ended 56 ps under its margin. The tree lost 0.638 ns, within the 1.0 ns that placement was to hold, but not enough was left for the tree's own +0.6 ns. Before repair the tree stage read -1.622 ns: the top's registers are clocked 5.08 ns after the clock port on average (4.72 to 5.38 ns at the slow corner, cts-10), so as to meet the quarters' insertion delay, and that 0.67 ns spread comes on top of the paths that placement had timed with ideal clocks. We have not yet found a change that keeps the placement margin through the tree. The top has now missed the tree's margin in three passes (cts-06 +0.423, final-01 +0.339, final-02 +0.306 ns), after three different changes to the tree and its repair, so the row stays in ``signoff/pending`` with these figures and this cause.

Flat timing
-----------

``make flat-timing`` reads both final netlists, each quarter's SPEF at its instance path, and every mode and corner in a session of its own::

   Mode   Corner    Setup     Setup           Hold      Hold        Boundary  Boundary
                   WNS ns    TNS ns  Ends   WNS ns    TNS ns  Ends  setup ns   hold ns
   func   slow      0.260     0.000     0    0.140     0.000     0     1.065     0.279
   func   fast      3.595     0.000     0   -0.057    -0.138     3     4.201     0.056

The three hold misses are the same port path in both modes, ``scan_in[7]`` into the scan input of ``start_event[52]``. Its 0 ns minimum input delay counts from the mean clock arrival, and in the flat netlist that mean is taken over the quarters' registers too, so the path's reference became a return register inside ``u_quarter3`` (1.803 ns) instead of one of the top's. Every path across the quarter boundaries passes (setup +1.065 ns, hold +0.056 ns). Sign-off of the top alone passes the same port. The miss stands in ``signoff/pending`` under ``fbm_flat_timing``.

Project checks
--------------

* The floorplan check of the final layout passes at both levels: quarter utilization 55.0%, channels 30.00 um, strip 22.68 um, band 480.06 um at 49.2% density, every pin on its edge, 8 chains with one lockup latch.
* The scan shift passes through all 8 top chains and both quarter chains on the final netlists (40 ns).
* The four-state check after reset passes on the RTL and on the netlists.

Sign-off
--------

The whole run (``signoff run signoff/fbm.toml --record``, 67 minutes, DRC most of it) gives SIGNOFF PASS with 30 checks passed. The quarter's run of final-04 had given SIGNOFF PASS on the same GDS, so ``levels`` passes too::

   PASS  drc          3 of 3 items passed, 3969 s
   SIGNOFF PASS fbm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-01
     - final-02
   * - Setup, slow corner
     - -0.231 ns
     - +0.260 ns
   * - Hold, slow / fast corner
     - -0.194 / -0.144 ns
     - +0.157 / +0.048 ns
   * - Slew pins over
     - 2
     - 0
   * - DRC markers
     - 36, at the quarter edges
     - 0
   * - IR drop, VDD / VSS
     - 0.38% / 0.39%
     - 0.364% / 0.349%
   * - Power (workload, typical corner)
     - 92.64 mW
     - 88.59 mW
   * - Verdict
     - SIGNOFF FAIL (pending rows added after the start)
     - SIGNOFF PASS

The ``equiv`` and ``rtl`` checks pass since the quarters' scan inputs are held at 0 in the functional comparison (``[[inserted]]``): the flow joins them to the top's chains, and with ``scan_en`` at 0 the quarters do not read them. This was first run with ``--only equiv,rtl`` on final-01. The 31 of 24,505 compare points that the proof leaves open (``u_free_list0.free_count`` and others) now rest on the check's 20,000 random cycles, which it states in a note.

The design is not yet signed off, because the project's stage margin table and flat timing still miss, as described above.
