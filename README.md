# Nitratine-FCD

Nitratine-FCD is a decoder and repair encoder for a systematic binary fountain code of the raptor kind, with an LDPC and a dense precode, on IHP SG13G2 at 118 MHz. A source block holds up to 320 symbols of up to 1,024 bytes. Symbols enter and leave on 64-bit AXI4-Stream ports, and firmware controls the block through AHB-Lite registers. The block is one flat level, `nitratine_fcd`, with 14 SRAM macros. It is not signed off.

![Routed layout, run route-2128](runs/img/route-2128.png)

## Targets and measured figures

Each figure names the run and the commit that gave it (runs/README.rst). Run signoff-1951 is a whole `make signoff` on a clean clone of commit f1bdf44. Run route-2128 routed that run's global-routed database again with the routing hook of commit fa922de, in a clean clone of that commit, then ran the whole sign-off and the project's checks; between the two commits only the routing hook, documents and records changed (runs/route-2128.rst). Routed figures are on the sign-off's extracted parasitics. A commit with a minus sign means the run read an earlier RTL or flow state than that commit (runs/README.rst explains each).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, 320 symbols of 256 bytes, 336 received | 60,000 cycles | 55,006 cycles | bench +test=workload, 3a37ee7 | met in RTL simulation |
| Core clock at the slow corner, with OCV | 8.474 ns, WNS >= -0.42 ns at placement | WNS +0.008 ns, TNS 0 | place-0927, 3a37ee7 | met at placement |
| Setup and hold after routing, every corner and mode | 0 ns | setup +0.068 ns, hold +0.039 ns | route-2128, fa922de | met |
| Fabric clock | 13.333 ns | met in every corner and mode | route-2128, fa922de | met |
| Outline | 3:2 | 2,928.96 x 1,954.26 um core, aspect 1.4988 | signoff-1951 (floorplan check), f1bdf44 | met |
| Starting utilization | 53% | 52.88% | signoff-1951 (floorplan check), f1bdf44 | met |
| Placed cells | about 31,000 | 52,569 logic cells against the 46,500 that sign-off allows | signoff-1951, f1bdf44 | open, in signoff/pending |
| Global route | no overflow | 0 on Metal2 to Metal5; after repair on global-route parasitics setup -0.239 ns, hold -0.031 ns | signoff-1951, f1bdf44 | overflow met |
| Detailed routing | no violation | router 0 violations, LVS passes | route-2128, fa922de | met |
| Antennas | no violation | 1 net (ratio 211.43 on Metal3) | route-2128, fa922de | open, in signoff/pending |
| DRC | no marker | main deck 0 markers; main and extra rules 0 markers on the GDS of run signoff-1428; main and extra rules 0 markers on the GDS of run signoff-1951 (drc check passed, 9,747 s) | route-2128, fa922de; drc-1823, 3bd8973; drc-2116, f1bdf44 | main deck met; extra rules met on the GDS of signoff-1951, not run on that of route-2128 |
| Slew, capacitance, fanout | Liberty and SDC limits | 8 SRAM inputs over the slew limit and 13 SRAM outputs over the capacitance limit at the slow corner, fanout met | route-2128, fa922de | open, in signoff/pending |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | signoff-1951 (floorplan check), route-2128 (routing) | met |
| Grid | Metal5 and TopMetal1, nothing on TopMetal2 | as built, grid check passes | route-2128, fa922de | met |
| Clock insertion, clk_core | 3.0 ns | 2.988 ns slow, 1.951 ns typical, 1.381 ns fast, extracted | route-2128 (clock tree report), fa922de | met |
| Clock skew | 0.7 ns | 0.617 ns clk_core, 0.166 ns clk_fab at slow, extracted, both modes | route-2128 (clock tree report), fa922de | met |
| Free leaf slots near the ECO sites | 12 clk_core, 4 clk_fab | 17 and 17 | route-2128 (leaf-slot count), fa922de | met |
| Static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings every 100 um | VDD 0.207%, VSS 0.126%; workload power 98.35 mW at typical | route-2128, fa922de | met |
| Selector loop, requirement 1 | bounded comparison at 24 cycles, identical bench traces | PASS bounded at 24 (yices and z3), proved at every depth (k-induction, pdr); traces identical in 12 of 12 runs; the deliberate fault fails both | formal-1120, 3a37ee7+ | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; of the five survivors one is proved equivalent by the project's own proof, four are open | bench-0353, d436501 | met |
| Coverage | 90% of lines and branches | 97.8% and 95.4% | cov-1253, 494e90c | met, in CI |
| Scan chains | 8 on clk_core, 1 on clk_fab, shift through each | 9 chains pass the shift simulation on the final netlist | route-2128 (scan shift), fa922de | met |
| RTL comparison | every register's next state as in the RTL | every register matched (7 of 7 items); one of 34,169 compare points rests on 20,000 random cycles | route-2128, fa922de | met |
| Equivalence, gate simulation, crossings | no difference, every bench run, every crossing listed | pass | route-2128, fa922de | met |
| Four-state reset check | no unknown control output | passes | route-2128 (xcheck), fa922de | met |
| Hand-off views | Liberty per corner, LEF, GDS, netlist, SDC, SPEF | written, each Liberty corner in its own session | route-2128, fa922de | met |
| ECO revision | limit stop, 400 cells | specified; ECO bench (eco/tb.patch) passes 11 of 12 runs, the fabric-reset run fails where the RTL takes a CONTINUE on the third clk_fab edge after a fabric reset; 21 new flops in synthesis (10,046 against 10,025), no ECO layout yet | bench-0209, fc45367; synth-0048, 153453c+ | open, in signoff/pending |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its vectors (model/, tests/cases/), the full RTL at eight banks, a self-checking testbench whose twelve runs pass, the selector comparison against the frozen reference (runs/formal-1120.rst), the mutant and coverage checks in CI (runs/bench-1254.rst), the throughput target in RTL simulation, placed timing within the trial netlist's bar, and whole `make signoff` runs from a clean clone to GDS, sign-off, hand-off views and the project's checks (runs/signoff-1825.rst, runs/signoff-1951.rst). With the register names kept in synthesis (runs/rtl-1936.rst) and the routing hook in rounds (runs/eco-2013.rst, runs/route-2128.rst), setup and hold are met in both modes at every corner, and the register comparison with the RTL, equivalence, gate simulation, crossings, the main DRC deck, LVS, power and static IR drop pass, as do the clock tree's insertion and skew, the leaf slots, the floorplan, the scan shift and the four-state check.

