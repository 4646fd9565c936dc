Diodes at the blocks and the antenna check on the GDS
=====================================================

A copy of the kit's antenna deck that counts a diode or a driver only from the metal that joins it to the gate found five gates over the ratio limit of 200 in the GDS of release 1.6's clean-checkout build, none of which sign-off's ``check_antennas`` had reported:

.. list-table::
   :header-rows: 1

   * - Level
     - Gate (net)
     - Ratio
   * - ``fbm``
     - ``hold22709/A`` (``qr_data[306]``)
     - 431 on Metal4
   * - ``fbm``
     - ``hold25183/A`` (``qr_data[50]``)
     - 382 on Metal4
   * - ``fbm``
     - ``hold25050/A`` (``qr_data[4]``)
     - 349 on Metal4
   * - ``fbm``
     - ``hold22996/A`` (``qr_data[132]``)
     - 223 on Metal4
   * - ``fbm_quarter``
     - ``g_bank[1].u_sram.u_macro/A_ADDR[5]`` (``net4952``)
     - 230 on Metal4

``check_antennas`` sees an SRAM or a quarter only through its LEF. The SRAM's LEF gives a partial metal area on Metal2 alone, and the quarter's abstract gives none, so the metal inside the block that joins a pin to its gate, and the block's driver on an output, are out of its sight. The top's hold cells behind quarter outputs had no diode and were reached through the quarter's own wire. The kit's ``antenna.drc`` passes most of these gates, because it counts a diode or driver on the net even when only a higher metal joins it.

Fixes
-----

* ``place_block_diodes`` puts an ``sg13g2_antennanp`` beside every SRAM input and beside every gate that a block output drives, before global route and again after repair. In quarter wk-i this placed 312 diodes, and in the top 1,896 before the route and 346 after repair.
* In wk-i legalization in front of the SRAM pin edges left 113 of those diodes 25 to 75 um from their pins, and each ECO round, which counted a diode only within 25 um, added the 113 again. The final quarter then had 14 ``A_DIN`` slew violations and one net over the fanout limit. The ECO rounds now count a diode within 100 um and run ``repair_design`` again after any new diode. In wk-j they added none.
* In wk-j the diodes of ``repair_antennas`` then took one net to a fanout of 9 against 8 (five gates and four diodes, three of them beside a gate 480 um from the driver). The ECO rounds now move the farthest diode group of such a net, with its gate, to an ``sg13g2_buf_4`` at the driver, before the route and again after any antenna round that breaks the limit.
* A trial of the top on wk-i's quarter left three hold cells inside ``u_quarter3`` over the limit, behind the pins ``gc_row[0]``, ``gc_row[1]`` and ``gc_event[12]`` (381, 282 and 318 on Metal4). The top's diodes at those pins had been legalized 60 um away. The quarter's ECO rounds now put a diode beside every gate behind an input port.
* ``make antenna-gds`` runs the stricter copy of the deck on each level's GDS and fails on a gate more than 10% over its limit.

Runs
----

