Top grt-01 and grt-02: first global route of the top
=====================================================

These runs take cts-06 through ``flow/scripts/fbm_grt.tcl``, by hand with make's environment as for the tree stage. The quarters are still the views of the placed quarter.

Before routing, the stage places an ``sg13g2_antennanp`` beside every quarter input and beside every top-level gate that a quarter output drives, because the quarter's abstract has no antenna values and ``check_antennas`` cannot see those wires. The clock pins are left out, since each is driven by a buffer a few microns away. That made 3,081 diodes, about 16,700 um2.

The layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which is what served the quarter's spine, with Metal2 relaxed later to 0.45 there. The band is the only routing area of the top, because the quarters block every signal layer up to TopMetal1::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       633909        204468          67.74%
   Metal3     Horizontal     773308        371324          51.98%
   Metal4     Vertical       634842        509704          19.71%
   Metal5     Horizontal     759836        622591          18.06%
   TopMetal1    Vertical       126713         82743          34.70%

grt-01: no pin access on two quarter clock pins
-----------------------------------------------

The detailed router's pin access, which the stage runs ahead of the global route, found no access point on two quarter clock pins::

   [ERROR DRT-0073] No access point for u_quarter1/clk (fbm_quarter).
   [ERROR DRT-0073] No access point for u_quarter0/clk (fbm_quarter).

The pins are Metal2 shapes of 0.2 x 0.72 um on the quarters' north edges, at the same offset in every quarter, and quarters 2 and 3 have access. We checked three suspects on the cts-06 database and none was the cause: the new pin buffers (moved 15 um east, the error stays), the boundary diodes (left out, the error stays) and the power grid (only the Metal1 rail of the first band row lies within 5 um of the pins). The cause is not known. The stage now leaves pin access to the detailed route, which cannot start until this is cleared.

grt-02
------

RESULT_GRT02
