# Nitratine-FCD

Nitratine-FCD is a decoder and repair encoder for a systematic binary fountain code of the raptor kind, with an LDPC and a dense precode, on IHP SG13G2 at 118 MHz. A source block holds up to 320 symbols of up to 1,024 bytes. Symbols enter and leave on 64-bit AXI4-Stream ports, and firmware controls the block through AHB-Lite registers. The block is one flat level, `nitratine_fcd`, with 14 SRAM macros. It is not signed off.

![Routed layout, run route-0350](runs/img/route-0350.png)

## Targets and measured figures

Each figure names the run that gave it, and runs/README.rst names each run's commit. Run route-0350 routed the database of whole run signoff-0309 (a clean clone of commit a96a23b) again from its clock tree, with commit b73c987, whose only flow change from a96a23b is the global route capacity (runs/route-0350.rst). It then ran the whole sign-off and every project check. Routed figures are on the sign-off's extracted parasitics. The ECO revision's figures come from its patched tree (bench-0238) and from the ECO stage on the routed database of run route-0350 (eco-0843).

The base revision, `nitratine_fcd`, is compared with its targets in the next table.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, 320 symbols of 256 bytes, 336 received | 60,000 cycles | 55,006 cycles | route-0350 (bench) | met in RTL simulation |
| Setup after routing, every corner and mode | 0 ns | -0.369 ns at slow in func, 3 column-list address flops | route-0350 | open, in signoff/pending |
| Hold after routing, every corner and mode | 0 ns | +0.048 ns (fast) | route-0350 | met |
| Fabric clock | 13.333 ns | met in every corner and mode | route-0350 | met |
| Outline and die | 3:2, die at most 5,906,000 um2 | core 2,928.96 x 1,954.26 um, die 5,905,422 um2, fixed at RTL freeze | route-0350 (floorplan check) | met |
| Starting utilization | 53% | 52.81% | route-0350 (floorplan check) | met |
| Size | 1.5 times the planned 53,000 logic cells | 51,972 logic cells, 9,988 flops | route-0350 | met |
| Global route | no overflow | 0 after the Metal3 capacity of global route; 13 and 29 before | route-0350, signoff-0309, signoff-0233 | met |
| Detailed routing | no violation | router 0 violations, LVS passes | route-0350 | met |
| Antennas | no violation | 0 nets | route-0350 | met |
| DRC | no marker | main deck 0 markers; main and extra rules 0 markers (make signoff-drc-extra, 9,499 s) | route-0350, drc-0517 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 12 SRAM inputs over the slew limit (worst 0.648 ns against 0.595), no capacitance pin, fanout met | route-0350 | open, in signoff/pending |
| Port skew | 0.5 ns | 0.763 ns clk_core at slow | route-0350 | open, in signoff/pending |
| Signal layers and grid | Metal2 to Metal5; grid on Metal5 and TopMetal1, nothing on TopMetal2 | as planned | route-0350 (floorplan check, grid) | met |
| Clock insertion, clk_core | 3.0 ns (design target 2.85 ns) | 3.176 ns slow | route-0350 (clock tree report) | open, in signoff/pending |
| Clock skew | 0.7 ns | 1.132 ns clk_core at slow, 0.043 ns clk_fab | route-0350 (clock tree report) | open, in signoff/pending |
| Free leaf slots near the ECO sites | 12 clk_core, 4 clk_fab | 14 and 33 | route-0350 (leaf-slot count) | met |
| Room for the ECO | local density 0.60 | 0.724 scheduler region, 0.902 register block | route-0350 (make eco-density) | open, in signoff/pending |
| SRAM flops at their pins | 100 um | capture flops 68.2 um worst; 206 launch pairs over | route-0350 (make sram-flops) | open, in signoff/pending |
| Static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.137% worst; workload power 99.19 mW at typical | route-0350 | met |
| Selector loop, requirement 1 | bounded comparison at 24 cycles, identical bench traces | PASS bounded at 24 (yices and z3), proved at every depth; traces identical in 12 of 12 runs | formal-1120 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; survivor 92 proved equivalent by the project's proof, 14, 26, 28 and 108 open | bench-0353, formal-0126 | met |
| Coverage | 90% of lines and branches | 97.76% and 95.39% | route-0350 | met, in CI |
| Scan chains | 8 on clk_core, 1 on clk_fab, shift through each | 9 chains pass the shift simulation on the routed netlist | route-0350 (scan shift) | met |
| Four-state reset check | no unknown control output | passes | route-0350 (xcheck) | met |
| RTL comparison, equivalence, gate simulation, crossings | every register as in the RTL, no difference, every bench run, every crossing listed | 7 of 7, 6 of 6, 24 of 24, 11 of 11 | route-0350 | met |
| Hand-off views | Liberty per corner on the sign-off's extraction, LEF, GDS, netlist, SDC, SPEF | written, one corner a session | route-0350 | met |

