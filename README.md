# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Placed top level, run top place-04](runs/fbm_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full size. The quarter is routed to GDS (run final-01) and its first whole sign-off run failed on the items listed in `signoff/pending`. The top has its clock tree, and its global route still overflows in the south strip (run top grt-03). Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | placed, worst setup slack +0.949 ns (top), +1.700 ns (quarter); routed quarter +0.806 ns | top place-05, quarter place-06 and final-01 |
| Setup margin after placement | +1.0 ns | quarter met; top missed by 51 ps since the page table's netlist fix (+1.021 ns in place-04 before it) | top place-05, quarter place-06 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns | quarter +1.474, +0.873, +0.806 ns, but the tree-to-route loss of 0.601 ns exceeds the 0.6 ns margin by 1 ps; top +0.423 ns after its tree | quarter final-01, top cts-06 |
| Hold | 0 or better at both corners | quarter +0.096 ns slow, +0.050 ns fast, extracted; top +0.066 and +0.029 ns after its tree | quarter final-01, top cts-06 |
| Quarter routing | no violation | 0 router violations; sign-off finds 20 shorts at port pins beside supply vias | quarter final-01 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal | 4,142.88 x 2,071.44 um | top place-04 |
| Channels between quarters | 30 um at most | 30.00 um | top place-04 |
| Quarter utilization | 56% | 55.8% | quarter place-06 |
| Quarter size | 16,000 cells planned | 12,857 placed cells at `RETURN_DEPTH` 14 | quarter place-06 |
| Top size | 15,000 cells planned | 35,303 cells at synthesis, 42,436 placed | top place-05 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | quarter routed Metal1 to TopMetal1; top not routed | quarter final-01 |
| Static IR drop | 2% per rail, 1.0% per level | not measured: sign-off could not read the quarter's final netlist | quarter final-01 |
| Layer RC correlation | 10% on capacitance, 0.3 ns on slack | capacitance estimate 0.881 of extraction (missed), slack within 0.092 ns | quarter final-01 |

The bench figures come from `signoff run signoff/fbm.toml --only design,bench` on the RTL. Timing is at the slow corner (fast for hold) with 5% OCV and 0.3 ns setup uncertainty, with ideal clocks up to placement; `runs/README.rst` lists every run, and `doc/verification.rst` the bench, coverage and mutant results.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench with its reference model and link rule checkers |
| `designs/` | Design descriptions of `fbm` and `fbm_quarter` for sign-off |
| `model/` | Murphi models of the page ownership protocol |
| `flow/` | Flow scripts, settings and constraints |
| `signoff/` | Sign-off configurations, the specification's limits and the open items |
| `scripts/` | The project's own checks and the test runner |
| `doc/` | Specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform in `$FLOW_HOME`. `make model` also needs Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them (`.ci/run`) |
| `make quarter` | `fbm_quarter` through placement |
| `make top` | `fbm` through placement, on the quarter's views |
| `make quarter-final` | `fbm_quarter` to its GDS and views |
| `make quarter-signoff` | The quarter's whole sign-off run and the project's own checks |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
