======================================
Mutant survivors and branch coverage
======================================

1 Cause
=======

The mutant check passed 25 of 30 mutants over all modules, one short of its
bar, and branch coverage stood at 83.5% against 90%. Of the 298 branches
that no run reached, 273 were the items of the systematic index table in
``fcd_tuple_gen``, because the bench encoded at K = 1, 210 and 320 only.
Three survivors changed the block's output but had no stimulus in the bench:

* a dense pivot whose back elimination run holds one higher pivot, at more
  than 44 inactivated columns (``fcd_dense_solver``, single-op test of the
  loaded mask),
* a START that follows a failed block while the scheduler still walks the
  column lists of that block (``fcd_peel_walk``, list read tags kept across
  the clear),
* an active-column lane count that reads zero early, which shows only at K
  from 231 upward (``fcd_peel_front``, lane counts).

2 Fix
=====

The testbench and the vector generator were extended. No RTL was changed.

=======================================  ==========================================================
Test                                     Check
=======================================  ==========================================================
``encode_sweep`` (encode runs,           Encode at every K from 1 to 256, odd K in one run and even
``+sweep=1``, ``+sweep=2``)              K in the other, 1 beat, IDs K-1 and K, egress, INACT_COUNT,
                                         SCHED_WORDS and OP_TRACE against the model
``decode_inact46`` (decode runs)         46 inactivated columns with a back elimination run of the
                                         column-44 pivot alone
``error_adj_overflow`` (errors run)      N = 469 repair IDs of degree 7, ADJ_OVERFLOW, then a good
                                         block after FLUSH_DONE
``error_framing_late`` and               FRAMING at the end of pass 0, then FLUSH_DONE and START
``decode_wide`` (errors run)             after 0 to 800 cycles, 32 times, while the scheduler still
                                         peels the failed block, then a block whose columns span
                                         three list words
=======================================  ==========================================================

Each new check was seen to fail on a bad input. ``decode_inact46`` fails
with the dense-solver mutant (``loaded[45]`` inverted), the sweep with the
lane-count mutant at K = 231 and with an OP_TRACE word changed by one bit at
K = 5, the late START with the mutant that keeps the walk's read tags over the
clear (every seed from 5 to 14 of the errors run), and ``error_adj_overflow`` when its expected
code is set to the model's own INACT_LIMIT.

3 Results
=========

The sign-off lines of the final runs were as follows.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 48 s
   97.757 % (at least 90), 4358 of 4458 covered
   95.282 % (at least 90), 1757 of 1844 covered
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 719 s
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The figures before and after are given in the next table.

====================================  ===============  ===============
Figure                                Before           After
====================================  ===============  ===============
Mutants, all modules                  25 of 30         26 of 30
Mutants, control logic                15 of 20         16 of 20
Lines covered                         92.7%            97.8%
Branches covered                      83.5%            95.3%
Bench simulation, all runs            12.3 s           32.6 s
FIGURE decode_cycles                  55,011           55,006
====================================  ===============  ===============

4 Open
======

Eight mutants survive. By reasoning, not by proof, four change no output
under any legal input: the lost
resets of ``cols_en`` and ``entry_room`` (both are loaded from reset-state
flops at the first clock edge of a reset), ``sweep_running`` (read only in
the sweep phase, on whose entry it is 1 either way) and the LDPC column arm
(it reloads the value that the register already holds). Three change only
cycle counts: the drain flag of the tuple generator, the room flag of the
front FIFO and the state-queue write guard. The SCHED_OVERFLOW report needs
a schedule of more than 6,144 operations within 64 inactivated columns, and
no such block was found. The pivot-flag collision guard needs a pivot flag
write and a port B write of the same row in one cycle, which no run gave.

The sweep stops at K = 256, so the 58 table items of K = 257 to 320 stay
uncovered. Encoding them takes about 8.6 s more. The other uncovered branches
are the saturation of BLOCK_CYCLES, SCHED_OVERFLOW, the scan bypass of the
reset synchronizer, the tuple generator's LDPC-row and column requests (the
scheduler asks for kinds 0 and 2 only), stalls of the dense solver's op
stream, and the engine's forward of a START that reopens the run it closes,
which none of about 4,800 searched schedules and none of the 320 encodes
produced. Whether the code can produce it at all is not decided. Gate-level simulation was not run.
