# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, release 1.6 (working build wk-h, run wk-h-1)](runs/fbm_final.png)

**Status: release 1.6, not signed off.** Release 1.6 keeps an entry from the timeout while an ROI in the ROI intake names its event, so an ROI accepted within 30 us of its event's frames finds its entry however long it waits in the intake. Each page table entry compares its event with the intake's four places. The top was laid out again from its synthesis in the working build wk-h, a copy of release 1.5's build wk-g in which only the top's stages ran (`runs/fbm_route_06.rst`). The quarter is that of release 1.5. Release 1.4's ECO patches, scripts and configuration stay in `eco/` and `flow/`, outside the build and CI, and run at commit `c181cb7`. `doc/release.rst` is the release note.

- The top's sign-off on wk-h-1 (`signoff run signoff/fbm.toml --record`) gives SIGNOFF PASS with 30 checks: the bench (16 of 16 items, with the new case in `age`), coverage, mutants (survivors 6 and 99, as in release 1.5), gate-level simulation (24 of 24), slack (setup +0.815 ns, hold +0.045 ns), DRC, LVS, `levels`, power and IR drop among them. Its figures are in `runs/signoff.csv`.
- The quarter's sign-off, run again on release 1.6's bench in wk-h (its bench is the top's bench around one quarter), gives SIGNOFF PASS with 29 checks, DRC, LVS, the bench (15 of 15 items) and `record` among them.
- The project's own checks on wk-h-1 pass: stage margins, flat timing (setup +0.815 ns, hold +0.045 ns), the floorplan, scan shift through all 8 chains, the four-state checks on the RTL and the netlists, and the power sources.
- The quarter's layer RC correlation misses in its capacitance half: 53.8% of its nets over 100 um lie within 10% of extraction, and no per-layer table can put more than 57.7% of them there (`runs/fbm_quarter_rc_01.rst`). It stands in `signoff/pending` after four attempts. The slack half passes (-0.067 ns). This miss keeps the design from being signed off although both levels give SIGNOFF PASS.
- `make signoff` from a clean checkout of release 1.6 (clean-h, `runs/signoff_clean_07.rst`) rebuilt the quarter exactly and gave SIGNOFF PASS on it. The top's mirroring step in detailed placement flipped one cell more than in wk-h-1, so its layout differs from there on. It passed every sign-off check but `record`, which compared it with release 1.5's figures held in that commit, and its figures lie within 2% of wk-h-1's (setup +0.870 ns, hold +0.040 ns). The same own checks pass and miss as in wk-h.
- The release bars (`make release`) give SIGNOFF PASS at both levels on wk-h (quarter 29 checks, top 31) and on clean-h (quarter 28, top 30, with `record` against wk-h-1's figures).

## Targets and results

The quarter's figures are from the working build wk-g, whose quarter clean-g rebuilt with the same figures, and equal those of release 1.2. The top's are from run wk-h-1 of release 1.6.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.238 ns, top +0.815 ns (sign-off) | wk-g, wk-h-1 |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +1.121 ns | wk-g, wk-h-1 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.321, +1.301, +1.238 ns; top +0.946, +0.552, +0.815 ns (both tables pass) | wk-g, wk-h-1 |
| Hold | 0 or better at both corners | quarter +0.052 ns, top +0.045 ns (sign-off) | wk-g, wk-h-1 |
| Flat timing across the hierarchy | 0 or better | setup +0.815 ns, hold +0.045 ns; boundary paths +1.442 / +0.062 ns | wk-h-1 |
| Routing | no violation | 0 router violations at both levels; DRC and LVS pass at both levels | wk-h, wk-h-1 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | wk-h-1 |
| Channels between quarters | 30 um at most | 30.00 um | wk-h-1 |
| Quarter utilization | 56% | 58.2% on the final layout | wk-g |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | wk-g |
| Top size | 15,000 cells planned | 39,931 cells at synthesis, the quarters aside; the units that set it are in the plan | wk-h-1 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | wk-g, wk-h-1 |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.142%, top 0.404% on VDD and 0.375% on VSS (from the TopMetal2 strap ends) | wk-g, wk-h-1 |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 53.8% of 2,741 nets within 10% (median 0.994, total 0.998), missed; slack within -0.067 ns, met | wk-g quarter |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | wk-g |
| Power | not set | quarter 14.36 mW; top 90.39 mW with its four quarters (workload, typical corner) | wk-g, wk-h-1 |

The bench figures come from `signoff run signoff/fbm.toml --only design,bench` on the RTL. Timing is at the slow corner (fast for hold) with 5% OCV and 0.3 ns setup uncertainty, with ideal clocks up to placement; `runs/README.rst` lists every run, and `doc/verification.rst` the bench, coverage and mutant results.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench with its reference model and link rule checkers |
| `designs/` | Design descriptions of `fbm` and `fbm_quarter` for sign-off, and of release 1.4's ECO |
| `eco/` | Release 1.4's ECO: its RTL and testbench patches, patch module, map and make file. It runs at commit `c181cb7` and is outside the build and CI from release 1.5 on |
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
| `make test` | The landing checks, as CI runs them (`.ci/run`), in four branches side by side (see `flow/README.rst`) |
| `make quarter` | `fbm_quarter` through placement |
| `make top` | `fbm` through placement, on the quarter's views |
| `make quarter-final` | `fbm_quarter` to its GDS and views |
| `make quarter-signoff` | The quarter's whole sign-off run and the project's own checks |
| `make top-final` | `fbm` to its GDS and hand-off views |
| `make handoff` | Both levels' GDS, LEF, Liberty, netlists, SPEF, SDC per mode and timing reports in `build/handoff/`, with a manifest |
| `make signoff` | Both levels from a clean checkout, the command on each beside the builds that follow it, and the project's own checks |
| `make release` | The release bars (`signoff run --release`) on both configurations of the build that `make signoff` left |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
