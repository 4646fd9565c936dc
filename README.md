# Fribourg-FBM

Fribourg-FBM is the frame buffer manager of a vertex-detector data concentrator, in IHP SG13G2 at 100 MHz. Four quarters each take a 64-bit frame stream and write every event's frame into a 128-word page of their four 1024x64 SRAMs. The top keeps a page table of events, takes region-of-interest requests that arrive late and out of order, gathers the selected rows out through one 128-bit stream and frees each page as soon as its last selected row has been read. An AXI4-Lite port on a 50 MHz clock holds the control and status registers.

![Routed top level, run top final-02](runs/fbm_final.png)

**Status: not signed off.** Both levels pass the sign-off command: the quarter (`fbm_quarter`, run final-04) and the top (`fbm`, run final-02, built on the quarter's routed views) each give SIGNOFF PASS in a whole run, DRC and LVS included. Two of the project's own checks still miss, and both stand in `signoff/pending`: the top's setup margins after placement (+0.944 ns against +1.0) and after the clock tree (+0.306 ns against +0.6), and flat timing, which finds 3 hold endpoints at -0.057 ns on the port path from `scan_in[7]`, because the flat netlist takes that port's reference from a quarter register. The RTL is frozen at commit `ef0a0c6` (see `runs/README.rst`).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at slow, 1.08 V, 125 C | routed and extracted: quarter +1.149 ns, top +0.260 ns (sign-off) | quarter final-04, top final-02 |
| Setup margin after placement | +1.0 ns | quarter +1.706 ns, top +0.944 ns (missed) | quarter place-08, top place-10 |
| Setup margins after the tree and global route, routed | +0.6, +0.3, 0 ns | quarter +1.320, +0.909, +1.149 ns, each loss covered (stage margin table passes); top +0.306 (missed), +0.327, +0.260 ns | quarter final-04, top final-02 |
| Hold | 0 or better at both corners | quarter +0.051 ns, top +0.048 ns (sign-off, fast corner) | quarter final-04, top final-02 |
| Flat timing across the hierarchy | 0 or better | setup +0.260 ns; hold -0.057 ns at 3 endpoints, all on the port path from `scan_in[7]` (missed); every path across the quarter boundaries passes | top final-02 with quarter final-04 |
| Routing | no violation | 0 router violations at both levels; routing, DRC and LVS pass at both levels | quarter final-04, top final-02 |
| Spread gather rate | one row every 4 cycles | 4.0 cycles per row | bench, test=workload |
| Single-quarter gather rate | one row every 6 cycles or better | 4.0 cycles per row | bench, test=single |
| First word after the ROI | within 14 cycles | 12 cycles | bench, test=latency |
| Outline | 2:1, long side horizontal | 4,203.36 x 2,101.68 um | top final-02 |
| Channels between quarters | 30 um at most | 30.00 um | top final-02 |
| Quarter utilization | 56% | 55.0% on the final layout (48.9% at placement) | quarter final-04 |
| Quarter size | 16,000 cells planned | 12,925 placed cells at `RETURN_DEPTH` 14 | quarter place-08 |
| Top size | 15,000 cells planned | 42,476 placed cells | top place-10 |
| Layers | quarter Metal1 to TopMetal1, top adds TopMetal2 for power | both routed within them | quarter final-04, top final-02 |
| Static IR drop | 2% per rail, 1.0% per level | quarter 0.032% VDD and 0.033% VSS (from its TopMetal1 pins), top 0.364% VDD and 0.349% VSS (from the TopMetal2 strap ends) | quarter final-04, top final-02 |
| Layer RC correlation | 10% on capacitance, 0.3 ns on slack | capacitance 1.068 (total) and 1.094 (median) of extraction; slack of the 100 worst endpoints within +0.236 ns | quarter final-04 |
| Power | not set | quarter 14.44 mW, top 88.59 mW (workload, typical corner) | quarter final-04, top final-02 |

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