wk-i and wk-j are working builds of this release. Each step ran again from the stage whose script changed, at 8 threads. The GDS check is ``make antenna-gds`` (or the same deck by hand on wk-i), read by ``scripts/antenna_report.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO rounds
     - Final layout (flow)
     - GDS antenna check
   * - wk-i
     - diodes at SRAM inputs and at the gates that SRAM outputs drive (312 before the route, 93 after repair)
     - 113 diodes added again in each round
     - setup +1.203, hold +0.056; 15 slew and fanout violations
     - 2 gates at 206 on Metal4 (inside ``g_bank[3]``'s SRAM)
   * - top wk-i-1
     - the top on wk-i's quarter, diodes at the quarters (1,896 and 346)
     - 4 diodes of ``repair_antennas``
     - setup +0.759, hold +0.030; no violation
     - 6 gates more than 10% over (282 to 381 on Metal4, inside ``u_quarter3``), 4 within 10%
   * - wk-j-1
     - a diode counts within 100 um in the ECO rounds, ``repair_design`` after new diodes; run twice, the second time with a fanout split before the route only, which found nothing to split
     - no diode added
     - setup +1.129, hold +0.052; ``fanout7485/X`` 9 against 8
     - no gate over the limit
   * - wk-j-2
     - diode groups split off nets over the fanout limit, also after antenna rounds
     - 1 split after an antenna round
     - setup +1.129, hold +0.053; no violation
     - not run
   * - wk-j-3
     - diodes beside the gates behind the quarter's input ports (121 and 44 in the two rounds); the split takes every load at least half as far as the farthest diode
     - 1 split after an antenna round
     - setup +1.131, hold +0.052; no violation
     - 2 gates at 202 on Metal4 (``hold7242/A``, an internal net), accepted
   * - top wk-j-3
     - the top on wk-j-3's quarter (2,153 diodes before the route, 354 after repair)
     - 23 diodes of ``repair_antennas``, no split
     - setup +0.794, hold +0.008; no violation
     - 8 gates at 201 or 202, accepted (the quarter's two, and six on Metal3 in the top's band)

The first attempt at wk-j-3 stopped in its first ECO round: on ``g_lane[0].u_lane.current_page[0]`` (seven gates and two diodes of ``repair_antennas``) no load stood within 10 um of the farthest diode, and the split then grouped loads by their distance from the driver instead.

The quarter's 658 diodes take 3,581 um2, and its utilization on the final layout rose to 59.0% (318,184 um2 of cells in 539,160 um2), just over the 56% to 59% that the floorplan check accepts. It stands in ``signoff/pending`` as ``fbm_quarter_utilization``.

Sign-off
--------

The quarter's run on wk-j-3 (``signoff run signoff/fbm_quarter.toml --record -j 6``) ended with::

   SIGNOFF PASS fbm_quarter: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The top's run on top wk-j-3 (``signoff run signoff/fbm.toml --record``) ended with::

   ERROR lvs          10 of 11 items passed, 1867 s
           error inside/fbm_quarter: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 7222 s
           error run: klayout exited with -9: no output; see /var/cache/fbm-wk-j/build/signoff/fbm/drc/extra4.log
   FAIL  levels       0 of 1 items passed, 0 s
           fail fbm_quarter: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fbm (not signed off): 26 passed; failed: drc, lvs, levels; not applicable: lock, frozen, rebuilt, faults, record

The top's run was started while the quarter's run was still on its DRC, so the quarter's report did not yet exist when ``levels`` and ``lvs`` looked for it. The kernel log shows the out-of-memory kill of a 17.5 GB KLayout of the DRC. Slack passed at +0.794 ns setup and +0.008 ns hold, and power and IR drop passed without the quarters' power (33.65 mW, 0.368% on VDD and 0.379% on VSS). The layout itself was not judged by either check. Note that ``make signoff`` also runs the two levels' sign-off side by side, and only the top's longer flow has so far kept its run behind the quarter's. ``drc``, ``lvs`` and ``levels``, and ``power`` and ``ir``, were started again with their own output folders after the quarter's run had passed. There ``lvs`` passes (10 of 10 items, the quarter taken as clean from its own report), and ``power`` and ``ir`` pass with each quarter at the 14.45 mW of its own run: 91.47 mW, 0.379% on VDD and 0.391% on VSS. ``drc`` and ``levels`` had not ended when this record was written.

The project's own checks on wk-j-3 all pass but two: stage margins at both levels, flat timing (setup +0.794 ns, hold +0.002 ns, boundary +1.693 / +0.044 ns), the top's floorplan, the power sources, scan shift, the four-state checks, ``make antenna-gds`` at both levels and every bad case. The quarter's floorplan check misses on utilization (59.0%), and the layer RC correlation on its capacitance half (53.8%, slack half -0.196 ns).
