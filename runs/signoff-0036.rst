=====================================================================
Run signoff-0036: the three revisions on the mended RTL
=====================================================================

1 Runs
======

Commit af0454d changes the RTL so that the core's result registers hold
through a core reset (runs/fault-2134.rst), so every revision was laid out
again. Run layout-2118 was a ``make signoff`` of a clean clone of af0454d
with an empty HOME in an empty build folder, started at 21:08 UTC. It was
stopped once the base flow had written its digest at 23:23 (2 hours 14
minutes of flow), because the bench and documents were still being changed.
Run signoff-2324, a whole ``make signoff SIGNOFF_RECORD=--record`` of commit
8dccd2a in the same build folder, kept that base by its digest. Its base
sign-off gave SIGNOFF OPEN with 28 checks passed and only the throughput goal
open, but its ECO sign-off failed parasitics (``net22370``: 1 of 72,722
loaded nets without parasitics) and LVS, and it was stopped during the
metal-only stage.

``net22370`` runs from the repair buffer ``rebuffer22371`` to two new gates.
It reached the ECO stage's incremental global route without guides, and the
router left it without wire and without a marker. Commits 6ca167c and
7c2c97c make the stage list every signal net of two or more pins without
wire after routing, make each such net anew under its name with the same
pins inside an incremental round, route again, and stop with FLW 954 if a net
is still without wire. On a copy of the ECO database of signoff-2324,
connecting one pin again did not route the net (eco-0025, FLW 954 raised),
while the net made anew was routed with no router violation (eco-0039).

Run signoff-0036 is a whole ``make signoff SIGNOFF_RECORD=--record`` of a
clean clone of commit 7c2c97c with an empty HOME, started at 00:36 UTC in the
same build folder. The base layout of layout-2118 was kept by its digest, and
the ECO and metal-only stages ran anew. The clone lay beside the project's
lock folder, so the lock check compared the limits in every revision.
The run ended at 02:43 UTC with ``make signoff: FAIL``. Near the top of
build/signoff_base.log a line ``signoff-run Error 143`` comes from the
stopped run before it, which wrote to the same file; the base sign-off of
signoff-0036 itself ran to its verdict.

2 Sign-off
==========

The sign-off figures of the three revisions are compared in the next table.

==================================  ==============  ==============  ==============
Item                                nitratine_fcd   ECO             metal-only
==================================  ==============  ==============  ==============
Verdict                             OPEN, 28        OPEN, 29        FAIL, 28
Setup, slow (ns)                    +0.355          +0.252          +0.252
Hold, fast (ns)                     +0.050          +0.050          +0.050
Port skew (ns)                      0.380           0.380           0.380
IR drop, VDD (%)                    0.157           0.157           0.157
Power (mW)                          98.78           98.87           98.89
Placed cells                        77,915          78,132          78,132
Cells added / moved / removed       n/a             375 / 0 / 165   0 / 0 / 0
Nets rerouted                       n/a             1,266           197
Frozen check                        n/a             7 of 7          15 of 15
DRC, LVS, routing                   pass            pass            pass
Antenna                             pass            pass            fail, 1 net
Lines / branches covered (%)        97.98 / 95.50   96.22 / 91.18   96.22 / 91.19
Mutants, all / control (%)          93.3 / 90.0     90.0 / 90.0     90.0 / 90.0
bench_decode_cycles                 61,875 (open)   61,875 (open)   61,875 (open)
==================================  ==============  ==============  ==============

The metal-only antenna failure is ``net12224`` on Metal2 at the RESET_B pin
of ``u_cdc.request_delay``, ratio 227.37 against 200. The open goal is the
throughput of the survey's slowest block (runs/survey-2123.rst).

The project's checks are listed in the next table.

===================================  ==================  ==================  ==================
Check                                nitratine_fcd       ECO                 metal-only
===================================  ==================  ==================  ==================
clk_core insertion / skew, slow      2.692 / 0.732       2.693 / 0.734       0.734 skew
clk_fab insertion / skew, slow       1.301 / 0.043       1.306 / 0.043       not read
Clock tree report                    fail (skew)         fail (skew)         fail (skew)
Leaf slots                           pass                not judged          n/a
Spares                               pass, 0 used        pass, 0 used        59 used (meco.rpt)
Scan shift                           pass, 9 chains      pass, 9 chains      not read
Four-state check                     pass                pass                not read
Local density at the ECO sites       fail (0.743)        n/a                 n/a
SRAM flops                           fail                fail                n/a
===================================  ==================  ==================  ==================

The clock skew is analysed in runs/skew-0012.rst. The local density and the
SRAM flops stay in signoff/pending as before. The metal-only revision's
scan shift, four-state check and spare map ran in the run, but their output
was not read before this record was written.

3 Not checked
=============

The kit's extra DRC rules were started on the base GDS (drc-2356) and had
not ended when this record was written; they were not run on the ECO and
metal-only GDS. The release bars were not run, because every verdict is open
or failed. No layout picture of the metal-only register block was made.