The ECO revision, `nitratine_fcd_eco`, is compared with its targets in the next table.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Function | limit stop, flag, continue | ECO bench 12 of 12 runs on the patched tree, decode_cycles 55,006 | bench-0238 | met in RTL simulation |
| Coverage and mutants | as the base | 95.97% and 91.02%; 26 of 30, 17 of 20 | bench-0238 | met |
| Cells added and moved | 400 | 324 added (333 with 9 antenna diodes), 0 moved, 140 removed | eco-0843, on route-0350 | met |
| Equivalence with the patched RTL, RTL comparison | no difference, every register as in the RTL | no register differs; 7 of 7 | eco-0843 | met |
| Setup, slew and capacitance | as the base | -0.103 ns on the base's list_addr path; the base's 12 SRAM slew pins; no capacitance pin | eco-0843 | open, the base's misses, in signoff/pending |
| Port skew of clk_core | 0.5 ns | 0.775 ns at slow, the base's frozen tree | eco-0843 | open, in signoff/pending |
| Gate simulation, power, IR drop, DRC, LVS, antenna | as the base | 24 of 24; 99.3 mW; 0.137%; pass; pass; no net | eco-0843 | met |
| Scan chains on the ECO database | every chain shifts | 9 chains pass the shift simulation, 10,002 scan flops | eco-0843 (scan shift) | met |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its vectors (model/, tests/cases/), the full RTL at eight banks, a self-checking testbench whose twelve runs pass, the selector comparison against the frozen reference (runs/formal-1120.rst), the mutant and coverage checks in CI, the throughput target in RTL simulation, and `make signoff` from a clean clone to GDS, sign-off, hand-off views and the project's checks. In run route-0350 the antenna, capacitance, DRC (with the kit's extra rules), LVS, IR drop, RTL comparison, equivalence, gate simulation and crossing checks pass. The ECO revision's RTL and bench patches pass on its patched tree, and `make eco` applies it to a routed database.

Open (each with its figure in signoff/pending): setup on the three column-list address flops, 12 SRAM input pins over their slew limit, the port skew and the clock tree's insertion and skew after the balance trim, the local density at the ECO sites, the SRAM launch flops that two macros share, and the ECO revision's equivalence, timing and sign-off on the final base database. Four mutants survive without a test or a proof, and no case reaches SCHED_OVERFLOW (specification section 13.2). The design is not signed off, and no release has been made.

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

`make signoff` rebuilds everything from the checkout to GDS in build/signoff_flow, runs the whole sign-off, writes the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and runs the project's own checks: the clock tree report (insertion, split by part, and skew at every corner and mode, with the margin to the 2.85 ns design target), the leaf-slot count near the ECO sites, the local density at the ECO sites (`make eco-density`), the distances of the SRAM flops from their pins (`make sram-flops`), the floorplan check, the scan shift simulation (`make scan-shift`) and the four-state check (`make xcheck`). It first checks that the IR feed points in signoff/power_sources.toml (generated by scripts/power_sources.tcl) match the rebuilt grid. It runs at eight threads and took 124 minutes in run signoff-1825 and 129 minutes in run signoff-1951, most of it in detailed routing and the sign-off; the routing hook in rounds made the routing stage 73 minutes long instead of 53 (run route-2128). It runs outside CI. The kit's extra DRC rules are not part of it: `make signoff-drc-extra` runs the drc check with them on the same GDS, which takes hours. `make signoff SIGNOFF_RECORD=--record` also writes runs/signoff.csv, against which the record check compares later runs.

`make eco-tree` copies the frozen tree to build/eco/tree and applies the patches in eco/, and `signoff run signoff/nitratine_fcd_eco.toml` judges that copy as the ECO revision. `make eco` then synthesizes the patched tree with the base's settings and applies the changed registers' logic to a copy of the base's routed database (`ECO_BASE_FLOW`, by default build/signoff_flow), with incremental routing, fill and GDS. `make signoff` does not run it yet, and `make signoff` does not yet rebuild the ECO revision.

| formal/ | Selector comparison and mutant proofs (SBY) |
| eco/ | ECO revision: RTL and testbench patches, the patched tree and the ECO stage on the routed base database |
