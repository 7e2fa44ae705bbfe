===================================================================
Run meco-1501: metal-only stage on a development ECO database
===================================================================

1 Database
==========

The metal-only revision is made on the routed ECO database of the same
build, whose base carries spare islands. No base with islands had been
built when this stage was written, so the ECO database of run signoff-2325
(``build/eco_flow/results/ihp-sg13g2/nitratine_fcd/eco/6_final.odb`` of that
build, with its SDC and chain list) was copied and given four islands of the
planned kinds (two scan flops, four NAND2, four NOR2, two AOI21, two OAI21,
two MUX2, two XOR2, two inverters, six tie-low and one tie-high cell each)
in its filler space around the register block, at (1,545, 668), (1,650,
660), (1,745, 650) and (1,840, 672) um. The islands were placed on free
sites, so no cell moved, the fillers under them were removed, their tie
nets were routed by an incremental global and detailed route (0 router
violations) and the fill was placed again. The script that did this is a
stand-in for the base flow's island script and is not part of the project.
Its spare list follows the project's spare list format.

In this database the register block's flops lie in the engine band, at
(1,492, 624) to (1,822, 699) um, while the address-phase decode of the AHB
inputs sits beside the pins on the north edge, 1.3 mm away. That is the
placement that the design review's finding on the register block describes
and that the base's placement region removes. It decides most of what
failed below.

2 Stage
=======

``make meco`` was run step by step on commit 5d8743b, with
``MECO_THREADS=3`` and, because of the distance above,
``MECO_REACH_UM=2500``. The steps and their results are given in the next
table.

=====================  =====  ===========================================================
Step                   Start  Result
=====================  =====  ===========================================================
meco-synth             12:55  patched tree synthesized with the base's settings
meco-search            13:06  34,310 endpoints compared, 8 changed, 2 new flops, 59 cone cells
meco-nets              14:05  887 nets listed, 432 of them on Via3 or above
meco-map               14:07  55 gates on spare kinds, proved equal to the plan
meco-apply             15:01  58 spares used, 187 nets touched
meco-route             15:40  181 nets routed on Metal1 to Metal3, 42 router markers left
meco-splice            16:10  170 wires spliced
meco-finish            16:11  report and GDS written
=====================  =====  ===========================================================

The change search is the ECO stage's own (``eco/eco_cones.py``) on the
netlist of the ECO database. It found the changed endpoints ``ahb_hrdata[0]``,
``ahb_hrdata[2]``, ``ahb_hrdata[3]`` and the D pins of ``ahb_hreadyout``,
``ahb_hresp``, ``irq`` and ``response_state[1:0]``, and the new registers
``irq_bus_error`` and ``ctrl_bus_error_ie`` on ``clk_fab``.

The touched-net list (``meco_nets.rpt``) was written from the plan before
the mapping. It lists every net that the new logic may read, with each net
of a signal that runs on several nets when one of them lies within 400 um of
a spare, the nets that the endpoints leave, the two replaced nets, the
``clk_fab`` leaves with a free slot, the fabric chain's scan nets and the
spare tie nets. Its rows by role are given in the next table.

==============  ==========================  ==================
Role            Nets on Metal1 to Metal3    Nets on Via3 or up
==============  ==========================  ==================
read            247                         330
endpoint        6                           0
replaced        0                           2
clock leaf      10                          1
scan in         174                         89
spare tie       18                          10
==============  ==========================  ==================

Three signals of the plan have no net within 400 um of a spare (the
address-phase decode at the north edge), so the mapping made them again
from the nets that feed them.

The mapping joins a changed output with the net that still carries its old
function wherever that saves gates: the output becomes the old net ORed
with a term that only the new condition sets. With whole cones the change
took 93 gates; with three joins (``ahb_hrdata[0]``, ``ahb_hrdata[2]``,
``ahb_hrdata[3]``) it took 51, and 55 after the kinds were balanced. Seven
inverters were made from spare NAND2 gates with both inputs joined. The
proof that the mapped cone equals the plan was seen to fail on a copy in
which one NAND2 was made a NOR2.

The spares used are given in the next table. One MUX2 serves as a buffer:
every net of the fabric reset was at the fanout limit of 8, so it took two
loads of ``net17802`` and the new flop's reset.

