# Nitratine-FCD

Nitratine-FCD is a decoder and repair encoder for a systematic binary fountain code of the raptor kind, with an LDPC and a dense precode, on IHP SG13G2 at 118 MHz. A source block holds up to 320 symbols of up to 1,024 bytes. Symbols enter and leave on 64-bit AXI4-Stream ports, and firmware controls the block through AHB-Lite registers. The block is one flat level with 14 SRAM macros. It ships in two revisions: the base revision `nitratine_fcd`, and the ECO revision `nitratine_fcd_eco`, which adds a stop of the peeling at an inactivation count that firmware chooses and is made as a change of the base's routed database. Both revisions are signed off by the project's sign-off command. Release 1.1 is the build of commit 1592cf0 by run signoff-2325, which gives SIGNOFF PASS for both revisions, passes the release bars and the kit's extra DRC rules on both GDS files, and meets the clock tree's limits. It supersedes release 1.0, which missed the requirements' skew limit. Two project targets stay missed (see "Releases"). A third revision, the metal-only `nitratine_fcd_meco`, is being built on spare cells that the base flow now places; it is not yet signed off (see "Spare cells and the metal-only revision").

![Routed layout, run signoff-2325](runs/img/signoff-2325.png)

## Targets and measured figures

Each figure names the run that gave it and the commit that the run built, as runs/README.rst lists them. A plus sign after a commit means that the run read edits that were committed next. Run signoff-2325 is a whole `make signoff SIGNOFF_RECORD=--record` of a clean clone of commit 1592cf0, from synthesis through the sign-off and every project check of both revisions (runs/signoff-2325.rst). Routed figures are on the sign-off's extracted parasitics.

The base revision, `nitratine_fcd`, is compared with its targets in the next table.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, 320 symbols of 256 bytes, 336 received | 60,000 cycles | 55,006 cycles | signoff-2325 (bench) | 1592cf0 | met in RTL simulation |
| Setup after routing, every corner and mode | 0 ns | +0.302 ns at slow in func | signoff-2325 | 1592cf0 | met |
| Hold after routing, every corner and mode | 0 ns | +0.050 ns (fast) | signoff-2325 | 1592cf0 | met |
| Fabric clock | 13.333 ns | met in every corner and mode | signoff-2325 | 1592cf0 | met |
| Outline and die | 3:2, die at most 5,906,000 um2 | core 2,928.96 x 1,954.26 um, die 5,905,422 um2, fixed at RTL freeze | signoff-2325 (floorplan check) | 1592cf0 | met |
| Starting utilization | 53% | 52.81% | signoff-2325 (floorplan check) | 1592cf0 | met |
| Size | 1.5 times the planned 53,000 logic cells | 51,972 logic cells, 9,988 flops | signoff-2325 | 1592cf0 | met |
| Global route | no overflow | 0 | signoff-2325 | 1592cf0 | met |
| Detailed routing | no violation | router 0 violations, LVS passes | signoff-2325 | 1592cf0 | met |
| Antennas | no violation | 0 nets | signoff-2325 | 1592cf0 | met |
| DRC | no marker | main deck 0 markers; main and extra rules 0 markers (make signoff-drc-extra, run drc-0129, 11,502 s) | signoff-2325, drc-0129 | 1592cf0 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met, SRAM pins included | signoff-2325 | 1592cf0 | met |
| Port skew | 0.5 ns | 0.256 ns clk_core at slow, 0.154 ns at typical, 0.017 ns clk_fab | signoff-2325 | 1592cf0 | met |
| Signal layers and grid | Metal2 to Metal5; grid on Metal5 and TopMetal1, nothing on TopMetal2 | as planned | signoff-2325 (floorplan check, grid) | 1592cf0 | met |
| Clock insertion, clk_core | 3.0 ns (design target 2.85 ns) | 2.699 ns slow | signoff-2325 (clock tree report) | 1592cf0 | met |
| Clock skew | 0.7 ns | 0.675 ns clk_core at slow (0.387 ns typical, 0.266 ns fast), 0.049 ns clk_fab | signoff-2325 (clock tree report) | 1592cf0 | met |
| Free leaf slots near the ECO sites | 12 clk_core, 4 clk_fab | 15 and 32 | signoff-2325 (leaf-slot count) | 1592cf0 | met |
| Room for the ECO | local density 0.60 | 0.734 scheduler region, 0.893 register block | signoff-2325 (make eco-density) | 1592cf0 | open after three attempts, in signoff/pending |
| SRAM flops at their pins | 100 um | capture flops 58.8 um worst; 203 launch pairs over, 7 read enables from gates | signoff-2325 (make sram-flops) | 1592cf0 | open after three attempts, in signoff/pending |
| Static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.112% VDD, 0.153% VSS; workload power 99.39 mW at typical | signoff-2325 | 1592cf0 | met |
| Selector loop, requirement 1 | bounded comparison at 24 cycles, identical bench traces | PASS bounded at 24 (yices and z3), proved at every depth; traces identical in 12 of 12 runs | formal-1051 | 71d704e | met |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20; survivors 92 and 108 proved equivalent by the project's proofs (formal-1800, formal-0108), 14 and 28 open (formal-0058 undecided) | signoff-2325, formal-0108, formal-0058 | 1592cf0 | met |
| Coverage | 90% of lines and branches | 97.98% and 95.50% | signoff-2325 | 1592cf0 | met, in CI |
| Bench time | 40 s for all runs together | 48.6 s with the machine loaded by other runs; 33.2 s in signoff-1813 | signoff-2325 | 1592cf0 | met only on an unloaded machine |
| Scan chains | 8 on clk_core, 1 on clk_fab, shift through each | 9 chains pass the shift simulation on the routed netlist | signoff-2325 (scan shift) | 1592cf0 | met |
| Four-state reset check | no unknown control output | passes | signoff-2325 (xcheck) | 1592cf0 | met |
| RTL comparison, equivalence, gate simulation, crossings | every register as in the RTL, no difference, every bench run, every crossing listed | 7 of 7, 6 of 6, 24 of 24, 11 of 11 | signoff-2325 | 1592cf0 | met |
| Hand-off views | Liberty per corner on the sign-off's extraction, LEF, GDS, netlist, SDC, SPEF | written, one corner a session | signoff-2325 | 1592cf0 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; under the release bars 29 (release-0205) | signoff-2325, release-0205 | 1592cf0 | met |

