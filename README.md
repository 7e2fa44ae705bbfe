# Nitratine-FCD

Nitratine-FCD is a decoder and repair encoder for a systematic binary fountain code of the raptor kind, with an LDPC and a dense precode, on IHP SG13G2 at 118 MHz. A source block holds up to 320 symbols of up to 1,024 bytes. Symbols enter and leave on 64-bit AXI4-Stream ports, and firmware controls the block through AHB-Lite registers. The block is one flat level with 14 SRAM macros and carries spare-cell islands for fixes in metal. It ships in three revisions. The base revision `nitratine_fcd` is the design as frozen. The ECO revision `nitratine_fcd_eco` adds a stop of the peeling at an inactivation count that firmware chooses and is made as a change of the base's routed database. The metal-only revision `nitratine_fcd_meco` answers bus errors on the AHB port and is made from spare cells on the ECO revision's routed database, in Metal1 to Metal3 only. All three are judged by the project's sign-off command. The current build is release 1.3: the layouts of run signoff-0436 (commit 2ab1681), laid out from the RTL of commit af0454d, which holds the result registers through a core reset, with the clock skew stage of run skew-0408 on its base, signed off again by runs signoff-2310 and signoff-0108 (commit dcc9658). In it every check of the sign-off passes in all three revisions except the throughput goal, which the slowest blocks of the workload miss, so each verdict is SIGNOFF OPEN and the build is not signed off. The project's clock tree report passes at every corner and mode (`clk_core` skew 0.634 ns at slow in the base revision, 0.632 ns in the ECO and metal-only revisions), and the metal-only revision passes the antenna check. The kit's extra DRC rules pass on its three GDS files with no marker (runs drc-1509, drc-1509e and drc-1509m, 862 rules each), and the release bars fail in each revision on the throughput goal alone. Release 1.3 is made from it although it is not signed off (see "Releases"). Release 1.2 (commit 0200136) signed off with SIGNOFF PASS, but it has the results fault that commit af0454d mends, so it must not be integrated (see "Releases").

![Routed base layout after the clock skew stage, the database of runs layout-2118, skew-0408 and signoff-0436](runs/img/signoff-0436.png)

## Targets and measured figures

Each figure names the run that gave it and the commit that the run built, as runs/README.rst lists them. A plus sign after a commit means that the run read edits that were committed next. Run signoff-0436 is a whole `make signoff SIGNOFF_RECORD=--record` of a clean clone of commit 2ab1681 with an empty HOME, through the layouts, sign-off, views and project checks of the three revisions (runs/signoff-0436.rst). Its base layout was kept by its input digest from run layout-2118 (commit af0454d) and its clock skew stage from run skew-0408 (commit 3561fc5), in the same build folder, and it made the ECO and metal-only revisions anew on that base. Its clone was lost before the runs/signoff.csv that it wrote was committed. Run signoff-2310, a whole `make signoff SIGNOFF_RECORD=--record` of commit dcc9658 in the same build folder with every layout stage kept, ran the sign-offs, views and project checks again and wrote the file; its metal-only sign-off was ended by the machine's out-of-memory handler and ran again as `make signoff-meco` in run signoff-0108. The base and ECO figures below are those of signoff-2310 and the metal-only ones those of signoff-0108, where a row names them; they equal signoff-0436's where both were read. Later commits change documents, run records and the project's own rows of signoff/pending only. Routed figures are on the sign-off's extracted parasitics.