=====  =====  =====  =====  =====  =====  =====  =====  =====
dff    nand2  nor2   aoi21  oai21  mux2   xor2   inv    all
=====  =====  =====  =====  =====  =====  =====  =====  =====
2      16     16     5      7      1      3      8      58
=====  =====  =====  =====  =====  =====  =====  =====  =====

Both flops joined ``clk_fab`` leaves that had a free slot (6.7 um and
16.8 um away, 8 loads each afterwards), the fabric reset, and chain 8 ahead
of ``u_reg_ahb.write_pending`` and ``u_reg_ahb.reg_mode``, and took the
register names of the synthesized netlist. ``scan_chains.txt`` and
``spares.txt`` (22 spares left) were written.

3 Routing
=========

Of the 187 touched nets, 116 were routed as a whole (58 new nets and 58
existing nets on Metal1 to Metal3 that lost a pin), 65 kept their wires
and got branches, and 6 were only trimmed. The trimmed and branched nets
include every touched net on Via3 or above (37 nets): their pieces on Via3
and above were kept, and the branches use Metal1 to Metal3 only. Fifty-six
nets whose low wires ran over a used spare's pin were trimmed there and
repaired. The scratch session held 72,833 nets as special wires (1,279,980
boxes). The new wires use Metal1 to Metal3 and Via1 and Via2 only
(``meco_routed_layers.rpt``), so Via3 and Metal4 were not opened.

The router did not converge. After 40 iterations it left 42 markers (and 12
between branch nets and their own held wires, which are one net once
spliced), mostly shorts and spacing on Metal2 near the island at (1,745,
650), the densest spot of the block (local density 0.893 in run
signoff-2325). An earlier run without spreading left 84 markers after 24
iterations. The stage stops on such markers; the splice and the finish were
run by hand to reach the sign-off.

4 Sign-off
==========

Run signoff-1615 judged the result with ``-D flow=build/meco_flow -D
base=build/eco_flow -j 3`` (three jobs, the thread limit of the session)
and ended with SIGNOFF FAIL: 15 checks passed, 15 failed, 4 were not
applicable. The checks are grouped by cause in the next table.

==========================================  ============================================================
Checks                                      Result
==========================================  ============================================================
equiv, rtl, structure, size, design         pass: the metal-only netlist equals the resynthesized patched RTL
placement, grid, macros, antenna            pass
frozen                                      14 of 15: ports, pins, pin order, outline, base layers and
                                            Via3 to TopMetal2 unchanged; clock_tree fails on the spare
                                            names ``spare_i00_dff_0`` and ``spare_i01_dff_0`` (removed)
goals                                       cells_added 2, cells_removed 2, cells_moved 0: the renamed
                                            flops; bench_decode_cycles not measured
crossings, clocks, corners, sdc,            pass
constrained, exceptions
slack                                       setup -2.221 ns at slow in ``func`` (``ahb_haddr[3]`` to
                                            ``ahb_hresp`` D, 5 endpoints); hold +0.050 ns
electrical                                  7 input buffers of the AHB ports over 300 fF (worst 398.7 fF),
                                            4 spare inputs over the slew limit (worst 2.726 ns)
routing, lvs, drc, parasitics               1 open (``spare_i02_lo_5``), 11 shorts, 3 Via1 cut shorts,
                                            M1.b 1, M2.b 5, V1.a 2: the router's markers of section 3
bench, coverage, mutants, gatesim,          the tree had no metal-only bench yet, so the ECO bench read
power, ir                                   ID 0x4E460101 against 0x4E460100 in every run
record                                      no row for ``nitratine_fcd_meco`` in runs/signoff.csv
==========================================  ============================================================

The frozen and equivalence results are the ones that this stage was built
for: no layer from Via3 up changed, the base layers held, and the function
is the patched RTL's. The clock tree failure was mended in the stage by
writing the spare names into the except list as well (``make meco-frozen``,
commit 0c6a08a). The cell goals count a renamed instance as one cell removed
and one added, so renaming the used flops to the RTL's register names, as
planned, cannot meet goals of at most 0. That conflict is left open.

