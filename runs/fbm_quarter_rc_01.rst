Layer RC correlation at its cause
=================================

The quarter of release 1.1 (clean-checkout build of ``b3221c8``, clean-c) missed both halves of the layer RC requirement: 1,484 of 2,757 nets over 100 um within 10% of extraction, and the slack of the 100 worst setup endpoints moved by up to +0.407 ns. This record traces both on that one layout. The global-route database was estimated again in the flow's own way, and the routed database before the ECO was timed on the ECO's extraction, as ``scripts/routed_slacks.tcl`` times it, so only the parasitics differ.

Slack, path by path
-------------------

``scripts/slack_split.tcl`` writes the timer's JSON report of the worst path to each endpoint, and ``scripts/slack_split.py`` splits the change into the launch and capture clock arrivals, the cell and wire delays of the data path, and the rest (setup time, uncertainty, pessimism removal). Our estimate reads up to 8 ps away from the stage's own ``grt.ends`` (0.864 against 0.872 ns at ``queue_event[23]``), because the stage timed its database before it was written and read back.

The 20 endpoints that moved most, in ns (extracted minus estimate), and the same endpoints under the new estimate described below:

.. list-table::
   :header-rows: 1

   * - Endpoint (``g_lane[1].u_lane.``)
     - Estimate
     - Extracted
     - Change
     - Launch clock
     - Capture clock
     - Cells
     - Wires
     - New estimate
     - New change
   * - ``queue_event[23]``
     - 0.864
     - 1.280
     - +0.416
     - -0.236
     - -0.216
     - -0.367
     - -0.043
     - 1.211
     - +0.069
   * - ``queue_event[16]``
     - 0.845
     - 1.250
     - +0.405
     - -0.236
     - -0.218
     - -0.360
     - -0.052
     - 1.164
     - +0.086
   * - ``queue_event[22]``
     - 0.892
     - 1.297
     - +0.405
     - -0.236
     - -0.216
     - -0.352
     - -0.053
     - 1.205
     - +0.092
   * - ``queue_event[21]``
     - 1.085
     - 1.489
     - +0.404
     - -0.236
     - -0.214
     - -0.352
     - -0.045
     - 1.413
     - +0.076
   * - ``queue_event[17]``
     - 1.028
     - 1.426
     - +0.398
     - -0.236
     - -0.215
     - -0.362
     - -0.035
     - 1.350
     - +0.076
   * - ``queue_event[33]``
     - 1.048
     - 1.436
     - +0.388
     - -0.236
     - -0.217
     - -0.351
     - -0.029
     - 1.388
     - +0.048
   * - ``queue_event[39]``
     - 1.050
     - 1.435
     - +0.385
     - -0.236
     - -0.215
     - -0.342
     - -0.033
     - 1.383
     - +0.052
   * - ``queue_event[35]``
     - 1.044
     - 1.426
     - +0.382
     - -0.236
     - -0.216
     - -0.344
     - -0.031
     - 1.362
     - +0.064
   * - ``queue_event[18]``
     - 1.091
     - 1.471
     - +0.380
     - -0.236
     - -0.215
     - -0.337
     - -0.034
     - 1.391
     - +0.080
   * - ``queue_event[24]``
     - 0.948
     - 1.327
     - +0.379
     - -0.236
     - -0.208
     - -0.332
     - -0.039
     - 1.275
     - +0.052
   * - ``queue_event[43]``
     - 0.836
     - 1.212
     - +0.376
     - -0.236
     - -0.218
     - -0.343
     - -0.032
     - 1.159
     - +0.053
   * - ``queue_event[46]``
     - 0.841
     - 1.215
     - +0.375
     - -0.236
     - -0.216
     - -0.333
     - -0.032
     - 1.147
     - +0.068
   * - ``queue_event[31]``
     - 0.939
     - 1.312
     - +0.373
     - -0.236
     - -0.214
     - -0.318
     - -0.045
     - 1.268
     - +0.044
   * - ``queue_event[27]``
     - 0.931
     - 1.299
     - +0.368
     - -0.236
     - -0.217
     - -0.319
     - -0.045
     - 1.256
     - +0.043
   * - ``queue_event[44]``
     - 0.850
     - 1.214
     - +0.364
     - -0.236
     - -0.217
     - -0.323
     - -0.042
     - 1.166
     - +0.048
   * - ``queue_event[41]``
     - 1.082
     - 1.442
     - +0.360
     - -0.236
     - -0.214
     - -0.329
     - -0.034
     - 1.383
     - +0.059
   * - ``queue_event[34]``
     - 1.036
     - 1.396
     - +0.360
     - -0.236
     - -0.216
     - -0.326
     - -0.031
     - 1.334
     - +0.062
   * - ``queue_event[38]``
     - 1.074
     - 1.434
     - +0.360
     - -0.236
     - -0.217
     - -0.325
     - -0.034
     - 1.376
     - +0.058
   * - ``queue_event[26]``
     - 0.977
     - 1.335
     - +0.358
     - -0.236
     - -0.209
     - -0.308
     - -0.039
     - 1.291
     - +0.044
   * - ``queue_event[28]``
     - 0.980
     - 1.337
     - +0.357
     - -0.236
     - -0.215
     - -0.309
     - -0.045
     - 1.296
     - +0.041

