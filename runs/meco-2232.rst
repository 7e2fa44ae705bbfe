===================================================================
Run meco-2232: metal-only stage on the flow's spare islands
===================================================================

1 Database
==========

The metal-only stage ran on a routed ECO database whose base was built by
the flow with its own spare islands: 54 islands, 1,080 gate and flop spares
and 378 tie cells. Four of the islands (i00 to i03) lie in the register
block's box at the north edge, (852, 1826) to (1405, 1973) um, at x of about
970, 1,090, 1,210 and 1,330 um. The ECO flow folder (``6_final.odb``,
``6_1_fill.sdc``, ``spares.txt`` and ``scan_chains.txt``) was copied into
``build/eco_flow`` of this build and ``make meco`` ran with its defaults and
``MECO_THREADS=4``. The ECO folder held no ``6_final.sdc``, since only the
ECO views step writes it.

The address-phase decode of the AHB inputs sits at the east end of the box
(x of 1,360 to 1,392 um), beside the endpoint registers ``ahb_hresp``,
``ahb_hreadyout``, ``irq`` and ``response_state``. The island at x = 970 um
lies more than 400 um from those nets.

2 Cause
=======

In the first run on this database the stage stopped in ``meco-apply``::

    [ERROR FLW-0968] No net within 400 um for meco_0/A: {equal} {55}

The mapping had budgeted each kind against all 1,080 spares, so 17
inverters and 10 OAI21 were mapped where the register block's islands hold
8 of each. The binding took the 8 inverters of the box and then the nearest
ones outside it (islands i27, i33, i34, i39 and i40, 150 to 500 um south),
and ``meco_0`` (the inverter of ``_063659_`` at 1,388, 1,960 um) landed
at 1,144, 1,657 um. The stage also read ``6_final.sdc``, which the ECO stage
does not write, and renamed the two used spare flops to the RTL's register
names, which the cell goals count as two cells removed and two added.

3 Fix
=====

The stage was changed as follows.

- ``meco-search`` copies the ECO stage's own ``6_1_fill.sdc``.
- ``spare_map.py`` budgets each kind by the free spares of the register
  region. A kind that runs short there is built from a substitute with a
  doubled or tied input (an inverter from a NAND2, NOR2, AOI21, OAI21 or
  XOR2, a NAND2 or NOR2 from an AOI21 or OAI21). Each substitute is proved
  from the Liberty functions at the start of the mapping. A kind that has
  no substitute left is made dearer and the cone mapped again. Islands
  outside the region are used only for what still does not fit.
- ``meco_apply.tcl`` binds a gate only to a spare from which every signal
  that the gate reads has a net within the 400 um reach, and only where the
  other gates of that kind can still all be bound within reach (a matching
  by kind). The reach check at connection (FLW-0968) stays as a hard stop.
  The binding is then improved by swapping like gates and moving gates to
  free spares on an estimate of path delay (0.25 ns a stage and 2.8 ps/um,
  since every spare is a size-1 gate), with the wire that new loads add to
  a net with a size-1 driver held to 250 um.
- The used spare flops keep their instance names. The register that each
  one holds is written to ``results/.../meco/register_map.txt`` and to the
  stage report, and its Q net takes the register's name. The frozen except
  list names the two flops only, because they join ``clk_fab`` leaves as new
  sinks.
- A net that only ran over a used spare's pin keeps the rest of its wire and
  gets branches, instead of being routed whole.
- The routing runs in up to four passes. A marker between a changed net and
  a held net on Metal1 to Metal3, or a branch net's held wire there, releases
  that net for a whole route in the next pass (``meco_released.rpt``).
- The ends of a branch net's anchor segment stay held in the routing session,
  and a trimmed wire loses a via that is left with nothing on one of its
  metals.

4 Runs
======

The runs of this work are listed in the next table.

============  ========  ==============================================================
Run           Commit    Result
============  ========  ==============================================================
meco-2014     519150b   search and mapping with 6_1_fill.sdc: 49 gates, 17 inverters
meco-2020     b4497e8   region budget: 54 gates fit the four islands
meco-2021     e8fcb3e   binding with reach and matching: 56 cells bound in the box
meco-2041     39be0d8   whole stage: 7 markers after pass 1, 1 after pass 2
                        (``reg_k[4]`` at ``u_cdc.cmd_k[4]/D``, rerouted whole)
meco-2114     c039cd9   blockers keep their wires: 2 markers after pass 1 (stopped)
meco-2136     c039cd9   whole stage with path-delay swaps: 0 markers after pass 2
msign-2207    fdb3a86   FAIL on meco-2136, 24 passed (section 5)
meco-2232     58403f4-  whole stage with the weak-net bound and the trim fixes:
                        1 marker after pass 2, against a branch net's held wire
route-2301    58403f4   routing, splice and finish continued on meco-2232:
                        ``read_index[1]`` released, 0 markers
msign-2325    58403f4   FAIL on meco-2232, 26 passed (section 6)
route-2353    20968f9   own-wire markers released on a copy of meco-2232: 0 markers
msign-0021    20968f9   routing, drc, lvs and frozen only (section 7)
============  ========  ==============================================================