The ECO revision, `nitratine_fcd_eco`, is compared with its targets in the next table. Its routed figures come from the same run signoff-2325, whose `make signoff-eco` step applied the ECO to that run's final base database, and its function from the patched tree.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Function | limit stop, flag, continue | ECO bench 16 of 16 items on the patched tree and on the ECO sign-off | signoff-2325 | 1592cf0 | met in RTL simulation |
| Throughput | 60,000 cycles | 55,006 cycles | signoff-2325 (bench) | 1592cf0 | met in RTL simulation |
| Coverage and mutants | as the base | 96.22% and 91.18%; 90% of all and 90% of control mutants caught; survivors 13, 92 and 109 proved equivalent by the project's proofs (formal-0014, formal-2335) | signoff-2325 | 1592cf0 | met |
| Cells added and moved | 400 | 336 added, 0 moved, 148 base cells removed (the sign-off's goal counts 331) | signoff-2325 | 1592cf0 | met |
| Frozen layout | ports, pins, outline, placement and clock tree of the base | unchanged but for the excepted cells (frozen check 7 of 7) | signoff-2325 | 1592cf0 | met |
| Equivalence with the patched RTL | no difference | equiv 6 of 6; change search by proof, 307 changed endpoints, none undecided, the 14 clock-gate copies taken as their originals | signoff-2325 | 1592cf0 | met |
| Setup and hold | as the base | +0.265 ns at slow, +0.050 ns at fast, both modes at every corner | signoff-2325 | 1592cf0 | met |
| Slew, capacitance, fanout | as the base | met, SRAM pins included (the stage's SRAM slew check found none over) | signoff-2325 | 1592cf0 | met |
| Port skew | 0.5 ns | 0.256 ns clk_core at slow | signoff-2325 | 1592cf0 | met |
| Antennas | no violation | 0 nets | signoff-2325 | 1592cf0 | met |
| DRC, LVS, IR drop | as the base | main deck 0 markers, LVS passes, 0.112% VDD and 0.153% VSS; main and extra rules 0 markers (make signoff-drc-extra-eco, run drc-0302, 12,335 s) | signoff-2325, drc-0302 | 1592cf0 | met |
| Clock insertion and skew | 3.0 ns, 0.7 ns | 2.710 ns and 0.671 ns clk_core at slow, the base's tree with the new flops | signoff-2325 (clock tree report) | 1592cf0 | met |
| Scan chains, four-state check | as the base | 9 chains shift through with the new flops; no unknown control output | signoff-2325 | 1592cf0 | met |
| Hand-off views | as the base | written from the ECO database, one corner a session on its own sign-off SPEF | signoff-2325 | 1592cf0 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed; under the release bars 30 (release-0352) | signoff-2325 | 1592cf0 | met |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its vectors (model/, tests/cases/), the full RTL at eight banks, a self-checking testbench whose runs pass, the selector comparison against the frozen reference (runs/formal-1051.rst), the mutant and coverage checks in CI, the throughput target in RTL simulation, and `make signoff` from a clean clone through both revisions' GDS, sign-off, hand-off views and the project's checks. In run signoff-2325 both revisions give SIGNOFF PASS: setup and hold are met in both modes at every corner, the port skew is met, and the electrical, antenna, DRC, LVS, IR drop, RTL comparison, equivalence, gate simulation and crossing checks pass. The clock tree meets its insertion and skew limits at every corner in both revisions, since each clock gate whose registers lie far apart is copied once per register group and the ECO stage takes each copy as its original gate. The ECO is applied to the routed base with a change search that is proved, 336 cells added and none moved.

Open (each with its figure in signoff/pending): the local density at the ECO sites after three attempts, and the SRAM launch flops that two macros or a whole mask bus share and the read enables from gates. An RTL change that gives every macro its own launch flops was proved equal to the frozen RTL at every macro pin and passed the bench, but its copies overflowed global route in the bank channels, so it is not merged (runs/signoff-0021.rst). Two mutants survive without a test or a proof (14 and 28, 14 and 29 in the ECO draw), and no case reaches SCHED_OVERFLOW (specification section 13.2). The proof of 28 was attempted and is undecided (formal-0058), and the longest schedule found is 5,326 operations of the 6,144 that overflow needs (survey-0117). The bench takes more than its 40 s when the machine is loaded by other runs.

## Spare cells and the metal-only revision

Main now carries work toward a third revision that release 1.1 does not hold. The base flow holds the register block and the fabric side of the crossings in a box at the north edge beside the AHB pins and places spare islands (53 in run signoff-2021; two scan flops with asynchronous reset, four NAND2, four NOR2, two AOI21, two OAI21, two MUX2, two XOR2 and two inverters each, with their tie cells) on a grid of at most 250 um, four of them in the register block's box (specification sections 10.8 and 10.9). `make spares` maps the islands on a database and counts used and free spares by region. The floorplan and scan check and the scan shift simulation leave the listed spare flops out and check their tie nets, and the ECO stage keeps every spare in place. The metal-only revision answers offsets 0x38 to 0xFC and writes to read-only registers with ERROR and flags them in IRQ_STATUS.BUS_ERROR (interface, metal-only section). Its RTL and bench are patches on the ECO tree (meco/, `make meco-tree`, `make function-meco`), and `make meco` makes it in metal from spare cells on the ECO revision's routed database.

The state is given in the next table.

| Item | Figure | Run | Commit | State |
|---|---|---|---|---|
| Base with spares, sign-off | SIGNOFF PASS, 28 checks; setup +0.212 ns, hold +0.052 ns, port skew 0.324 ns, IR 0.123%, power 99.29 mW; clock tree 2.708 / 0.584 ns at slow, `clk_fab` 1.334 ns | signoff-2021 (`make signoff`, base part) | 6775be5 | met |
| Spare cells | 1,060 spares and 371 ties in 53 islands, 1.36% of 77,829 placed cells (1.84% with ties); register block islands within 17.8 um of a block register and 36.0 um of a free `clk_fab` leaf | signoff-2021 (`make spares`) | 6775be5 | met |
| Register block local density | 0.522 | signoff-2021 | 6775be5 | met |
| Scheduler region local density | 0.736 | signoff-2021 | 6775be5 | open, in signoff/pending |
| Sign-off checks with spare cells | every check passes with no configuration entry for the spares | signoff-2021, signoff-1312 | 6775be5 | met |
| ECO revision on the base with spares | SIGNOFF PASS, 29 checks; setup +0.232 ns, hold +0.053 ns; 327 cells added, none moved, 139 removed; 24 base nets with their new loads isolated; every spare kept; clock tree 2.711 / 0.584 ns at slow | signoff-2313 (`make signoff-eco` on signoff-2021's base) | 07c9b88 | met |
| Metal-only function | bench 16 of 16 items; lines 96.22%, branches 91.19%, mutants 27 of 30 and 18 of 20 | fn-1317, fn-1320 | a1ffb70 | met in RTL simulation |
| Metal-only layout stage | On a development ECO database with the flow's islands (the trial ECO on signoff-1443's base): 54 gates fit the register block's four islands with substitutes, 57 spares used, the used flops keep their instance names (register map in the results), 187 nets touched (11 on Via3 or above, kept), new wires on Metal1 to Metal3 only; sign-off 26 passed (cells added, moved and removed 0; frozen 15 of 15; equivalence, LVS, electrical and gate simulation pass; fabric setup +0.945 ns); it failed on 2 Metal3 minimum-area pads under frozen Via3 cuts and on that ECO database's own -0.413 ns scheduler paths. On the ECO database of signoff-2313 (`make signoff-meco`, run signoff-0043): 55 gates and 2 flops on 58 spares in the register block's islands, 180 nets touched (24 on Via3 or above, kept); the routing stopped after its second pass with 3 router markers (two Metal1 shorts of `_056915_` beside a rail and a neighbour, a Metal2 spacing to a held net), so no metal-only database was made | meco-2232, msign-2325, signoff-0043 | 58403f4, 4e47581 | open |
| Whole `make signoff` of all three revisions, release 1.2 | | | | not run |

## Releases

Release 1.1 is the build of commit 1592cf0 by run signoff-2325, a whole `make signoff SIGNOFF_RECORD=--record` of a clean clone with an empty HOME that gave SIGNOFF PASS for `nitratine_fcd` and `nitratine_fcd_eco` and wrote the views of both revisions (runs/signoff-2325.rst). Its figures are those of the tables above, and the integration notes (doc/integration.rst) take theirs from it. It misses two project targets, the local density at the ECO sites and the SRAM launch flops, which stay in signoff/pending.

Release 1.0 is the build of commit 998b3c1 by run signoff-1551. Its `clk_core` skew at the slow corner is 0.833 ns, which misses the requirements' limit of 0.7 ns, so release 1.1 supersedes it and it must not be integrated. Release 1.1 adds to it the copies of far-spread clock gates per register group and their mapping in the ECO stage. The steps of both releases are given in the next table.

| Step | Command | Release 1.1 (1592cf0) | Release 1.0 (998b3c1) |
|---|---|---|---|
| Sign-off of both revisions | `make signoff SIGNOFF_RECORD=--record` | signoff-2325: SIGNOFF PASS for both; make fails on eco-density and sram-flops | signoff-1551: SIGNOFF PASS for both; make fails on the clock tree report, eco-density and sram-flops |
| Release bars, base revision | `signoff run signoff/nitratine_fcd.toml --release` | release-0205: SIGNOFF PASS, 29 checks | release-2053: SIGNOFF PASS, 29 checks |
| Release bars, ECO revision | `signoff run signoff/nitratine_fcd_eco.toml --release` | release-0352: SIGNOFF PASS, 30 checks | release-2013: SIGNOFF PASS, 30 checks |
| Extra DRC rules, base GDS | `make signoff-drc-extra` | drc-0129: PASS, 862 rules, no marker, 11,502 s | drc-1805: PASS, no marker, 9,689 s |
| Extra DRC rules, ECO GDS | `make signoff-drc-extra-eco` | drc-0302: PASS, 862 rules, no marker, 12,335 s | drc-1931: PASS, no marker, 9,622 s |
| Clock tree report, both revisions | part of `make signoff` | pass at every corner: 2.699 / 0.675 ns and 2.710 / 0.671 ns at slow | fails at slow: skew 0.833 ns |

`make signoff-release` runs both release lines one after the other. For release 1.0 its base part was ended by the machine's out-of-memory handler while other runs shared the memory and was run again alone, and for release 1.1 both lines were run on their own with the same command lines. A release is rebuilt from committed files by checking out its commit in a clean clone and running `make signoff SIGNOFF_RECORD=--record`, `make signoff-release`, `make signoff-drc-extra` and `make signoff-drc-extra-eco`; later commits do not change what those commits build.

### What the sign-off leaves out

Both releases pass with notes that bound what the sign-off proved. Each is given once in the next table, with what stands in for it.

| Check | Note of the sign-off (run signoff-2325) | What stands in |
|---|---|---|
| rtl | 1 of 34,169 compare points (34,249 in the ECO revision) rests on 20,000 random cycles, not on a proof: `u_peel_sched.u_service.slot_rest[0][63]` | the gate-level simulation of every bench run (gatesim, 24 of 24); no proof |
| rtl | eight store data-input bits (`u_sym_engine.u_store_low.u_macro/A_DIN[60]` to `[63]` and four of `u_store_high`) are always unknown in the RTL's random cycles and are not compared there | the equivalence of the final netlist with the synthesized one (equiv) and the gate-level simulation of the bench runs; nothing compares those bits with the RTL |
| equiv | compared only with `scan_en` and `scan_mode` at 0, and the scan outputs are not compared | the scan shift simulation of the nine chains on the routed netlist (`make scan-shift`) |
| crossings | structure only: Gray coding, pulse widths and the data's stability are left to the bench | the bench's runs at two fabric clock ratios; no formal check |
| ir | static, with ideal supplies at the 820 feed points of each rail | nothing; the integration notes state the feed pitch that the chip must give, and dynamic drop is not analysed |
| power | activity from a run without cell delays, so glitch power is left out | nothing |
| parasitics | the kit's extraction rules are nominal only; maximum and minimum RC are their capacitance times 1.12 and 0.88 | nothing |
| drc | metal density is not checked (the chip fills) | nothing in the block; the kit's extra rules run by `make signoff-drc-extra` and `make signoff-drc-extra-eco` (drc-0129, drc-0302) |
| drc, lvs | the SRAM macros are black boxes, not checked inside | the kit's own views of the macros, used as they are |
| routing | nets with a non-default rule are held to the LEF's spacing, not to that rule's, and the router's checker skips some LEF58_ENCLOSURE rules of the LEF | the DRC deck on the GDS, which passes |
| slack | `scan_en` and `scan_in` are taken as 0 in the functional mode, so paths along the scan chains are not searched there | the shift mode, in which the chains are timed |

## RTL freeze

The RTL is frozen at commit 3a37ee7, the last commit that changed rtl/ or the file list in design.json; commit 494e90c and later only add tests. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and CI runs the coverage check with the bench and the mutants. The sign-off reports of runs signoff-1428 to route-2128 called for no RTL change: their misses lie in synthesis, the flow and routing, and the size miss stands against a locked figure that misstates the requirements. The SRAM flop check of runs signoff-1551 and signoff-2325 does call for one (launch flops per macro and read enables from flops); it was made and proved, but did not route, and is not merged (runs/signoff-0021.rst).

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
| eco/ | ECO revision: RTL and testbench patches, the patched tree and the ECO stage on the routed base database |
| meco/ | Metal-only revision: RTL and testbench patches on the ECO tree, and the metal-only stage on the ECO revision's routed database |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, code, integration notes, design review |
| runs/ | Table of runs and their records |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the only sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. The CI machine image provides all of them.

## Commands

The test command, which CI runs, is

    make test

It runs two sequences side by side. The first is `signoff run signoff/nitratine_fcd.toml --only lock,design,bench,coverage,mutants` and then the lock, design and bench checks of the ECO revision and of the metal-only revision on their patched copies (`make function-eco` and `make function-meco`; `make function-eco-full` and `make function-meco-full` add their coverage and mutants outside CI). The second is the flow through global placement (without the setup-repair pass), `signoff run --early` on the placed database, and the floorplan and scan check. The first sequence's output is printed after the second's. Dry runs on clean clones with an empty HOME took 1,150 s on a machine loaded by other runs (run ci-1246) 604 s with the metal-only bench and the spare islands (run ci-1730), and 619 s with the metal-only stage's scripts (run ci-0110).

`make signoff` rebuilds the three revisions from the checkout, the base first, then the ECO revision and then the metal-only revision, and runs every step even when an earlier one failed. It fails if any step failed and names those steps. Its first part, `make signoff-base`, builds the base revision to GDS in build/signoff_flow, runs the whole sign-off into build/signoff/nitratine_fcd, writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) into build/signoff_flow/views and runs the project's own checks: the clock tree report (insertion, split by part, and skew at every corner and mode, with the margin to the 2.85 ns design target), the leaf-slot count near the ECO sites, the local density at the ECO sites (`make eco-density`), the spare islands (`make spares`), the distances of the SRAM flops from their pins (`make sram-flops`), the floorplan check, the scan shift simulation (`make scan-shift`) and the four-state check (`make xcheck`). It first checks that the IR feed points in signoff/power_sources.toml (generated by scripts/power_sources.tcl) match the rebuilt grid. It runs the flow at eight threads and the sign-off at four jobs, and took 2 hours 51 minutes in run signoff-2325 (synthesis to global route 33 minutes, the routing stage with its hook 83 minutes, the finish 7 minutes, the sign-off 37 minutes, views and checks 11 minutes), on a machine shared with other runs.

Its second part, `make signoff-eco`, runs `make eco` on the base's final database of the same build, the ECO sign-off into build/signoff/nitratine_fcd_eco, the ECO revision's views into build/eco_flow/views (one corner a session, on the ECO sign-off's extraction), and on the ECO database the clock tree report, the leaf-slot count (reported without a minimum, since the ECO takes those slots), the SRAM flop distances, the scan shift simulation and the four-state check on the patched RTL. The local density and the floorplan check judge the base database only. It took 96 minutes in run signoff-2325 (the ECO stage 46 minutes, its sign-off 36 minutes, views and checks 14 minutes), so the whole `make signoff` took 4 hours 27 minutes.

Its third part, `make signoff-meco`, runs `make meco` on the ECO revision's final database of the same build, the metal-only sign-off into build/signoff/nitratine_fcd_meco, its views into build/meco_flow/views, and on the metal-only database the clock tree report, the spare map (`make spares-meco`, against the list that the stage writes without the used spares), the scan shift simulation and the four-state check on the patched RTL.

The three layout stages (the base flow, `make eco` and `make meco`) write a digest of their inputs beside their results when they end (scripts/stage_inputs.py): the project's files that the stage reads, the flow's scripts and platform, the SRAM views, the versions of OpenROAD and Yosys and the thread count. A later `make signoff` in a checkout whose build/ holds those results keeps a stage whose digest is unchanged and runs it again otherwise, together with every stage after it. File dates do not count. The sign-off runs, views and checks always run again. CI and a release start with an empty build/, so they rebuild everything.

`make signoff` runs outside CI. `make signoff SIGNOFF_RECORD=--record` also passes `--record` to both sign-offs, so that runs/signoff.csv, against which the record check compares later runs, is written from this run. The kit's extra DRC rules are not part of it: `make signoff-drc-extra` runs the drc check with them on the base revision's GDS and `make signoff-drc-extra-eco` on the ECO revision's, which takes hours each. `make signoff-release` runs `signoff run --release` on the three configurations, each into its own folder under build/signoff/release, and `make signoff-drc-extra-meco` runs the extra DRC rules on the metal-only GDS.

`make eco-tree` copies the frozen tree to build/eco/tree and applies the patches in eco/, and `signoff run signoff/nitratine_fcd_eco.toml` judges that copy as the ECO revision. `make eco` then synthesizes the patched tree with the base's settings and applies the changed registers' logic to a copy of the base's routed database (`ECO_BASE_FLOW`, by default the base's flow folder build/signoff_flow), with incremental routing, fill and GDS.