The clocks are 0.22 to 0.24 ns earlier when extracted, at launch and capture alike, so they account for only 0.02 ns of the change. The rest lies in the cell delays of the data path, which fall by about 15 ps at each of its 25 stages. Each stage reads a higher load in the estimate, on short nets most of all:

.. code-block:: text

    pin           cell             delay est  ext    load pF est  ext
    _06442_/Y     sg13g2_nor2_1    0.102      0.085  0.0051       0.0032
    _06446_/Y     sg13g2_nand2_1   0.757      0.712  0.0940       0.0874
    _06726_/Y     sg13g2_nand2_1   0.163      0.132  0.0110       0.0074
    _12370_/Y     sg13g2_nor2_1    0.100      0.081  0.0070       0.0038

The parameters of the estimate were compared with what extraction uses:

* Wire resistance. The table takes ``setRC.tcl``'s 2.54 ohm/um on Metal2 and 1.54 on Metal3, against 0.44 in the extraction rules. An earlier attempt with the rules' values moved the slack by 11 ps (``signoff_clean_01.rst``), and the wire delays above change by 0.03 to 0.05 ns in all, so resistance is not the cause.
* Via resistance. The estimate and the extractor both read 20 ohm a cut from the technology LEF.
* Slew. It follows the load, and is higher where the load is higher (0.879 against 0.816 ns at ``_06446_/Y``).
* Clock nets at double spacing. The quarter's root nets extract well below the layer values: ``clk`` 0.117 pF against 0.161 estimated, ``delaynet_39_core_clk`` 0.043 against 0.078. The estimate ignores the non-default rule (the same values with and without it).

The load excess on short nets comes from the global route. Each layer in turn was given a unit capacitance, which returns every net's global-route length on it. A net of 8.9 um span (``_01508_``) reads 9.4 um of Metal2 and 7.2 um of Metal3, one routing cell, and extracts as about 8 um. Over all nets whose pins did not move, the estimate exceeds extraction by a nearly constant 1.1 to 1.2 fF under 100 um, whatever the span:

.. list-table::
   :header-rows: 1

   * - Pin span
     - Nets
     - Estimate over extracted, total
     - Mean excess
   * - under 5 um
     - 989
     - 2.76
     - 1.22 fF
   * - 5 to 10 um
     - 1,813
     - 1.82
     - 1.11 fF
   * - 10 to 20 um
     - 2,540
     - 1.41
     - 1.09 fF
   * - 20 to 40 um
     - 2,633
     - 1.21
     - 1.17 fF
   * - 40 to 70 um
     - 2,285
     - 1.11
     - 1.21 fF
   * - 70 to 100 um
     - 1,026
     - 1.07
     - 1.21 fF
   * - over 100 um
     - 2,717
     - 1.01
     - 0.29 fF

No per-layer value can remove a constant per net. A non-negative least-squares table fitted on all nets left the short nets at 1.92 and 1.18 times their extraction and pulled the nets over 100 um to 0.97. A fit of the relative error fixed the short nets and put the long ones at 0.81.

