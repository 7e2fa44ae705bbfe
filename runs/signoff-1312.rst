==============================================================
Run signoff-1312: sign-off of a routed base with spare cells
==============================================================

1 Database
==========

Run islands-1237 added three spare islands to a copy of the final base
database of run signoff-2325 (commit 1592cf0), so that the sign-off, the scan
checks and the ECO stage could be tried on spare cells before the flow places
its own. The script that made the copy is kept outside the repository,
because the flow's island step replaces it. Each island holds the 27 cells of
the flow's islands: two ``sg13g2_sdfrbpq_1`` flops, four NAND2, four NOR2, two
AOI21, two OAI21, two MUX2, two XOR2, two inverters, six ``sg13g2_tielo`` and
one ``sg13g2_tiehi``. Names, tie nets and the spare list follow the flow's
format. The islands are given in the next table.

======  ==============  ===========  =================
Island  Region          Centre (um)  Fillers removed
======  ==============  ===========  =================
i00     registers       1650, 650    945
i01     scheduler       600, 1050    1,916
i02     other           2550, 450    3,320
======  ==============  ===========  =================

The fillers inside 160 by 80 um around each centre were removed, the spares
were legalized with every other cell locked (largest displacement 38.0 um),
the gaps were filled again (5,902 fillers), and the tie nets were routed by
incremental global route and detailed route (132 violations in the first
iteration, 0 in the fourth, 0 antenna nets). The flow's own finish
(``do-6_report`` and ``do-gds``) then wrote the GDS from that database,
which it left unchanged.

Note that ``global_connect`` skips dont_touch cells (ODB-0383). The
supplies of the spares must be connected before dont_touch is set, or the
gates and tie cells keep floating supply pins.

2 Sign-off
==========

The sign-off ran from the checkout with ``-D flow`` on the copy, in two
parts at one job each: signoff-1312 (structure, equivalence, RTL comparison,
gate simulation and crossings, 35 minutes) and signoff-1401 (placement, grid,
routing, antennas, corners, parasitics, slack, clocks, electrical and
constrained, 33 minutes), and signoff-1524 ran DRC and LVS on the GDS at two
jobs (30 minutes). Run signoff-1555 added macros, power, IR drop, SDC and
exceptions at two jobs (20 minutes). The configuration has no entry for the
spares. Every check passed, as given in the next table.

===========  ========  ==================================================
Check        Items     Figures
===========  ========  ==================================================
structure    7 of 7    8 listed constant outputs, 19 listed unread inputs
equiv        6 of 6
rtl          7 of 7    1 of 34,169 points on random cycles, as before
gatesim      24 of 24
crossings    11 of 11
placement    3 of 3    76,803 placed cells (76,722 + 81), 57.27%
grid         7 of 7
routing      6 of 6    0 router violations, 6,890,848 um of wire
antenna      1 of 1
corners      12 of 12
parasitics   3 of 3
slack        42 of 42  setup +0.302 ns, hold +0.050 ns
clocks       16 of 16  latency 2.245 ns, skew 0.643 ns
electrical   19 of 19
constrained  19 of 19  58,005 timed endpoints, as in signoff-2325
drc          3 of 3    main deck, no marker (extra rules not run)
lvs          13 of 13
macros       19 of 19
power        4 of 4    99.39 mW at typical, as in signoff-2325
ir           2 of 2    0.153% drop
sdc          21 of 21
exceptions   3 of 3    13 exceptions, 20,638 excepted endpoints
===========  ========  ==================================================

The four verdicts read ``SIGNOFF PARTIAL``, since ``--only`` left the other
checks out. The checks not run (lock, design, bench, coverage, mutants and
size) read the RTL, the bench or the synthesized netlist, which the spares
do not change. The spare gates with open outputs, the tie nets and the flops
with tied clocks raised no item and no note. The spare flops are not timed
endpoints, so the endpoint count is unchanged. The kit's extra DRC rules
were not run.

3 Project checks
================

The floorplan check and the scan shift simulation were run on the copy and
on bad copies made by ``tests/spare_fault.py``, with the results in the next
table.

=======================================  ===========================  ==========================================
Input                                    Floorplan check              Scan shift
=======================================  ===========================  ==========================================
Routed copy with its list                22 passed                    PASS, 6 spare flops left out (shift-1314)
signoff-2325 final, no list              21 passed                    PASS (shift-1320)
spare_i00_dff_0/SCE on ``scan_en``       FAIL, spare flops            FAIL, SCE not on a tie-low net
spare_i02_dff_1/RESET_B on rst_core_n    not run                      FAIL, RESET_B not on a tie-high net
A listed spare removed                   FAIL, 1 missing              FAIL, not in the netlist
spare_i00_dff_0 left off the list        FAIL, off every chain        FAIL, on no chain
Spares without a list                    FAIL, no spare list          FAIL, no spare list
List without spares                      FAIL, 81 missing             not run
=======================================  ===========================  ==========================================

The floorplan check was run on the placed copy (the placed database of
signoff-2325 with the same islands, not legalized) with the same results.
On the flow's first placed database with islands (53 islands, 1,431 spares,
106 flops) the floorplan check passed 22 items, the scan shift passed
(shift-1436) and ``signoff run --early`` passed (early-1506).

4 ECO stage
===========

Run eco-1326 applied ``make eco-patch`` at one thread to the copy. The
change was the same as on signoff-2325's base: 14 new flops, 232 cone
cells, 148 cells swept. It added 338 cells (336 in signoff-2325, two more
antenna diodes) and moved none. The spare check passed::

    Spares listed     81 in 3 islands
    Spares base       81
    Spares ECO        81
    Spare nets        21
    Differences        0
    ECO SPARES PASS

The ECO's spare list equals the base's, and the scan shift passed on the ECO
database with 10,002 scan flops and the 6 spare flops left out (shift-1514).
The same check fails on copies of the ECO database with ``spare_i00_dff_1``
moved one site (``moved``) and with ``spare_i01_tiehi_0`` removed
(``removed``, and its tie net lost its driver). The ECO sign-off, views and
GDS were not run on it.
