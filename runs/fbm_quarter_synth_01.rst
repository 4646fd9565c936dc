synth-01: cell count and RETURN_DEPTH
=====================================

The first synthesis of the full quarter, with ``RETURN_DEPTH`` at its default of 12, gave 8,728 standard cells and the four SRAMs::

     8732 1.24E+06 cells
        4 1.06E+06   RM_IHPSG13_1P_1024x64_c2_bm_bist
     2545 1.25E+05   sg13g2_dfrbpq_1
       29  894.499   sg13g2_slgcp_1
   Chip area for module '\fbm_quarter': 1237379.996800

That is 0.18 mm2 of cells, about 55% of the 16,000 cells per quarter that the requirements estimate, and below the plan's 0.23 to 0.29 mm2.

We then synthesized every depth from 8 to 14 in scratch runs (``make fbm_quarter-synth-scratch SYNTH_PARAMS=RETURN_DEPTH=N``), all on the quarter RTL of commit 7a2d38b. The override goes to ``read_slang -G``, because slang elaborates at read time and a later ``chparam`` would change nothing. Placed cells are measured at depth 14 (place-06) and scaled by the same ratio (1.34) for the other depths, so those are estimates.

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
     - Cells at synthesis
     - Flops
     - Cell area
     - Placed cells
   * - 8
     - 6,674
     - 1,967
     - 139,679 um2
     - about 8,900
   * - 9
     - 7,492
     - 2,163
     - 156,079 um2
     - about 10,000
   * - 10
     - 8,096
     - 2,289
     - 164,677 um2
     - about 10,800
   * - 11
     - 8,680
     - 2,427
     - 176,343 um2
     - about 11,600
   * - 12
     - 8,716
     - 2,547
     - 181,821 um2
     - about 11,700
   * - 13
     - 9,398
     - 2,691
     - 194,591 um2
     - about 12,600
   * - 14
     - 9,613
     - 2,817
     - 201,641 um2
     - 12,857 (measured)

Placement adds about a third to the synthesized count (3,244 cells at depth 14):

* 1,164 tie cells, one for every SRAM pin tied off and one for every eight resetless flops;
* 316 buffers at the ports;
* 1,764 buffers in the fanout-8 trees of ``scan_en``, ``rst_n`` and the clock gate enables, and in repair.

Depth 14 comes nearest 16,000 placed cells and is now the RTL default. Even there the quarter is about 20% under the estimate, so the estimate in the plan is to be corrected to about 12,900 placed cells and 0.27 mm2 per quarter. The design is neither padded nor cut to reach the estimate.