The fix
-------

The global-route stage now estimates nets under 100 um and every clock net on their Steiner tree with the ``set_wire_rc`` values that placement and the tree already use, scaled by a length factor of their class and pin span (``estimate_global_route`` in ``flow/scripts/load.tcl``). Signal nets over 100 um keep the global route and the layer table, so the capacitance half of the requirement is judged on the same values as before. The factors are fitted on this layout by ``flow/scripts/fit_length_factors.tcl`` and committed as ``flow/length_factors.tcl``. They lie between 0.97 and 1.10, since the Steiner tree follows the pins and the wire values were fitted through it. OpenROAD's ``est::estimate_parasitic_net`` estimates one net on its Steiner tree whatever the parasitics source, which is what the stage uses.

On the same layout, with the stage's own choice of the 100 worst endpoints (``scripts/rc_correlation.tcl``):

.. code-block:: text

    nets within 10% of extraction                  1534 (55.6%, limit all)
    estimate / extracted, 5th percentile           0.825
    estimate / extracted, median                   0.998
    estimate / extracted, 95th percentile          1.361
    largest slack change, extracted - estimate     -0.155 ns (limit 0.3)
    mean slack change                              -0.013 ns

.. list-table::
   :header-rows: 1

   * - Figure, clean-c quarter
     - Layer table
     - Class estimate
   * - Largest slack change of the 100 worst
     - +0.407 ns
     - -0.155 ns
   * - Mean slack change
     - +0.153 ns
     - -0.013 ns
   * - Launch clock arrival change, mean of the 100
     - -0.222 ns
     - +0.013 ns
   * - Nets over 100 um within 10%
     - 53.8%
     - 55.6%

The largest change is now on the SRAM read registers of bank 3 (-0.158 ns), where the estimate reads the SRAM clock 0.05 ns late and the read registers' clock 0.06 ns early. The estimate is now optimistic there, which the stage margins of the next build will show.

On the release run
------------------

The clean-checkout run of ``aaa787e`` (clean-d, ``signoff_clean_03.rst``) built the quarter with the class estimate from its first stage on. Its global route now reads within 0.06 ns of the routed layout, where release 1.1 lost nothing but read 0.23 ns pessimistic:

.. code-block:: text

    Stage                Target    Slack     Lost  Allowed  Result
    placement            +1.000   +1.706   +0.385    1.000  ok
    clock tree           +0.600   +1.321   +0.020    0.600  ok
    global route         +0.300   +1.301   +0.063    0.300  ok
    routed, extracted    +0.000   +1.238                    ok

    nets within 10% of extraction                  1476 (53.8%, limit all)
    largest slack change, extracted - estimate     -0.067 ns (limit 0.3)
    mean slack change                              -0.038 ns

.. list-table::
   :header-rows: 1

   * - Quarter
     - clean-c (release 1.1)
     - clean-d
   * - Global route, setup (slow)
     - +0.838 ns
     - +1.301 ns
   * - Routed and extracted, setup (sign-off)
     - +1.071 ns
     - +1.238 ns
   * - Hold (sign-off, fast)
     - +0.058 ns
     - +0.052 ns
   * - Cell area
     - 315,834 um2
     - 313,791 um2
   * - Power (workload, typical)
     - 14.52 mW
     - 14.43 mW
   * - Slack change of the 100 worst
     - +0.407 ns
     - -0.067 ns
   * - Nets over 100 um within 10%
     - 53.8% of 2,757
     - 53.8% of 2,741

The 100 worst endpoints are now the SRAM read registers of bank 3, whose paths hold no wire or cell of the logic, and ``make quarter-slack-split`` puts their change in the clock arrivals (launch -0.029 ns and capture -0.061 ns on average). The global route's setup repair found no path under its margin of 0.3 ns, and the quarter came out 2,043 um2 smaller than in release 1.1. The slack half of the requirement passes on this run, and the capacitance half stays at 53.8%.

The top
-------

The same estimate was tried on the global route of the top of clean-c, against its routed database before the ECO:

