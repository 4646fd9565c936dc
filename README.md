# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, release 1.0 (clean-checkout build of df09129)](runs/fbm_final.png)

**Status: release 1.0, not signed off.** The figures below come from one `make signoff` of commit `df09129` from a clean checkout (`runs/signoff_clean_01.rst`), and `doc/release.rst` is the release note. The design counts as signed off only when both levels give SIGNOFF PASS and every own script passes on such a run, and that is not the case:

- The quarter (`fbm_quarter`) gives SIGNOFF PASS (with `--record` and with `--release` on the same build), and its stage margins pass. The top gives SIGNOFF FAIL with `--release` too, on `slack` alone (30 checks passed).
- The top (`fbm`) misses setup at the slow corner by 0.240 ns, on the event counters of the register file, so its sign-off fails on `slack`. The `axi_clk` root chain came out about 1.1 ns short, and the hold cells that the ECO then put on the crossings into the counters cost their setup. DRC, LVS, IR drop and the other checks pass; the run also failed `record`, since the design's figures moved, and on a pending row left with nothing under it, both since brought up to date.
- Own checks that miss: the top's stage margins (the routed stage is below its target) and the quarter's layer RC correlation (53.8% of nets within 10%, and the worst paths' slack within 0.407 ns against 0.3, after three attempts). Flat timing fails on the same counter paths, and passes on every path across the quarter boundaries. The floorplan checks, scan shift, four-state check, the quarter's clock arrivals and the power sources check pass.

Each miss stands in `signoff/pending` with its figure and cause. Closed since the last working build: the partial parasitics of one net (the new wire order stage joins it), and the 0.556 ns that the top lost from global route to the routed layout (the routed top read +0.788 ns before the ECO, against +0.601 ns at global route).

## Targets and results

All figures are from the clean-checkout build of `df09129` unless the run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.071 ns, top -0.240 ns (missed, sign-off) | clean-b |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +1.067 ns | clean-b |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.321, +0.838, +1.072 ns (table passes); top +1.015, +0.601, -0.240 ns (missed) | clean-b |
| Hold | 0 or better at both corners | quarter +0.058 ns, top +0.050 ns (sign-off) | clean-b |
| Flat timing across the hierarchy | 0 or better | setup -0.240 ns (the counter paths), hold +0.050 ns; boundary paths +2.009 / +0.071 ns | clean-b |
| Routing | no violation | 0 router violations; DRC and LVS pass at both levels | clean-b |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | clean-b |
| Channels between quarters | 30 um at most | 30.00 um | clean-b |
| Quarter utilization | 56% | 58.6% on the final layout | clean-b |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | clean-b |
| Top size | 15,000 cells planned | 35,330 cells at synthesis; the units that set it are in the plan | clean-b |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | clean-b |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.148%, top 0.398% (from the TopMetal2 strap ends) | clean-b |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 53.8% of 2,757 nets within 10% (median 0.998, total 1.007), slack within +0.407 ns (both missed) | clean-b quarter |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | clean-b |
| Power | not set | quarter 14.52 mW, top 90.51 mW (workload, typical corner) | clean-b |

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