Open (each with its figure in signoff/pending): one antenna net, 21 SRAM pins over their slew or capacitance limits, the block's size (52,569 logic cells against 46,500), the scheduler region's local density for the ECO, and the ECO revision. The routing hook in rounds has run inside a routing stage restarted from a whole run's global route (route-2128), not yet in one whole `make signoff`. The kit's extra DRC rules are left out of the sign-off, as at a release, because their latch-up deck runs for hours; `make signoff-drc-extra` runs them alone, and they passed on the GDS of run signoff-1428 (drc-1823). The design is not signed off.

## RTL freeze

The RTL is frozen at commit 3a37ee7, the last commit that changed rtl/ or the file list in design.json; commit 494e90c and later only add tests. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and CI runs the coverage check with the bench and the mutants. The sign-off reports of runs signoff-1428 to route-2128 called for no RTL change: their misses lie in synthesis, the flow and routing, and the size miss stands against a locked figure that misstates the requirements.

The locked limits give a planned size of 53,000 logic cells, the synthesized size at eight banks at RTL freeze, because the requirements' estimate of about 31,000 held at no even bank count (specification sections 8.3 and 8.4). The outline was fixed at RTL freeze as well (specification section 10.1).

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
| formal/ | Selector comparison and mutant proofs (SBY) |
| eco/ | ECO revision: RTL and testbench patches and the make target of its patched tree |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, code, integration notes, design review |
| runs/ | Table of runs and their records |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the only sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The CI machine image provides all of them.

## Commands

The test command, which CI runs, is

    make test

It runs `signoff run signoff/nitratine_fcd.toml --only lock,design,bench,coverage,mutants`, the lock, design and bench checks of the ECO revision on its patched copy (`make function-eco`; `make function-eco-full` adds its coverage and mutants outside CI), the flow through global placement (without the setup-repair pass), `signoff run --early` on the placed database, and the floorplan and scan check.

`make signoff` rebuilds everything from the checkout to GDS in build/signoff_flow, runs the whole sign-off, writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and runs the project's own checks: the clock tree report (insertion, split by part, and skew at every corner and mode, with the margin to the 2.85 ns design target), the leaf-slot count near the ECO sites, the floorplan check, the scan shift simulation (`make scan-shift`) and the four-state check (`make xcheck`). It first checks that the IR feed points in signoff/power_sources.toml (generated by scripts/power_sources.tcl) match the rebuilt grid. It runs at eight threads and took 124 minutes in run signoff-1825 and 129 minutes in run signoff-1951, most of it in detailed routing and the sign-off; the routing hook in rounds made the routing stage 73 minutes long instead of 53 (run route-2128). It runs outside CI. The kit's extra DRC rules are not part of it: `make signoff-drc-extra` runs the drc check with them on the same GDS, which takes hours. `make signoff SIGNOFF_RECORD=--record` also writes runs/signoff.csv, against which the record check compares later runs.

`make eco-tree` copies the frozen tree to build/eco/tree and applies the patches in eco/, and `signoff run signoff/nitratine_fcd_eco.toml` judges that copy as the ECO revision.

| formal/ | Selector comparison and mutant proofs (SBY) |
| eco/ | ECO revision: RTL and testbench patches, the patched tree and the ECO stage on the routed base database |