The setup miss and the electrical misses come from the distance between the
AHB pins and the register block in this database. The new logic reads the
address-phase inputs from their input buffers at the north edge, each of
which then drives 1.3 mm of new Metal2 and Metal3 (0.87 ns on
``input17823``), and the spare gates of one path were spread over all four
islands by the binding's island load, with up to 1.49 ns a stage. With the
register block beside the pins, as the base's placement region puts it,
these wires are local.

5 Second run
============

Run meco-1652 repeated ``make meco-tree``, ``meco-apply``, ``meco-route``,
``meco-splice``, ``meco-finish`` and ``meco-frozen`` on the same synthesis,
search and mapping, after two changes: the tree now carries the metal-only
bench (``meco/tb.patch``), and an island costs 20 um for each used spare only
past ten, so that a chain of gates stays in one island (commit f93e60c). The
same 58 spares were used (the same two flops, so the except list did not
change), 187 nets were touched and 181 routed; the router left 37 markers
(and 16 against own held wires), and the finish report gave -0.29 ns.

Run signoff-1727 judged it as before and ended with SIGNOFF FAIL: 22 checks
passed and 8 failed. The two sign-off runs are compared in the next table.

==================  ==============================  ==============================
Check or figure     signoff-1615 (meco-1501)        signoff-1727 (meco-1652)
==================  ==============================  ==============================
Verdict             FAIL, 15 passed, 15 failed      FAIL, 22 passed, 8 failed
frozen              14 of 15 (clock_tree)           15 of 15
equiv, rtl          pass                            pass
bench, gatesim      no metal-only bench             16 of 16, 24 of 24
coverage, mutants   no metal-only bench             pass
power, ir           no metal-only bench             pass (99.50 mW)
setup, slow         -2.221 ns, 5 endpoints          -0.944 ns, 3 endpoints
hold                +0.050 ns                       +0.050 ns
electrical          7 pins over capacitance,        7 pins over capacitance,
                    4 over slew                     4 over slew
routing             1 open, 3 cut shorts,           1 open, 3 cut shorts,
                    1 spacing                       9 spacing, 9 minimum area
lvs                 1 open, 11 shorts               1 open, 8 shorts
drc                 M1.b 1, M2.b 5, V1.a 2          M2.a 2, M2.b 7, V1.a 3
goals               cells added 2, removed 2        cells added 2, removed 2,
                                                    decode cycles 55,006
cells moved         0                               0
nets_rerouted       187                             186
record              no row                          no row
==================  ==============================  ==============================

The worst setup path of signoff-1727 runs from ``ahb_hsel`` to the D pin of
``ahb_hreadyout``. The open net is the tie net ``spare_i02_lo_5``, whose
repair branch the router did not finish among the island's markers. The
minimum-area markers are on nets that the stage trimmed (``_086429_``, a
``clk_fab`` leaf): the trim takes a patch away as a dangling piece once the
piece that it sits on has no other neighbour, which leaves the remaining
Metal2 end too small. The patches must stay wherever the piece they belong
to stays.

6 Open items
============

The following items are open after these runs.

- The router leaves 37 to 42 markers around the islands at (1,745, 650) and
  (1,535, 697) um, where the held nets leave it too little room. They fail
  routing, LVS and DRC, and the open tie net fails parasitics.
- Patches of trimmed nets are taken away with dangling pieces (minimum-area
  markers of signoff-1727).
- Setup (-0.944 ns) and the port buffers' capacitance fail because of the
  1.3 mm between the AHB pins and the register block in this database. On a
  base whose register block lies beside its pins, as planned, they must be
  judged again.
- The cell goals count the two renamed flops as added and removed cells.
  Renaming the used flops and goals of at most 0 cannot both hold.
- runs/signoff.csv has no row for ``nitratine_fcd_meco``, so the record
  check fails; no row was written from a database that fails.
- The stage ran on a stand-in database with four islands, not on a base
  built with islands by the flow; ``make meco`` was not run in one piece from
  a clean tree, and no run of ``make signoff`` includes it.
- ``MECO_REACH_UM`` was raised to 2500 for this database; the default of 400
  um was not exercised on a database that it suits.
