# Nitratine-FCD

Nitratine-FCD is a decoder and repair encoder for a systematic binary fountain code of the raptor kind, with an LDPC and a dense precode, on IHP SG13G2 at 118 MHz. A source block holds up to 320 symbols of up to 1,024 bytes. Symbols enter and leave on 64-bit AXI4-Stream ports, and firmware controls the block through AHB-Lite registers. The block is one flat level, `nitratine_fcd`, with 14 SRAM macros. It is not signed off.

![Routed layout, run signoff-1825](runs/img/signoff-1825.png)

## Targets and measured figures

Each figure names the run and the commit that gave it (runs/README.rst). Figures of run signoff-1825 come from `make signoff` on a clean clone of commit 6d4f595, on the routed layout with the sign-off's extracted parasitics (runs/signoff-1825.rst); earlier figures are from placement with estimated parasitics. A commit with a minus sign means the run read an earlier RTL or flow state than that commit (runs/README.rst explains each).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, 320 symbols of 256 bytes, 336 received | 60,000 cycles | 55,006 cycles | bench +test=workload, 3a37ee7 | met in RTL simulation |
| Core clock at the slow corner, with OCV | 8.474 ns, WNS >= -0.42 ns at placement | WNS +0.008 ns, TNS 0 | place-0927, 3a37ee7 | met at placement |
| Setup and hold after routing, every corner and mode | 0 ns | setup -1.203 ns (243 endpoints), hold +0.042 ns | signoff-1825, 6d4f595 | setup open, in signoff/pending; hold met |
| Fabric clock | 13.333 ns | WNS +3.252 ns | place-0927, 3a37ee7 | met at placement |
| Outline | 3:2 | 2,909.76 x 1,939.14 um core | place-0927 | met |
| Starting utilization | 53% | 53.02% | place-0927 | met |
| Placed cells | about 31,000 | 64,104 placed, 50,991 logic cells against the 46,500 that sign-off allows | place-0927, 3a37ee7 | open, in signoff/pending |
| Global route | no overflow | 0 on Metal2 to Metal5; after repair on global-route parasitics setup -0.309 ns (5 endpoints), hold +0.038 ns | signoff-1825, 6d4f595 | overflow met |
| Detailed routing, antennas | no violation | router 0 violations, 0 antenna nets, LVS passes | signoff-1825, 6d4f595 | met |
| DRC | no marker | main deck 0 markers (590 rules); main and extra rules 0 markers on the GDS of run signoff-1428 | signoff-1825, 6d4f595; drc-1823, 3bd8973 | main deck met; extra rules not yet run on the current GDS |
| Slew, capacitance, fanout | Liberty and SDC limits | 221 slew and 95 capacitance pins over at the slow corner, fanout met | signoff-1825, 6d4f595 | open, in signoff/pending |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | signoff-1825 (floorplan check and routing) | met |
| Grid | Metal5 and TopMetal1, nothing on TopMetal2 | as built, grid check passes | signoff-1825, 6d4f595 | met |
| Clock insertion, clk_core | 3.0 ns | 2.744 ns slow, 1.796 ns typical, 1.269 ns fast, extracted | signoff-1825 (clock tree report), 6d4f595 | met |
| Clock skew | 0.7 ns | 0.572 ns clk_core, 0.021 ns clk_fab at slow, extracted, both modes | signoff-1825 (clock tree report), 6d4f595 | met |
| Free leaf slots near the ECO sites | 12 clk_core, 4 clk_fab | 39 and 12 | signoff-1825 (leaf-slot count), 6d4f595 | met |
| Static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings every 100 um | VDD 0.211%, VSS 0.164%; workload power 94.71 mW at typical | signoff-1825, 6d4f595 | met |
| Selector loop, requirement 1 | bounded comparison at 24 cycles, identical bench traces | PASS bounded at 24 (yices and z3), proved at every depth (k-induction, pdr); traces identical in 12 of 12 runs; the deliberate fault fails both | formal-1120, 3a37ee7+ | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | bench-1254, 494e90c | met |
| Coverage | 90% of lines and branches | 97.8% and 95.4% | cov-1253, 494e90c | met, in CI |
| Scan chains | 8 on clk_core, 1 on clk_fab, shift through each | 9 chains pass the shift simulation on the final netlist | signoff-1825 (scan shift), 6d4f595 | met |
| RTL comparison | every register's next state as in the RTL | 2,377 of 9,514 registers differ; with the register names kept, the register item passes on a placed database | signoff-1825, 6d4f595; rtl-1936, f1bdf44 | open until a whole run confirms it |
| Four-state reset check | no unknown control output | passes | signoff-1825 (xcheck), 6d4f595 | met |
| Hand-off views | Liberty per corner, LEF, GDS, netlist, SDC, SPEF | written, each Liberty corner in its own session | signoff-1825, 6d4f595 | met |
| ECO revision | limit stop, 400 cells | not started | | open |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its vectors (model/, tests/cases/), the full RTL at eight banks, a self-checking testbench whose twelve runs pass, the selector comparison against the frozen reference (runs/formal-1120.rst), the mutant and coverage checks in CI (runs/bench-1254.rst), the throughput target in RTL simulation, placed timing within the trial netlist's bar, and a whole `make signoff` run from a clean clone to GDS, sign-off, hand-off views and the project's checks (runs/signoff-1825.rst). In that run global route had no overflow, detailed routing and antennas were clean, the main DRC deck, LVS, crossings, equivalence, gate simulation, power and static IR drop passed, hold was met, and the clock tree's insertion and skew, the leaf slots, the floorplan, the scan shift and the four-state check passed.