The base revision, `nitratine_fcd`, is compared with its targets in the next table.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, 320 symbols of 256 bytes, 336 received | 60,000 cycles | 61,875 cycles on the survey's slowest block (seed 499, 18 inactivated columns); 5 of the survey's 1,000 blocks (0.5%) over 60,000; 55,006 cycles on the typical block | signoff-2310 (bench), survey-2123 | dcc9658, 1d514a8 | missed, in signoff/pending |
| Setup after routing, every corner and mode | 0 ns | +0.355 ns at slow in func | signoff-2310 | dcc9658 | met |
| Hold after routing, every corner and mode | 0 ns | +0.050 ns (fast) | signoff-2310 | dcc9658 | met |
| Fabric clock | 13.333 ns | met in every corner and mode | signoff-2310 | dcc9658 | met |
| Outline and die | 3:2, die at most 5,906,000 um2 | core 2,928.96 x 1,954.26 um, die 5,905,422 um2, fixed at RTL freeze | signoff-2310 (floorplan check) | dcc9658 | met |
| Starting utilization | 53% | 52.86% | signoff-2310 (floorplan check) | dcc9658 | met |
| Size | 1.5 times the planned 53,000 logic cells | 52,263 logic cells, 9,988 flops | signoff-2310 | dcc9658 | met |
| Global route | no overflow | 0 | layout-2118 (kept in signoff-0436) | af0454d | met |
| Detailed routing | no violation | router 0 violations, LVS passes | signoff-2310 | dcc9658 | met |
| Antennas | no violation | 0 nets | signoff-2310 | dcc9658 | met |
| DRC | no marker | main deck 0 markers; extra rules (make signoff-drc-extra) PASS, 862 rules, no marker, 27,291 s at two jobs | signoff-2310, drc-1509 | dcc9658, 0652d7f | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met, SRAM pins included | signoff-2310 | dcc9658 | met |
| Port skew | 0.5 ns | 0.325 ns clk_core at slow, 0.218 ns at typical, 0.021 ns clk_fab (0.325 ns in the shift mode, limit 1.2 ns) | signoff-2310 | dcc9658 | met |
| Signal layers and grid | Metal2 to Metal5; grid on Metal5 and TopMetal1, nothing on TopMetal2 | as planned | signoff-2310 (floorplan check, grid) | dcc9658 | met |
| Clock insertion, clk_core | 3.0 ns (design target 2.85 ns) | 2.639 ns slow | signoff-2310 (clock tree report) | dcc9658 | met |
| Clock skew | 0.7 ns | 0.634 ns clk_core at slow (0.395 ns typical, 0.254 ns fast), 0.043 ns clk_fab, after the clock skew stage of run skew-0408, which took it from 0.732 ns; the sign-off's own clock figure reads 0.604 ns | signoff-2310 (clock tree report), skew-0408 | dcc9658, 3561fc5 | met |
| Free leaf slots near the ECO sites | 12 clk_core, 4 clk_fab | 20 clk_core, 13 clk_fab (8 of them ungated) | signoff-2310 (leaf-slot count) | dcc9658 | met |
| Spare cells | about 1 to 1.5% of placed cells, islands of the plan | 1,060 spares and 371 ties in 53 islands, 1.36% (1.84% with ties) of 77,919 placed cells; four islands in the register block within 29.3 um of a block register and 37.6 um of a free clk_fab leaf | signoff-2310 (make spares) | dcc9658 | met |
| Room for the ECO | local density 0.60 | 0.743 scheduler region, 0.541 register block | signoff-2310 (make eco-density) | dcc9658 | register block met; scheduler open after three attempts, in signoff/pending |
| SRAM flops at their pins | 100 um | capture flops 50.1 um worst; 203 launch pairs over (worst 984.3 um), 7 read enables from gates | signoff-2310 (make sram-flops) | dcc9658 | open after three attempts, in signoff/pending |
| Static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.157% VDD, 0.115% VSS; workload power 98.79 mW at typical | signoff-2310 | dcc9658 | met |
| Selector loop, requirement 1 | bounded comparison at 24 cycles, identical bench traces | PASS bounded at 24 (yices and z3), proved at every depth; traces identical in 12 of 12 runs | formal-1051 | 71d704e | met |
| Mutants | 85% of all, 70% of control | 28 of 30, 18 of 20; survivors 92 and 108 proved equivalent by the project's proofs (formal-1800, formal-0108), 14 and 28 open (formal-0058 undecided) | signoff-2310, formal-0108, formal-0058 | dcc9658 | met |
| Coverage | 90% of lines and branches | 97.98% and 95.50% | signoff-2310 | dcc9658 | met, in CI |
| Bench time | 40 s for all runs together | 55.4 s in signoff-2310 and 45.7 s in release-0012, each beside other sign-offs (the sign-off's figure); 39.3 s in signoff-0036 | signoff-2310, release-0012, signoff-0036 | dcc9658, dcc9658, 7c2c97c | over 40 s in these loaded runs; the sign-off notes it and its bench check passes |
| Scan chains | 8 on clk_core, 1 on clk_fab, shift through each | 9 chains pass the shift simulation on the routed netlist, the spare flops left out | signoff-2310 (scan shift) | dcc9658 | met |
| Four-state reset check | no unknown control output | passes | signoff-2310 (xcheck) | dcc9658 | met |
| RTL comparison, equivalence, gate simulation, crossings | every register as in the RTL, no difference, every bench run, every crossing listed | 7 of 7, 6 of 6, 24 of 24, 11 of 11 | signoff-2310 | dcc9658 | met |
| Hand-off views | Liberty per corner on the sign-off's extraction, LEF, GDS, netlist, SDC, SPEF | written, one corner a session | signoff-2310 | dcc9658 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, the goal bench_decode_cycles open (in signoff/pending) | signoff-2310 | dcc9658 | open |

The ECO revision, `nitratine_fcd_eco`, is compared with its targets in the next table. Its layout was made by run signoff-0436 on the base database of layout-2118 after the clock skew stage of skew-0408, in the same build. Its function is judged on the patched tree.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Function | limit stop, flag, continue | ECO bench 16 of 16 items on the patched tree in the ECO sign-off | signoff-2310 | dcc9658 | met in RTL simulation |
| Throughput | 60,000 cycles | 61,875 cycles on the survey's slowest block, 55,006 on the typical one | signoff-2310 (bench) | dcc9658 | missed, in signoff/pending |
| Coverage and mutants | as the base | 96.22% and 91.18%; 90% of all and 90% of control mutants caught | signoff-2310 | dcc9658 | met |
| Cells added and moved | 400 | 375 added, 0 moved, 165 base cells removed (sign-off's count); 21 base nets with their new loads isolated; 1,279 nets rerouted | signoff-2310, signoff-0436 (ECO stage) | dcc9658, 2ab1681 | met |
| Spare cells | every spare kept | 1,431 of 1,431 in place and on their tie nets | signoff-0436 (ECO stage), signoff-2310 (make spares-eco) | 2ab1681, dcc9658 | met |
| Frozen layout | ports, pins, outline, placement and clock tree of the base | frozen check 7 of 7 | signoff-2310 | dcc9658 | met |
| Equivalence with the patched RTL | no difference | equiv 6 of 6, rtl 7 of 7; change search by proof, 307 changed endpoints, none undecided | signoff-2310, signoff-0436 | dcc9658, 2ab1681 | met |
| Setup and hold | as the base | +0.196 ns at slow, +0.050 ns at fast, both modes at every corner | signoff-2310 | dcc9658 | met |
| Port skew | 0.5 ns | 0.326 ns clk_core at slow, 0.022 ns clk_fab (0.326 ns in the shift mode, limit 1.2 ns) | signoff-2310 | dcc9658 | met |
| Routing, antennas, DRC, LVS, IR drop | as the base | router 0 violations, every loaded net extracted, 0 antenna nets, main deck 0 markers, extra rules PASS (862 rules, no marker), LVS passes, 0.157% VDD and 0.115% VSS | signoff-2310, drc-1509e | dcc9658, 0652d7f | met |
| Clock insertion and skew | 3.0 ns, 0.7 ns | 2.640 ns and 0.632 ns clk_core at slow; clk_fab 1.305 ns and 0.042 ns | signoff-2310 (clock tree report) | dcc9658 | met |
| Scan chains, four-state check | as the base | 9 chains shift through; no unknown control output | signoff-2310 | dcc9658 | met |
| Hand-off views | as the base | written from the ECO database, one corner a session | signoff-2310 | dcc9658 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks passed, the goal bench_decode_cycles open | signoff-2310 | dcc9658 | open |

The metal-only revision, `nitratine_fcd_meco`, is compared with its targets in the next table. Its layout was made by run signoff-0436 on the ECO revision's database of the same build. Its function is judged on the tree with the ECO and the metal-only patches.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Function | ID 0x4E46_0101, ERROR for offsets 0x38 to 0xFC and writes to read-only registers, IRQ_STATUS.BUS_ERROR and CTRL.BUS_ERROR_IE | the bench's 16 runs pass on the patched tree in the sign-off (specification section 15.5) | signoff-0108 | dcc9658 | met in RTL simulation |
| Coverage and mutants | as the ECO revision | 96.22% and 91.19%; 90% of all and 90% of control | signoff-0108 | dcc9658 | met |
| Cells added, moved and removed | 0 each | 0, 0 and 0; 60 spares used (2 flops and 58 gates: 59 bound to the change's cones and one mux that splits a net), all in the register block's four islands | signoff-0108, signoff-0436 (meco.rpt), signoff-2310 (make spares-meco) | dcc9658, 2ab1681, dcc9658 | met |
| Frozen layout | ports, pins, pin order, outline, base layers, clock tree but for the used flops, Via3 and every layer above | frozen check 15 of 15 | signoff-0108 | dcc9658 | met |
| Nets rerouted | reported | 196 by the sign-off's count | signoff-0108 | dcc9658 | reported |
| Equivalence with the patched RTL | no difference | equiv 6 of 6, rtl 7 of 7 | signoff-0108 | dcc9658 | met |
| Setup and hold | as the base | +0.196 ns at slow, +0.050 ns at fast | signoff-0108 | dcc9658 | met |
| Antennas | no violation | 0 nets; the metal-only stage's own check found `net12224` over the rule at `u_cdc.request_delay` RESET_B after the first splice and cleared it at its first attempt, with a Metal2 ring at the gate | signoff-0108, signoff-0436 | dcc9658, 2ab1681 | met |
| DRC, LVS, IR drop | as the base | main deck 0 markers, extra rules PASS (862 rules, no marker), LVS passes, 0.157% VDD and 0.115% VSS | signoff-0108, drc-1509m | dcc9658, 0652d7f | met |
| Clock insertion and skew | 3.0 ns, 0.7 ns | 2.640 ns and 0.632 ns clk_core at slow; clk_fab 1.344 ns and 0.047 ns | signoff-0108 (clock tree report) | dcc9658 | met |
| Hand-off views | as the base | written from the metal-only database | signoff-0108 | dcc9658 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks passed, the goal bench_decode_cycles open | signoff-0108 | dcc9658 | open |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its vectors (model/, tests/cases/), the full RTL at eight banks, a self-checking testbench whose runs pass, the selector comparison against the frozen reference (runs/formal-1051.rst), the mutant and coverage checks in CI, and `make signoff` from a clean clone through the three revisions' GDS, sign-off, hand-off views and the project's checks. In run signoff-0436, and again in runs signoff-2310 and signoff-0108, every check of the sign-off but the throughput goal passes in all three revisions, and the kit's extra DRC rules pass on the three GDS files: setup and hold are met in both modes at every corner, the port skew, the clock insertion and the clock skew are met, and the electrical, antenna, DRC, LVS, IR drop, RTL comparison, equivalence, gate simulation and crossing checks pass. A clock skew stage after routing reads the register arrivals on the extracted base and rebalances the branches that the placement estimates misjudged (specification section 10.6), and the metal-only stage checks antennas after each splice and draws a net over the rule anew with a Metal2 ring at its gate (specification section 15.6). The result registers hold their values through a core reset, which the core reset run of the bench checks (runs/fault-2134.rst). The ECO is applied to the routed base with a change search that is proved, 375 cells added and none moved. The metal-only change is wired from 60 spare cells with no cell added, moved or removed and no layer above Metal3 changed.

Open (each with its figure in signoff/pending): the throughput target, which 5 of the survey's 1,000 throughput blocks miss on the RTL, the slowest by 1,875 cycles (runs/survey-2123.rst); the local density of the scheduler region at the ECO sites after three attempts; and the SRAM launch flops that two macros or a whole mask bus share and the read enables from gates. An RTL change that gives every macro its own launch flops was proved equal to the frozen RTL at every macro pin and passed the bench, but its copies overflowed global route in the bank channels, so it is not merged (runs/signoff-0021.rst). Two mutants survive without a test or a proof (14 and 28, 14 and 29 in the ECO and metal-only draws), and no case reaches SCHED_OVERFLOW (specification section 13.2). The proof of 28 was attempted and is undecided (formal-0058), and the longest schedule found is 5,326 operations of the 6,144 that overflow needs (survey-0117). Of the five result registers only ERROR_CODE catches the old results fault in the bench, because the failing window is one or two `clk_fab` cycles long (runs/fault-2134.rst). The used spare flops of the metal-only revision keep their spare instance names, not the RTL's register names (next section).

## Spare cells and the metal-only revision

The base flow holds the register block and the fabric side of the crossings in a box at the north edge beside the AHB pins and places 53 spare islands (two scan flops with asynchronous reset, four NAND2, four NOR2, two AOI21, two OAI21, two MUX2, two XOR2 and two inverters each, with their tie cells) on a grid of at most 250 um, four of them in the register block's box and three in the scheduler region (specification sections 10.8 and 10.9). `make spares` maps the islands on a database and counts used and free spares by region. The floorplan and scan check and the scan shift simulation leave the listed spare flops out and check their tie nets, and the ECO stage keeps every spare in place.

The metal-only revision answers offsets 0x38 to 0xFC and writes to read-only registers with ERROR and flags them in IRQ_STATUS.BUS_ERROR (interface, metal-only section). Its RTL and bench are patches on the ECO tree (meco/, `make meco-tree`, `make function-meco`). `make meco` makes it from spare cells on the ECO revision's routed database (specification section 15.6). It lists every existing net that the change may touch with its layers, maps the changed cones onto the spare kinds, binds them to the free spares nearest the register block, puts the used flops on a `clk_fab` leaf, the fabric reset and scan chain 8, and routes the change on Metal1 to Metal3 with every other net held. Where the router leaves a marker, the held nets beside it are released for the next pass, a net that also runs above Metal3 only around the marker. After each splice the stage checks antennas as the sign-off does (meco/meco_antenna.tcl); a gate over the rule sends its net, drawn anew, through routing and splice again with a Metal2 ring around its pin, at most twice (`MECO_ANTENNA_ATTEMPTS`), and the stage stops if a gate is still over the rule.

The used spare flops keep their instance names (`spare_i03_dff_0` and `spare_i03_dff_1`), and `register_map.txt` beside the results lists the RTL register that each one holds (`u_reg_ahb.irq_bus_error` and `u_reg_ahb.ctrl_bus_error_ie`), whose names their Q nets take. Renaming them, as the plan asks, would make the sign-off count each one as a cell removed and a cell added against the goals of none (run signoff-1727), so the names stay and the frozen table excepts those two flops from the clock tree.

The design review's faults on this work (design review, section 3) are closed as the next table gives.

| Fault | Disposition | Test or run |
|---|---|---|
| R22, register block far from the AHB pins | the block held in a box at the north edge with four islands in it | grt-1502, route-1536; signoff-0343: register block local density 0.522, islands 2.5 to 17.8 um from a block register |
| R23, spare flops taken as scan flops | the scan checks leave exactly the listed spare flops out and check their tie nets | signoff-1312 section 3 (each check seen failing on a bad spare flop); signoff-0343: the floorplan and scan check passes on the base and the scan shift in every revision |
| R24, the ECO stage rewires frozen layers | the metal-only stage routes on Metal1 to Metal3 with every other net held and the fillers kept | signoff-0343: frozen check 15 of 15, no cell added, moved or removed |
| R25, stray writes through a wider select window | the integration notes require a 256-byte `ahb_hsel` window, and the metal-only revision answers unmapped offsets with ERROR | make function-meco (runs fn-1317, fn-1320); signoff-0343 bench of the metal-only revision |

`make meco-image` draws the register block's box with the used spares marked, shown below for run signoff-0343.

![Register block of the metal-only revision, used spares in green, run signoff-0343](runs/img/signoff-0343-meco-registers.png)

## Releases

Release 1.3 is the current build, and it is not signed off. It is the build of commit dcc9658 by runs signoff-2310 and signoff-0108 on the layouts of run signoff-0436 (runs/signoff-0436.rst), and carries the RTL of commit af0454d, which holds the result registers through a core reset. Its sign-off gives SIGNOFF OPEN for all three revisions with only the throughput goal open, which stays listed as a miss in signoff/pending; `make signoff` itself fails on the project's local density and SRAM flop checks, which stand in signoff/pending after three attempts each. As the requirements provide for such a miss, the hand-off and the release go on from this build: its release bars, which refuse any open item, give SIGNOFF FAIL on that goal alone in each revision, and the kit's extra DRC rules pass on its three GDS files. Chip integration takes release 1.3 with the throughput miss stated in the integration notes (doc/integration.rst, section 12).

Release 1.2 has the results fault that commit af0454d mends: a core reset clears its result registers at its assertion, while the fabric can still take them (runs/fault-2134.rst), in all three revisions. It must not be integrated. Release 1.2 is the build of commit 0200136 by run signoff-0343, a whole `make signoff SIGNOFF_RECORD=--record` of a clean clone with an empty HOME that gave SIGNOFF PASS for `nitratine_fcd`, `nitratine_fcd_eco` and `nitratine_fcd_meco` and wrote the views of all three (runs/signoff-0343.rst). Its figures are given in runs/signoff-0343.rst. It misses two project targets, the local density at the scheduler's ECO sites and the SRAM launch flops, which stay in signoff/pending. Later commits add the frozen tables and runs/signoff.csv that the run wrote, and change the records, the documents, the image target and the four-state check of the metal-only revision (commit 7efb248, which gives that check the revision's own ID); none of them changes what the sign-off judges or what the layout stages build. Commit 7e19943 changes the image target in meco/layout.mk, which the metal-only stage's digest reads, so a build at that commit or later makes the metal-only stage again.

Release 1.1 is the build of commit 1592cf0 by run signoff-2325 (runs/signoff-2325.rst), with the base and ECO revisions and no spare cells. Release 1.0 is the build of commit 998b3c1 by run signoff-1551. Its `clk_core` skew at the slow corner is 0.833 ns, which misses the requirements' limit of 0.7 ns, so it must not be integrated. Release 1.2 supersedes both, and both have the same results fault. Release 1.3 supersedes all three. The steps of the four releases are given in the next table.

| Step | Command | Release 1.3 (dcc9658) | Release 1.2 (0200136) | Release 1.1 (1592cf0) | Release 1.0 (998b3c1) |
|---|---|---|---|---|---|
| Sign-off of every revision | `make signoff SIGNOFF_RECORD=--record` | signoff-2310: SIGNOFF OPEN for the base and ECO revisions on the throughput goal; its metal-only sign-off was ended by out of memory and ran again in signoff-0108 (`make signoff-meco`): SIGNOFF OPEN on the same goal; make fails on eco-density and sram-flops | signoff-0343: SIGNOFF PASS for all three; make fails on eco-density, sram-flops and the metal-only four-state check | signoff-2325: SIGNOFF PASS for both; make fails on eco-density and sram-flops | signoff-1551: SIGNOFF PASS for both; make fails on the clock tree report, eco-density and sram-flops |
| Four-state check, metal-only revision | `make xcheck-meco` | part of `make signoff`: XCHECK PASS in signoff-2310 and signoff-0108 | xcheck-0504 (commit 7efb248, same build): XCHECK PASS | none | none |
| Release bars, base revision | `signoff run signoff/nitratine_fcd.toml --release` | release-0012: SIGNOFF FAIL on the throughput goal alone, 29 checks passed | release-0504: SIGNOFF PASS, 30 checks | release-0205: SIGNOFF PASS, 29 checks | release-2053: SIGNOFF PASS, 29 checks |
| Release bars, ECO revision | `signoff run signoff/nitratine_fcd_eco.toml --release` | release-0108: SIGNOFF FAIL on the throughput goal alone, 30 checks passed (its line in release-0012 was ended by out of memory) | release-0504: SIGNOFF PASS, 31 checks | release-0352: SIGNOFF PASS, 30 checks | release-2013: SIGNOFF PASS, 30 checks |
| Release bars, metal-only revision | `signoff run signoff/nitratine_fcd_meco.toml --release` | release-0012: SIGNOFF FAIL on the throughput goal alone, 30 checks passed | release-0533: SIGNOFF PASS, 31 checks | none | none |
| Extra DRC rules, base GDS | `make signoff-drc-extra` | drc-1509: PASS, 862 rules, no marker, 27,291 s at two jobs | drc-2209 on the same GDS: PASS, 862 rules, no marker, 7,700 s | drc-0129: PASS, 862 rules, no marker, 11,502 s | drc-1805: PASS, no marker, 9,689 s |
| Extra DRC rules, ECO GDS | `make signoff-drc-extra-eco` | drc-1509e: PASS, 862 rules, no marker, 26,500 s at two jobs | drc-0026 on the same GDS: PASS, 862 rules, no marker, 7,438 s | drc-0302: PASS, 862 rules, no marker, 12,335 s | drc-1931: PASS, no marker, 9,622 s |
| Extra DRC rules, metal-only GDS | `make signoff-drc-extra-meco` | drc-1509m: PASS, 862 rules, no marker, 28,801 s at two jobs | drc-0426: PASS, 862 rules, no marker, 7,405 s | none | none |
| Clock tree report, every revision | part of `make signoff` | pass at every corner: 2.639 / 0.634, 2.640 / 0.632 and 2.640 / 0.632 ns at slow | pass at every corner: 2.708 / 0.584, 2.711 / 0.584 and 2.711 / 0.584 ns at slow | pass at every corner: 2.699 / 0.675 ns and 2.710 / 0.671 ns at slow | fails at slow: skew 0.833 ns |

The base and ECO GDS files of release 1.2 are the files of runs signoff-2021 and signoff-2313, kept by their stages' digests, on which drc-2209 and drc-0026 ran; the SHA-256 of each GDS in the inputs of those reports equals the one in signoff-0343's reports. In signoff-0343 the four-state check of the metal-only revision failed on its ID read alone, because the check's bench expected the base's ID 0x4E46_0100. Commit 7efb248 lets `make xcheck-meco` give the bench the revision's ID, and xcheck-0504 passed on the same build.

`make signoff-release` runs the three release lines one after the other. For release 1.2 they ran as the same command lines in the clone of run signoff-0343, the base line (release-0504) and then the metal-only line (release-0533) beside the ECO line (release-0504), each at four jobs. For release 1.0 the base line was ended by the machine's out-of-memory handler while other runs shared the memory and was run again alone. For release 1.3 they ran as the same command lines side by side at four jobs each in the clone of run signoff-2310 (release-0012), and the ECO line, which the machine's out-of-memory handler ended there, ran again beside the metal-only part of the sign-off (release-0108). With every layout stage kept, three sign-offs started together each reach about 15 GB, which is more than a 48 GB machine holds; runs signoff-1511 and signoff-2310 lost sign-offs to it. A release is rebuilt from committed files by checking out its commit in a clean clone and running `make signoff SIGNOFF_RECORD=--record`, `make signoff-release` and the extra DRC targets; for release 1.2 also `make xcheck-meco` at commit 7efb248 or later.

### What the sign-off leaves out

The releases pass with notes that bound what the sign-off proved. Each is given once in the next table, with what stands in for it.

| Check | Note of the sign-off (run signoff-0343) | What stands in |
|---|---|---|
| rtl | 1 of 34,169 compare points (34,249 in the ECO revision, 34,255 in the metal-only revision) rests on 20,000 random cycles, not on a proof: `u_peel_sched.u_service.slot_rest[0][63]` | the gate-level simulation of every bench run (gatesim, 24 of 24); no proof |
| rtl | eight store data-input bits (`u_sym_engine.u_store_low.u_macro/A_DIN[60]` to `[63]` and four of `u_store_high`) are always unknown in the RTL's random cycles and are not compared there | the equivalence of the final netlist with the synthesized one (equiv) and the gate-level simulation of the bench runs; nothing compares those bits with the RTL |
| equiv | compared only with `scan_en` and `scan_mode` at 0, and the scan outputs are not compared | the scan shift simulation of the nine chains on the routed netlist (`make scan-shift`) |
| crossings | structure only: Gray coding, pulse widths and the data's stability are left to the bench | the bench's runs at two fabric clock ratios; no formal check |
| ir | static, with ideal supplies at the 820 feed points of each rail | nothing; the integration notes state the feed pitch that the chip must give, and dynamic drop is not analysed |
| power | activity from a run without cell delays, so glitch power is left out | nothing |
| parasitics | the kit's extraction rules are nominal only; maximum and minimum RC are their capacitance times 1.12 and 0.88 | nothing |
| drc | metal density is not checked (the chip fills) | nothing in the block; the kit's extra rules run by `make signoff-drc-extra`, `make signoff-drc-extra-eco` and `make signoff-drc-extra-meco` (drc-2209, drc-0026, drc-0426) |
| drc, lvs | the SRAM macros are black boxes, not checked inside | the kit's own views of the macros, used as they are |
| routing | nets with a non-default rule are held to the LEF's spacing, not to that rule's, and the router's checker skips some LEF58_ENCLOSURE rules of the LEF | the DRC deck on the GDS, which passes |
| slack | `scan_en` and `scan_in` are taken as 0 in the functional mode, so paths along the scan chains are not searched there | the shift mode, in which the chains are timed |

## RTL freeze

The RTL was frozen at commit 3a37ee7. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and CI runs the coverage check with the bench and the mutants. It has changed once since, in commit af0454d: the core's result registers were cleared at the first edge after the core reset's assertion while the fabric could still take them, which a core reset test shows (runs/fault-2134.rst). They now hold through the reset and are cleared in the first cycle after its release. The three revisions were laid out again from that RTL. The sign-off reports of runs signoff-1428 to route-2128 called for no RTL change: their misses lie in synthesis, the flow and routing, and the size miss stands against a locked figure that misstates the requirements. The SRAM flop check of runs signoff-1551 and signoff-2325 does call for one (launch flops per macro and read enables from flops); it was made and proved, but did not route, and is not merged (runs/signoff-0021.rst).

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

It runs two sequences side by side. The first is `signoff run signoff/nitratine_fcd.toml --only lock,design,bench,coverage,mutants` and then the lock, design and bench checks of the ECO revision and of the metal-only revision on their patched copies (`make function-eco` and `make function-meco`; `make function-eco-full` and `make function-meco-full` add their coverage and mutants outside CI). The second is the flow through global placement (without the setup-repair pass), `signoff run --early` on the placed database, and the floorplan and scan check. The first sequence's output is printed after the second's. Dry runs on clean clones with an empty HOME took 1,150 s on a machine loaded by other runs (run ci-1246), 604 s with the metal-only bench and the spare islands (run ci-1730), 619 s with the metal-only stage's scripts (run ci-0110) 571 s at commit 7e19943 (run ci-0427), 558 s at commit 0397e05 (run ci-0536), 533 s at commit 79d65b2 (run ci-0636) and 769 s at commit 4c10075 beside a layout run at eight threads (run ci-2202).

`make signoff` rebuilds the three revisions from the checkout and runs every step even when an earlier one failed. It fails if any step failed and names those steps. It builds the base layout first, then the clock skew stage on the routed base (`make skew-stage`, flow/clock_skew.tcl, specification section 10.6), which rebalances `clk_core` on the extracted routing and writes the base's final files anew, and then the ECO stage on that base. The rest of the base's steps then run beside the ECO revision's, as two plain sub-makes whose logs go to build/signoff_base.log and build/signoff_eco.log and are printed at the end, while the metal-only revision is made and signed off on the ECO database. Each sign-off then runs at `SIGNOFF_SIDE_JOBS` jobs (4). Its first part, `make signoff-base`, builds the base revision to GDS in build/signoff_flow, runs the whole sign-off into build/signoff/nitratine_fcd, writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) into build/signoff_flow/views and runs the project's own checks: the clock tree report (insertion, split by part, and skew at every corner and mode, with the margin to the 2.85 ns design target), the leaf-slot count near the ECO sites, the local density at the ECO sites (`make eco-density`), the spare islands (`make spares`), the distances of the SRAM flops from their pins (`make sram-flops`), the floorplan check, the scan shift simulation (`make scan-shift`) and the four-state check (`make xcheck`). It first checks that the IR feed points in signoff/power_sources.toml (generated by scripts/power_sources.tcl) match the rebuilt grid. It runs the flow at eight threads. The base flow took 2 hours 14 minutes in run layout-2118 (synthesis 3 minutes, placement 12, clock stage 7, global route 10, the routing stage with its hook 95), and the base sign-off about 30 minutes.

Its second part, `make signoff-eco`, runs `make eco` on the base's final database of the same build, the ECO sign-off into build/signoff/nitratine_fcd_eco, the ECO revision's views into build/eco_flow/views (one corner a session, on the ECO sign-off's extraction), and on the ECO database the clock tree report, the leaf-slot count (reported without a minimum, since the ECO takes those slots), the SRAM flop distances, the scan shift simulation and the four-state check on the patched RTL. The local density and the floorplan check judge the base database only. The ECO stage took 46 minutes in run signoff-2325.

Its third part, `make signoff-meco`, runs `make meco` on the ECO revision's final database of the same build, the metal-only sign-off into build/signoff/nitratine_fcd_meco, its views into build/meco_flow/views, and on the metal-only database the clock tree report, the spare map (`make spares-meco`, against the list that the stage writes without the used spares), the scan shift simulation and the four-state check on the patched RTL, which expects the revision's ID (`MECO_ID`). In run signoff-0343, with the base and ECO layouts kept, the metal-only stage took about 40 minutes and the whole `make signoff` 1 hour 18 minutes. A `make signoff` from an empty build/ has not been timed since the sign-offs run side by side.

The four layout stages (the base flow, the clock skew stage, `make eco` and `make meco`) write a digest of their inputs beside their results when they end (scripts/stage_inputs.py): the project's files that the stage reads, the flow's scripts and platform, the SRAM views, the versions of OpenROAD and Yosys and the thread count. A later `make signoff` in a checkout whose build/ holds those results keeps a stage whose digest is unchanged and runs it again otherwise, together with every stage after it. File dates do not count. The sign-off runs, views and checks always run again. CI starts with an empty build/, so it rebuilds everything. Run signoff-0343 of release 1.2 kept the base and ECO layouts of runs signoff-2021 and signoff-2313 in the same build folder by their digests.

`make signoff` runs outside CI. `make signoff SIGNOFF_RECORD=--record` also passes `--record` to the three sign-offs, so that runs/signoff.csv, against which the record check compares later runs, is written from this run. The kit's extra DRC rules are not part of it: `make signoff-drc-extra` runs the drc check with them on the base revision's GDS and `make signoff-drc-extra-eco` on the ECO revision's, which takes hours each. `make signoff-release` runs `signoff run --release` on the three configurations, each into its own folder under build/signoff/release, and `make signoff-drc-extra-meco` runs the extra DRC rules on the metal-only GDS.

`make throughput-survey` decodes every block of the model survey's throughput workload (1,000 seeds) on the bench, four simulations at a time, and writes model/throughput_rtl.txt (about 7 minutes, outside CI). `make survey` writes the model's own survey into model/survey_results.txt.

`make eco-tree` copies the frozen tree to build/eco/tree and applies the patches in eco/, and `signoff run signoff/nitratine_fcd_eco.toml` judges that copy as the ECO revision. `make eco` then synthesizes the patched tree with the base's settings and applies the changed registers' logic to a copy of the base's routed database (`ECO_BASE_FLOW`, by default the base's flow folder build/signoff_flow), with incremental routing, fill and GDS.
