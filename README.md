# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, run top final-03](runs/fbm_final.png)

**Status: not signed off.** The quarter (`fbm_quarter`, run final-06) gives SIGNOFF PASS in a whole run. The top (`fbm`, run final-03, built on the quarter's routed views) gives SIGNOFF FAIL, with 29 checks passed (DRC, LVS, goals with the die area, and levels included) and one failed, parasitics. The failing net is listed in `signoff/pending` with its figure. Its register-to-register timing meets the target of every stage. Three of the project's own checks miss, and they stand in `signoff/pending` with their figures: the top loses 0.556 ns from global route to the routed layout against the 0.3 ns margin, flat timing meets setup and hold but stops on the same net with partial parasitics, and 45% of the quarter's nets over 100 um fall outside 10% of the layer table's capacitance. These runs were built stage by stage in the working build, not from a clean checkout. The RTL changes after the freeze at `ef0a0c6` are listed with their reasons in `runs/README.rst`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.310 ns, top +0.047 ns (sign-off) | quarter final-06, top final-03 |
| Setup margin after placement | +1.0 ns | quarter +1.701 ns, top +1.099 ns | quarter final-06, top place-13 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.372, +1.308, +1.310 ns (table passes); top +1.031, +0.603, +0.047 ns, but the routed stage lost 0.556 ns against 0.3 (missed) | quarter final-06, top final-03 |
| Hold | 0 or better at both corners | quarter +0.050 ns, top +0.044 ns (sign-off, fast corner) | quarter final-06, top final-03 |
| Flat timing across the hierarchy | 0 or better | setup +0.047 ns, hold +0.043 ns; the check fails on one net with partial parasitics | top final-03 with quarter final-06 |
| Routing | no violation | 0 router violations; DRC and LVS pass at both levels | quarter final-06, top final-03 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | top final-03 |
| Channels between quarters | 30 um at most | 30.00 um | top final-03 |
| Quarter utilization | 56% | 57.6% on the final layout | quarter final-06 |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | quarter final-06 |
| Top size | 15,000 cells planned | 35,330 cells at synthesis; the units that set it are in the plan | top final-03 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | quarter final-06, top final-03 |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.039%, top 0.386% (from the TopMetal2 strap ends) | quarter final-06, top final-03 |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 55.1% of 2,604 nets within 10% (median 0.999, total 1.006; missed); slack of the 100 worst endpoints within +0.258 ns | quarter final-06 |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | top final-03 |
| Power | not set | quarter 14.40 mW, top 89.31 mW (workload, typical corner) | quarter final-06, top final-03 |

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
| `make top-final` | `fbm` to its GDS and hand-off views |
| `make handoff` | Both levels' GDS, LEF, Liberty, netlists, SPEF, SDC per mode and timing reports in `build/handoff/`, with a manifest |
| `make signoff` | Both levels from a clean checkout, the command on each and the project's own checks |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