Open (each with its figure in signoff/pending): setup after routing (-1.203 ns), slew and capacitance after routing (221 and 95 pins), the block's size (50,991 logic cells against 46,500), the scheduler region's local density for the ECO, and the ECO revision. The register comparison of the rtl check failed in run signoff-1825 because synthesis folded, merged and recoded registers; synthesis keeps their names since commit f1bdf44, and the check's register item then passed on a placed database (runs/rtl-1936.rst), not yet in a whole run. The kit's extra DRC rules are left out of the sign-off, as at a release, because their latch-up deck runs for hours; `make signoff-drc-extra` runs them alone. The sign-off's verdict in run signoff-1825 was FAIL and not OPEN only because the antenna row was still pending after the antenna check had passed. The design is not signed off.

## RTL freeze

The RTL is frozen at commit 3a37ee7, the last commit that changed rtl/ or the file list in design.json; commit 494e90c and later only add tests. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and CI runs the coverage check with the bench and the mutants. The sign-off reports of runs signoff-1428 and signoff-1825 called for no RTL change: their misses lie in synthesis, the flow and routing, and the size miss stands against a locked figure that misstates the requirements.

The locked limits give a planned size of 62,000 cells, twice the requirements' 31,000, and sign-off reads that figure as the plan. signoff/nitratine_fcd.toml therefore halves the size ratio, so that the size check holds the requirements' bar, and the miss stands in signoff/pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Python reference model, survey and vector generator |
| tests/cases/ | Vectors generated by model/gen_cases.py |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | ORFS settings and the project's hook scripts |
| scripts/ | Floorplan and scan check, scan shift simulation, four-state check, clock tree and leaf-slot reports |
| formal/ | Selector comparison (SBY) |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, code, integration notes, design review |
| runs/ | Table of runs and their records |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the only sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The CI machine image provides all of them.

## Commands

The test command, which CI runs, is

    make test

It runs `signoff run signoff/nitratine_fcd.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (without the setup-repair pass), `signoff run --early` on the placed database, and the floorplan and scan check.

`make signoff` rebuilds everything from the checkout to GDS in build/signoff_flow, runs the whole sign-off, writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and runs the project's own checks: the clock tree report (insertion and skew at every corner and mode), the leaf-slot count near the ECO sites, the floorplan check, the scan shift simulation (`make scan-shift`) and the four-state check (`make xcheck`). It first checks that the IR feed points in signoff/power_sources.toml (generated by scripts/power_sources.tcl) match the rebuilt grid. It runs at eight threads and took 124 minutes in run signoff-1825, most of it in detailed routing and the sign-off, and runs outside CI. The kit's extra DRC rules are not part of it: `make signoff-drc-extra` runs the drc check with them on the same GDS, which takes hours. `make signoff SIGNOFF_RECORD=--record` also writes runs/signoff.csv, against which the record check compares later runs.

Other targets: `make formal` runs the selector comparison and `make formal-fault` its deliberate failing case, `make cases` regenerates the vectors, `make survey` reruns the model's survey, `make flow-place` places with the setup-repair pass, `make flow-image` draws the layout picture.
