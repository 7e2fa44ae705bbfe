===================================================
Run bench-0238: CONTINUE after a fabric reset fixed
===================================================

1 Cause
=======

Run bench-0209 failed one of the twelve runs of the ECO bench
(``+test=fab_reset``). The interface's table of meeting requests drops a
CONTINUE while CORE_IN_RESET reads 1, including the writes on the first three
``clk_fab`` edges after a fabric reset. The patched RTL gated the continue
toggle with the crossing's own reset window, which is one edge shorter than
what STATUS shows, so a CONTINUE written on the third edge resumed the paused
block (STATUS read 0x00000001 where PAUSED was expected).

2 Fix
=====

``eco/rtl.patch`` now drops the CONTINUE strobe in the register block while
the STATUS copy of the core reset (``status_in_reset``) is high, so the write
is dropped in exactly the transfers in which a STATUS read returns
CORE_IN_RESET at 1. The bench and the interface are unchanged.

3 Results
=========

``signoff run signoff/nitratine_fcd_eco.toml --only bench,coverage,mutants -j 4``
on the patched tree gave the figures in the next table.

==========================  ================  ====================
Figure                      bench-0209        bench-0238
==========================  ================  ====================
Bench runs passing          11 of 12          12 of 12
decode_cycles               55,006            55,006
Simulation time             35.2 s            32.5 s
Lines, branches covered     not run           95.97%, 91.02%
Mutants caught              not run           26 of 30, 17 of 20
==========================  ================  ====================

The six survivors are the schedule writer's overflow flag (14), the tuple
generator's drain term (27), the missing reset of the column-list port enable
(29), the sweep flag (92, proved equivalent in the base revision by
``make mutant-proofs``), the pivot-flag collision guard (97) and an LDPC
column arm (109). They match the base revision's open survivors, and none of
them touches the ECO's logic.

4 Not run
=========

Gate-level simulation and every layout check of the ECO revision.
