# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, release 1.2 (clean-checkout build of aaa787e)](runs/fbm_final.png)

**Status: release 1.4, not signed off.** Release 1.4 is release 1.2 with one register more, `FREE_PAGES_LOW`, added as an ECO on release 1.2's routed top at the point where the two designs differ (`runs/fbm_eco_02.rst`). It replaces release 1.3, which made the same change by copying whole logic cones. The figures below come from clean-f: one `make signoff` of commit `c181cb7` from a clean checkout into an empty build, which rebuilt release 1.2 byte for byte and built and signed off the ECO in the same command, followed by `make release` (`runs/signoff_clean_05.rst`). `doc/release.rst` is the release note.

- The quarter (`fbm_quarter`) and release 1.2's top (`fbm`) give SIGNOFF PASS (29 and 31 checks), at the release bars too. The top's hold is thin, +0.010 ns at the fast corner.
- The ECO (`fbm_eco`, `signoff/fbm_eco.toml`) gives SIGNOFF OPEN: 31 checks passed, among them equivalence with the patched netlist, the frozen start (no start cell moved, removed or resized, clock tree changed only by the new flops and their leaf buffers), slack (+0.681 ns setup, +0.010 ns hold), DRC, LVS, IR drop and the bench that judges the mark. It added 231 cells against its goal of 270 and rerouted 996 nets against its goal of 700, both set from the patch before the first run. The nets miss stands in `signoff/pending` after two attempts: the router re-lays about 535 nets of release 1.2 on any reroute of its database. At the release bars, where nothing may stay open, the ECO gives SIGNOFF FAIL on that goal alone.
- The quarter's layer RC correlation misses in its capacitance half: 53.8% of its nets over 100 um lie within 10% of extraction, and no per-layer table can put more than 57.7% of them there (`runs/fbm_quarter_rc_01.rst`). It stands in `signoff/pending` after four attempts. The slack half passes (-0.067 ns).
- The stage margins of both levels, flat timing, the floorplan checks, scan shift, the four-state check, the quarter's clock arrivals and the power sources check pass, and the own checks that read a layout pass on the ECO's layout too, with no cell left without loads.

## Targets and results

All figures are from clean-f unless the run column says otherwise. Release 1.2's figures equal those of its own build, clean-d.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.238 ns, top +0.752 ns, ECO top +0.681 ns (sign-off) | clean-f |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +1.033 ns | clean-f |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.321, +1.301, +1.238 ns; top +1.054, +0.481, +0.624 ns (both tables pass) | clean-f |
| Hold | 0 or better at both corners | quarter +0.052 ns, top +0.010 ns, ECO top +0.010 ns (sign-off) | clean-f |
| Flat timing across the hierarchy | 0 or better | setup +0.752 ns, hold +0.010 ns; boundary paths +1.895 / +0.066 ns. ECO top: setup +0.681 ns, hold +0.010 ns, boundary +1.894 / +0.065 ns | clean-f |
| Routing | no violation | 0 router violations; DRC and LVS pass at both levels and on the ECO | clean-f |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | clean-f |
| Channels between quarters | 30 um at most | 30.00 um | clean-f |
| Quarter utilization | 56% | 58.2% on the final layout | clean-f |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | clean-f |
| Top size | 15,000 cells planned | 35,330 cells at synthesis (35,864 with the ECO's RTL); the units that set it are in the plan | clean-f |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | clean-f |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.142%, top 0.386%, ECO top 0.386% (from the TopMetal2 strap ends) | clean-f |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 53.8% of 2,741 nets within 10% (median 0.994, total 0.998), missed; slack within -0.067 ns, met | clean-f quarter |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | clean-f |
| Power | not set | quarter 14.43 mW, top 90.03 mW, ECO top 90.21 mW (workload, typical corner) | clean-f |
| ECO | goals of `signoff/fbm_eco.toml` | 231 cells added (goal 270, met), 996 nets rerouted (goal 700, missed), 0 start cells moved, removed or resized, no cell left without loads | clean-f |

The bench figures come from `signoff run signoff/fbm.toml --only design,bench` on the RTL. Timing is at the slow corner (fast for hold) with 5% OCV and 0.3 ns setup uncertainty, with ideal clocks up to placement; `runs/README.rst` lists every run, and `doc/verification.rst` the bench, coverage and mutant results.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench with its reference model and link rule checkers |
| `designs/` | Design descriptions of `fbm`, `fbm_quarter` and the ECO for sign-off |
| `eco/` | RTL and testbench patches of the ECO, and its patch module with the map that joins it to release 1.2 |
| `model/` | Murphi models of the page ownership protocol |
| `flow/` | Flow scripts, settings and constraints |
| `signoff/` | Sign-off configurations, the specification's limits and the open items |
| `scripts/` | The project's own checks and the test runner |
| `doc/` | Specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform in `$FLOW_HOME`. `make model` also needs Rumur (Debian package `rumur`), and the ECO needs `patch`.

## Commands

| Command | What it does |
|---|---|
| `make test` | The landing checks, as CI runs them (`.ci/run`), in five branches side by side (17 minutes on 8 CPUs in run ci-g1, see `flow/README.rst`) |
| `make quarter` | `fbm_quarter` through placement |
| `make top` | `fbm` through placement, on the quarter's views |
| `make quarter-final` | `fbm_quarter` to its GDS and views |
| `make quarter-signoff` | The quarter's whole sign-off run and the project's own checks |
| `make top-final` | `fbm` to its GDS and hand-off views |
| `make handoff` | Both levels' GDS, LEF, Liberty, netlists, SPEF, SDC per mode and timing reports in `build/handoff/`, with a manifest, and the same for the ECO in `build/handoff_eco/` |
| `make eco-signoff` | The ECO on release 1.2's routed top, its sign-off run and the own checks on its layout |
| `make signoff` | Both levels and the ECO from a clean checkout, the command on each beside the builds that follow it, and the project's own checks |
| `make release` | The release bars (`signoff run --release`) on the three configurations of the build that `make signoff` left |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