The mapping of runs meco-2136 and meco-2232 gave::

    spare_map: mapping 1: aoi21 7, inv 17, nand2 5, nor2 9, oai21 10, xor2 1; over the registers region with substitutes: oai21 2
    spare_map: mapping 2: aoi21 10, inv 18, nand2 4, nor2 13, oai21 5, xor2 1; over the registers region with substitutes: aoi21 2
    spare_map: mapping 3: aoi21 4, inv 17, mux2 1, nand2 14, nor2 12, oai21 5, xor2 1
    spare_map: registers region: aoi21 7 of 8, inv 8 of 8, mux2 1 of 8, nand2 16 of 16, nor2 16 of 16, oai21 5 of 8, xor2 1 of 8

Nine inverters were built from spare NAND2, NOR2 and AOI21 gates. With the
reset's nets at the fanout limit, one MUX2 of i03 took two loads of
``net17806`` and the reset of a new flop. The spares used by island are given
in the next table (run meco-2136).

======  ===  =====  ====  =====  =====  ====  ====  ===  ===
Island  dff  nand2  nor2  aoi21  oai21  mux2  xor2  inv  all
======  ===  =====  ====  =====  =====  ====  ====  ===  ===
i00     0    4      4     1      0      0     0     2    11
i01     0    4      4     2      1      0     0     2    13
i02     0    4      4     2      2      0     0     2    14
i03     2    4      4     2      2      2     1     2    19
======  ===  =====  ====  =====  =====  ====  ====  ===  ===

Both flops (``spare_i03_dff_0`` and ``spare_i03_dff_1``) joined ``clk_fab``
leaves 65 and 31 um away and chain 8 ahead of ``u_reg_ahb.read_index[0]``
and ``u_reg_ahb.ahb_hreadyout``. The touched-net list before the change
(``meco_nets.rpt``) has 2,145 nets, 834 of them on Via3 or above. Of the 178
nets that run meco-2136 touched, 57 are new, 102 were routed whole and 76
got branches; 8 of them run on Via3 or above, where their wires stayed. The
new wires use Metal1 to Metal3 with Via1 and Via2 only, so Via3 and Metal4
were not opened.

5 Sign-off
==========

Run msign-2207 judged the database of run meco-2136 with ``-D
flow=build/meco_flow -D base=build/eco_flow -j 4`` and ended with SIGNOFF
FAIL: 24 checks passed, and gatesim, routing, lvs, slack, electrical and
record failed. The gatesim item stopped with a missing file after its out
folder was renamed during the run, so it was not judged. The main figures
are given in the next table.

========================  ======================================================
Figure                    msign-2207 (meco-2136)
========================  ======================================================
cells added, removed      0, 0 (goals pass)
cells moved, resized      0, 0
nets_rerouted             179
frozen                    15 of 15 (Via3 to TopMetal2 and the base layers held)
equiv                     pass, with the used flops under their spare names
setup, fabric paths       +0.684 ns (``ahb_hwdata[1]`` to ``ahb_hreadyout`` D)
setup, all                -0.413 ns, 5 scheduler endpoints of the ECO database
hold                      +0.050 ns (fast), core paths of the ECO database
slew                      5 pins at 2.763 ns against 2.507 (``_185761_``, a
                          nor3_1 driving 520 um of new wire to i00 and i01)
routing                   11 Metal3 and 2 Metal2 minimum-area markers, 1 short
lvs                       1 short, ``_063600_`` with ``meco_47_net``
drc                       0
power, IR drop            99.87 mW, 0.12%
bench, coverage, mutants  16 of 16, 96.2% lines, 90% mutants
========================  ======================================================

The setup figures of the fabric and register block are the stage's. The
five failing endpoints (``u_peel_sched.u_select.state[2]`` to
``u_peel_sched.list_addr``, worst -0.413 ns) fail in the ECO database
itself and are not on any path that the change touches.

The short came from the anchors of branch nets: only the middle of an
anchor segment was offered to the router as a pin, so its ends were free
space in the routing session, and ``meco_47_net`` ended on the same Metal3
track 0.2 um into the end of ``_063600_``'s anchor. The minimum-area markers
sat on Via2 and Via1 pads of trimmed wires whose upper or lower segment had
been taken away. Both were mended in the stage (section 3) and run again in
meco-2232.

Before the binding was improved for path delay, the same stage on the
database of run meco-2041 gave -0.488 ns at ``response_state[1]``, on a path
that crossed the box four times (i03, i00, i02, i00, 1.0 to 1.2 ns a stage).
The estimate of the worst path fell from 6.97 to 4.87 ns with the swaps,
and the fabric paths then passed with +0.684 ns.

6 Final run
===========

