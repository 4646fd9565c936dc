# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level, run top final-01](runs/fbm_final.png)

**Status: not signed off.** Both levels are routed to GDS with no router violation, and both have a whole sign-off run in both modes. The quarter's run (final-02) gives SIGNOFF OPEN with only electrical open: four slew pins and two capacitance pins. The top's second whole run (final-01) ended SIGNOFF FAIL on DRC and the record only because their rows reached `signoff/pending` after it had started; every miss now has its row. It passes routing, LVS, antennas, the grid, IR, power, gate simulation, bench, coverage and mutants, and leaves setup and hold misses, two slew pins, 36 DRC markers at the quarter edges (the quarter's straps overhang its die by 0.63 um) and the other items listed in `signoff/pending`. The top was built on the quarter's views from its clock tree stage, so that it could start before the quarter was routed, and it misses hold against the routed quarter's views. The RTL is frozen at commit `ef0a0c6` (see `runs/README.rst`).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +0.357 ns, top -0.231 ns (6 endpoints) | quarter final-02, top final-01 |
| Setup margin after placement | +1.0 ns | quarter +1.612 ns, top +1.019 ns | quarter place-07, top place-08 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns | quarter +0.836, +0.423, +0.357 ns, each loss covered (stage margin table passes); top +0.339, -2.790, -0.231 ns | quarter final-02, top final-01 |
| Hold | 0 or better at both corners | quarter +0.048 ns (sign-off); top -0.194 ns slow, -0.144 ns fast against the routed quarter's views | quarter final-02, top final-01 |
| Flat timing across the hierarchy | 0 or better | setup -0.231 ns, hold -0.135 ns at the fast corner | top final-01 with quarter final-02 |
| Routing | no violation | 0 router violations at both levels; quarter routing, DRC and LVS pass; top routing and LVS pass, DRC finds 34 spacing and 2 area markers at the quarter edges | quarter final-02, top final-01 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal | 4,173.12 x 2,086.56 um | top final-01 |
| Channels between quarters | 30 um at most | 30.00 um | top final-01 |
| Quarter utilization | 56% | 60.7% on the final layout (missed; 51.6% at placement) | quarter final-02 |
| Quarter size | 16,000 cells planned | 12,925 placed cells at `RETURN_DEPTH` 14 | quarter place-08 |
| Top size | 15,000 cells planned | 42,356 placed cells | top place-08 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | quarter final-02, top final-01 |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.04% (VDD and VSS, from its TopMetal1 pins), top 0.38% VDD and 0.39% VSS (from the TopMetal2 strap ends) | quarter final-02, top final-01 |
| Layer RC correlation | 10% on capacitance, 0.3 ns on slack | capacitance 1.033 of extraction; slack within 0.3 ns at 99 of 100 endpoints, -0.403 ns at one | quarter final-02 |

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
| `make signoff` | Both levels from a clean checkout, the command on each and the project's own checks |
| `make model` | The Murphi models, outside CI |

`build/` holds every result. Each stage reruns when the content of one of its inputs changes.
