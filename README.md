# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, release 1.1 (clean-checkout build of b3221c8)](runs/fbm_final.png)

**Status: release 1.1, not signed off.** The figures below come from one `make signoff` of commit `b3221c8` from a clean checkout into an empty build (`runs/signoff_clean_02.rst`, stopped once after the quarter and finished in the same build), and `doc/release.rst` is the release note. Both levels give SIGNOFF PASS on that build, and every own script passes but one:

- The quarter (`fbm_quarter`) and the top (`fbm`) give SIGNOFF PASS. The top meets setup at the slow corner by 0.477 ns and hold by 0.038 ns, and DRC, LVS and IR drop pass.
- The quarter's layer RC correlation misses: 53.8% of its nets over 100 um lie within 10% of extraction, and the slack of the worst paths moved by up to 0.407 ns against 0.3. It stands in `signoff/pending` after three attempts at its cause, so the design is not signed off.
- The stage margins of both levels, flat timing, the floorplan checks, scan shift, the four-state check, the quarter's clock arrivals and the power sources check pass.

The top's miss of release 1.0 (-0.240 ns) is gone. Its `axi_clk` root chain is now sized on its delay as extracted (`runs/fbm_route_04.rst`), so the ECO no longer puts hold cells on the register file's counters.

## Targets and results

All figures are from the clean-checkout build of `b3221c8` (clean-c) unless the run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.071 ns, top +0.477 ns (sign-off) | clean-c |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +1.067 ns | clean-c |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.321, +0.838, +1.072 ns; top +1.015, +0.610, +0.477 ns (both tables pass) | clean-c |
| Hold | 0 or better at both corners | quarter +0.058 ns, top +0.038 ns (sign-off) | clean-c |
| Flat timing across the hierarchy | 0 or better | setup +0.477 ns, hold +0.036 ns; boundary paths +2.028 / +0.063 ns | clean-c |
| Routing | no violation | 0 router violations; DRC and LVS pass at both levels | clean-c |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | clean-c |
| Channels between quarters | 30 um at most | 30.00 um | clean-c |
| Quarter utilization | 56% | 58.6% on the final layout | clean-c |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | clean-c |
| Top size | 15,000 cells planned | 35,330 cells at synthesis; the units that set it are in the plan | clean-c |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | clean-c |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.148%, top 0.398% (from the TopMetal2 strap ends) | clean-c |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 53.8% of 2,757 nets within 10% (median 0.998, total 1.007), slack within +0.407 ns (both missed) | clean-c quarter |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | clean-c |
| Power | not set | quarter 14.52 mW, top 90.51 mW (workload, typical corner) | clean-c |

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