.. list-table::
   :header-rows: 1

   * - Mean arrival, slow corner (ns)
     - Layer table
     - Class estimate
     - Extracted
   * - ``core_clk`` registers
     - 4.681
     - 4.545
     - 4.571
   * - ``axi_clk`` registers
     - 5.030
     - 4.893
     - 4.454

``core_clk`` comes within 0.03 ns of extraction, but ``axi_clk`` stays 0.44 ns late. Its root chain of 42 buffers at double spacing is estimated at about 0.10 ns a buffer on the Steiner tree too, against 0.089 extracted, and the quarter holds too few such nets to fit a factor for it. The band's long nets also keep the quarter's layer table, and the top's worst endpoints read up to 0.39 ns pessimistic (``u_gather_seq.gen_quarter[3].u_generator.current_valid``, 1.413 against 1.798 ns). The top therefore keeps the layer table at its global route, and its tree stage keeps the measured chain correction (12 ps a buffer per 70 um). A fit of the chain's nets on a routed top would be the next step.

Capacitance, the bound
----------------------

``flow/scripts/rc_bound.py`` searches the per-layer values (Metal2 to TopMetal1, the only layers these nets use) by branch and bound for the largest share of nets over 100 um within 10%. The count of nets whose band touches a box of values bounds that box from above, so the upper bound is certified. The search stopped on its limit of open boxes, which leaves the gaps below.

.. list-table::
   :header-rows: 1

   * - Lengths per layer
     - Table in use
     - Best table found
     - Upper bound
   * - routed
     - 44.7%
     - 66.2%
     - 66.4%
   * - global route, as the stage estimates it
     - 53.8%
     - 56.2%
     - 57.7%
   * - global route, with a table of its own for the clock tree nets
     - 53.8%
     - 58.7%
     - 59.9%

No per-layer table reaches more than three nets in five on this layout. The report of the same script splits the nets by class, and the share within 10% follows the neighbours along each net's route (the average number of its two adjacent tracks that hold another signal net):

.. list-table::
   :header-rows: 1

   * - Adjacent sides
     - Nets
     - Within 10%
     - Estimate over extracted (5th, 50th, 95th percentile)
   * - 0 to 0.25
     - 170
     - 6.5%
     - 1.009, 1.366, 1.838
   * - 0.5 to 0.75
     - 474
     - 49.8%
     - 0.944, 1.094, 1.323
   * - 0.75 to 1.0
     - 793
     - 69.9%
     - 0.846, 0.995, 1.177
   * - 1.25 to 1.5
     - 295
     - 55.3%
     - 0.776, 0.919, 1.049
   * - 1.5 to 2.0
     - 132
     - 20.5%
     - 0.708, 0.864, 0.939

Length, dominant layer and fanout show no such trend (45 to 68% within 10% in every bin). The logarithm of each signal net's extracted capacitance per micron correlates with its adjacent sides at 0.90, and routed length per layer plus one term per adjacent side (7.7E-05 pF/um a side) puts 94.3% of the nets within 10%. That fit is in-sample and only shows the cause.

The layout side was looked at once. The kit's density rules ask for 35% on Metal1 to Metal5 and 25% on TopMetal1, and the quarter's own wires and straps cover 2 to 6% of Metal1 to Metal5 and 18% of TopMetal1. The flow inserts no metal fill. A copy of the routed quarter was filled with OpenROAD's ``density_fill`` and the platform's fill rules (66,461 shapes). Stored as fill, the shapes leave the extraction unchanged. Written as wires of a ground net they raise the total capacitance by 1.8%, and the share within 10% goes from 53.8% to 54.7% (5th and 95th percentile 0.808 and 1.324). Fill kept 1 um from other metal adds too little to the sparse nets to close the spread.

What was not done
-----------------

* The length factors were fitted on the layout of release 1.1 and not refitted on clean-d.
* The bound's gaps of 0.2 to 1.5 points were left open. The neighbour measure counts the same layer only.
* The fill experiment stands ground-net wires in for fill, and the kit's density deck was not run on the quarter.
* No per-net table of the top's ``axi_clk`` chain was fitted.
