# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level from its GDS, release 1.7 (working build wk-j, run top wk-j-3)](runs/fbm_final.png)

**Status: release 1.7, not signed off.** Release 1.7 puts antenna diodes at the hardened blocks. Every SRAM input and every gate that an SRAM or a quarter output drives gets a diode beside it, and so does every gate behind a quarter input port and, at the top, every quarter input on a net of 100 um or more. The function is that of release 1.6. Both levels were laid out again in the working build wk-j (`runs/fbm_route_07.rst`). Sign-off's antenna check is `check_antennas` on the database, which sees an SRAM or a quarter only through its LEF. `make antenna-gds` therefore checks each level's GDS with a stricter copy of the kit's antenna deck, which sees the metal and gates inside the blocks. Release 1.4's ECO patches, scripts and configuration stay in `eco/` and `flow/`, outside the build and CI, and run at commit `c181cb7`. `doc/release.rst` is the release note.

- Clean checkout clean-i: `make signoff` of `ee8dbef` from a fresh clone into an empty build (07:12 to 11:03, 8 threads). The quarter gives SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 31 checks, `drc`, `lvs`, `levels` and `record` among them (setup +0.794 ns, hold +0.008 ns, 91.47 mW, IR drop 0.391%). `make antenna-gds` passes at both levels (quarter 2 gates at 202, top 8 at 201 or 202, none over 220). The project's own checks pass apart from the two listed misses below, so `make signoff` exited 2.
- On the same build, the quarter's release run (`make release-run-fbm_quarter`) gives SIGNOFF PASS with 29 checks, and `make handoff` ended without error. The top's release run (`make release-run-fbm`) was not run before this release landed, so the top has no result at the release bars on clean-i. `runs/signoff.csv` holds clean-i's figures, the top's from `signoff run --record` on that build with the figure checks only. The run record of clean-i is not yet written; the figures above are from its log.
- The quarter's utilization on the final layout is 59.0% in clean-i, just over the 56% to 59% that its floorplan check accepts, because of the 658 diodes (3,581 um2). A 21% growth allowance would widen the quarter by 2.88 um and keep the top's outline. That is an estimate and has not been run.
- The quarter's layer RC correlation misses in its capacitance half: 53.8% of its 2,725 nets over 100 um lie within 10% of extraction in clean-i, and no per-layer table can put more than 57.7% of them there (`runs/fbm_quarter_rc_01.rst`). It stands in `signoff/pending` after four attempts. The slack half passes (-0.196 ns).

## Targets and results

The figures are from the working build wk-j of release 1.7, runs wk-j-3 (quarter) and top wk-j-3. The clean-checkout build clean-i gave the same slack, margins, power, IR drop, antenna and utilization figures, and its top DRC passes.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.131 ns, top +0.794 ns (sign-off) | wk-j-3, top wk-j-3 |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +1.006 ns | wk-j-3, top wk-j-3 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns, each covering the next stage's loss | quarter +1.321, +1.294, +1.131 ns; top +1.005, +0.615, +0.794 ns (both tables pass) | wk-j-3, top wk-j-3 |
| Hold | 0 or better at both corners | quarter +0.052 ns, top +0.008 ns (sign-off) | wk-j-3, top wk-j-3 |
| Flat timing across the hierarchy | 0 or better | setup +0.794 ns, hold +0.002 ns; boundary paths +1.693 / +0.044 ns | top wk-j-3 |
| Routing | no violation | 0 router violations at both levels; DRC and LVS pass in the quarter; LVS passes at the top, whose DRC did not run to an end | wk-j-3, top wk-j-3 |
| Antennas in the GDS (`make antenna-gds`) | the kit's limits, a diode counted only from the metal that joins it | no gate more than 10% over; quarter 2 gates at 202, top 8 at 201 or 202 against 200 | wk-j-3, top wk-j-3 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal, at most 8.75 mm2 | 4,173.12 x 2,086.56 um, 8.71 mm2 | top wk-j-3 |
| Channels between quarters | 30 um at most | 30.00 um | top wk-j-3 |
| Quarter utilization | 56% | 59.0% on the final layout, over the 56% to 59% that the floorplan check accepts (missed) | wk-j-3 |
| Quarter size | 16,000 cells planned | 9,613 cells at synthesis at `RETURN_DEPTH` 14 | wk-j-3 |
| Top size | 15,000 cells planned | 39,931 cells at synthesis, the quarters aside; the units that set it are in the plan | top wk-j-3 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | wk-j-3, top wk-j-3 |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.163%, top 0.379% on VDD and 0.391% on VSS (from the TopMetal2 strap ends) | wk-j-3, top wk-j-3 |
| Layer RC correlation | every net over 100 um within 10%, slack within 0.3 ns | 53.8% of 2,725 nets within 10% (median 0.992, total 0.990), missed; slack within -0.196 ns, met | wk-j-3 |
| Clock skew between `clk` and `axi_clk` pins | not set; the block allows 150 ps each way | timed as inter-clock uncertainty in both modes | wk-g |
| Power | not set | quarter 14.45 mW; top 91.47 mW with its four quarters (workload, typical corner) | wk-j-3, top wk-j-3 |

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
| `make release` | The release bars (`signoff run --release`) on both configurations of the build that `make signoff` left, the quarter first |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