Run meco-2232 repeated the stage on the commit with the bound on weak nets,
the held anchor ends and the via trim, but without the release of a branch
net's held wire, which was added while it ran. Its routing left one marker
after two passes, a Metal3 short between ``u_reg_ahb.read_index[4]`` and the
held wire of the branch net ``u_reg_ahb.read_index[1]``. Run route-2301 ran
``meco-route``, ``meco-splice``, ``meco-finish`` and ``meco-frozen`` again on
the same apply, with the new release: ``read_index[1]`` was released and the
second pass left no marker (and four between branch nets and their own held
wires). A whole ``make meco`` on commit 58403f4 would take three passes for
the same result. The stage gave::

    Binding: estimated worst path 6.97 ns after the nearest-spare pass, 4.24 ns after 108 swaps and 6 moves
    Binding: wire added to nets with size-1 drivers beyond 250 um each: 2346 um, then 3 um
    Nets touched: 187; 104 routed whole, 83 with branches, 0 trimmed only; 11 of them on Via3 or above, where their wires stay
    meco_splice: 177 wires spliced, 190 nets routed, 190 touched; new wires on Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX

The same 54 gates, one MUX2 as a reset splitter and two flops were used: 11
spares in i00, 13 in i01, 16 in i02 and 17 in i03. The flops are now
``spare_i02_dff_0`` (``irq_bus_error``) and ``spare_i03_dff_0``
(``ctrl_bus_error_ie``), on ``clk_fab`` leaves 40 and 27 um away. The
released nets were ``reg_k[6]``, ``reg_k[7]`` and ``_010330_`` in pass 1 of
meco-2232 and ``read_index[1]`` in route-2301.

Run msign-2325 judged it as before and ended with SIGNOFF FAIL: 26 checks
passed, and routing, drc, slack and record failed. The two sign-off runs are
compared in the next table.

======================  ==============================  ==============================
Check or figure         msign-2207 (meco-2136)          msign-2325 (meco-2232)
======================  ==============================  ==============================
Verdict                 FAIL, 24 passed                 FAIL, 26 passed
cells added, removed    0, 0                            0, 0
cells moved, resized    0, 0                            0, 0
nets_rerouted           179                             190
frozen, goals           15 of 15, 5 of 5                15 of 15, 5 of 5
equiv, rtl              pass                            pass
setup, fabric paths     +0.684 ns                       +0.945 ns (``read_index[2]`` to
                                                        ``ahb_hrdata[2]``)
setup, all              -0.413 ns (scheduler, 5)        -0.413 ns (scheduler, 5)
hold                    +0.050 ns                       +0.050 ns
electrical              5 pins over slew (2.763 ns)     pass
routing                 13 minimum area, 1 short        1 Via1 cut short, 2 Metal2
                                                        spacing, 2 Metal3 minimum area
lvs                     1 short                         pass
drc                     pass                            M2.b 2, V1.a 1
gatesim                 not judged (folder renamed)     24 of 24
bench, coverage         16 of 16, 96.2% lines           16 of 16, 96.2% lines
mutants                 90%                             90%
power, IR drop          99.87 mW, 0.12%                 99.87 mW, 0.12%
record                  no row                          no row
======================  ==============================  ==============================

The three Metal2 and Via1 markers sit where a branch net
(``eco_input_ahb_hwdata_16__net`` and ``u_cdc.u_error_sync.stage1``) met its
own held wire in the routing session. The stage took such markers as no
fault, but the splice left two overlapping Via1 cuts and a Metal2 notch in
one net. The two Metal3 minimum-area markers (``_086717_`` and
``reg_repair_count[7]``) are the Metal3 pads of frozen Via3 cuts whose
Metal3 segment the trim took away as dangling, so the pad stays alone under
a Metal4 wire that may not change.

7 Own-wire markers
==================

The stage was then changed to release a branch net on Metal1 to Metal3 for
a whole route when the router leaves a marker against its own held wire.
Run route-2353 ran ``meco-route``, ``meco-splice`` and ``meco-finish`` on a
copy of the meco-2232 folder (``build/meco_flow_c``, three threads). The
first pass released ``eco_input_ahb_hwdata_16__net`` and
``u_cdc.u_error_sync.stage1``, and the second pass left no marker of either
kind. Run msign-0021 judged only routing, drc, lvs and frozen on it. The
DRC markers M2.b and V1.a are gone, LVS passes 13 of 13 and frozen passes
15 of 15. Routing still fails on the two Metal3 minimum-area pads of
section 6.

8 Open items
============

The following items are open after these runs.

- The trim must keep a Metal3 segment that a frozen Via3 stands on
  (``_086717_``, ``reg_repair_count[7]``). Not yet changed.
- No whole sign-off has been run on the database of route-2353, and
  ``make meco`` was not run in one piece on the final commit. In one piece,
  the route takes the releases of meco-2232, route-2301 and route-2353 in
  turn, in up to four passes (``MECO_ROUTE_PASSES``), which has not been
  tried.
- ``runs/signoff.csv`` has no row for ``nitratine_fcd_meco``, since no
  database has passed.
- The five scheduler endpoints (-0.413 ns) fail in the ECO database itself
  and are left to the base flow.
- The binding's delay model (0.25 ns a stage and 2.8 ps/um) was taken from
  the paths of the database of run meco-2041 and was not fitted further.
- The register block's four islands hold 72 gates, and the change uses 54 of
  them with every NAND2, NOR2 and inverter taken, so a larger change would
  spill to islands 150 um or more to the south.
