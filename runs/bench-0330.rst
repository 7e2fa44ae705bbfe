=========================================
Pivot-flag collision and the open mutants
=========================================

1 Cause
=======

Runs bench-0022 and bench-0141 left five survivors of the mutant draw with
neither a test nor a proof: 14, 26 and 28 over all modules, 97 and 108 in
control logic. Survivor 92 is proved equivalent by ``make mutant-proofs``.
The draw depends on the RTL text only, so the numbers below are those of the
earlier runs.

.. code-block:: text

   survivor 14 (all): rtl/fcd_peel_writer.sv:83: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_peel_sched.u_writer.overflow
   survivor 26 (all): rtl/fcd_peel_sched.sv:2151: 'tg_outstanding != 5'd0' stuck at 1 in '(tg_outstanding != 5'd0) & tg_drain', in the logic of u_peel_sched.tg_draining
   survivor 28 (all): rtl/fcd_peel_sched.sv:322: u_peel_sched.cols_en is never reset
   survivor 97 (control): rtl/fcd_peel_sched.sv:2380: '~(flag_b_write & (flag_b_addr == flag_queue[...]))' stuck at 1, in the logic of u_peel_sched.flag_pop_a
   survivor 108 (control): rtl/fcd_peel_ldpc.sv:163: the arm 'if (advance) begin' is never taken, in the logic of u_peel_sched.u_front.u_ldpc.col

2 Work
======

Each survivor was run in a copy of the testbench with probes on the
scheduler, which was not kept, on the RTL of commit 3a37ee7 and on a copy
with the mutation written by hand, both built with Verilator as the sign-off
builds the bench. Random decode blocks for the searches came from the
model's own case writer with the generator's recipes, outside the
repository. The table gives what was run and found.

=======  =====================================================================  ==========================
Mutant   What was run and found                                                 Verdict
=======  =====================================================================  ==========================
97       The collision (a port B write to the row whose pivot flag port A       killed by the new case
         would pop) did not occur in the decode and errors runs, in 599         decode_flag_link
         random decodes at K = 4 to 100 or in 300 at K = 1 to 8 with long
         columns. Blocks of degree-biased repair IDs, each sent up to four
         times, gave 489 collisions in 29,972 blocks at K = 12 to 32. All
         were a ripple link write to a row whose pivot flag waited, and 13
         came in the first cycle after a walk, with every other term of the
         pop true. With the guard stuck the two ports then write the same
         word in one cycle, and the store model keeps the link write, so the
         row loses its pivot flag. The mutant still passed those blocks,
         because only the dense phase's scan of the received rows reads the
         flag, and it stops once it has its pivots. Blocks of at least 12
         inactivated columns whose dense phase takes received rows gave, in
         two batches of up to 1,000, a collision after a walk on row 39 of a
         K = 80 block (seed 3010619). The scan takes that row as a remaining
         row, and the first egress beat is wrong
14       Not run again. The flag differs only when an operation meets a full    survivor, no stimulus
         store in the cycle of the writer's clear. A failed block's scheduler
         runs on, so a START can meet it there, but only after a schedule of
         more than 6,144 operations (specification, Verification, Open items)
26       In the workload run the generator held at most 4 requests, and 1 in    survivor, no port effect
         the dense phase. 20 random decodes reached 5 in the address service
         for 11 cycles. STARTs after error_rank, error_inact_limit,
         error_adj_overflow and error_id_mismatch, at 60 delays of 0 to
         2,950 cycles after error_framing_late, at 75 delays of 0 to 7,400
         cycles after a FRAMING error at the end of decode_inact46's pass 0,
         and after the injected errors of later passes found requests only
         after error_adj_overflow: 3, drained 21 cycles after the clear.
         In the following decode_wide block the first column arrives 9
         cycles after its request and the build begins 66 cycles after the
         clear, so the late request reaches the build only after a drain of
         about 53 cycles. BLOCK_CYCLES read 1,975 with and without the
         mutant in each of the 68 trials run on both
28       100 minimum-length core resets at 7-cycle steps from 0 to 693          survivor, no port effect
         cycles after the START of decode_wide, each followed by FLUSH_DONE
         and another decode_wide. 77 met a pending column-list write in the
         build, which the mutant completes at the first edge of the reset.
         Every block passed. In the RTL a block writes every column-list word
         whose data it uses before it reads it: a column's head word and each
         link word whole at their first append, the pivot order words and
         the copied dense words whole. The lookahead also reads the head word
         of a column without rows, but the walk ends such a column at once
108      The sign-off's mutated netlist gives the reading of run bench-0022:    survivor, not proved
         in the idle and setup states the register loads ``k + row`` while
         ``advance`` is high, and ``col_valid`` is low in those cycles. No
         test and no proof were run this time. A proof needs two copies of
         the front and the walk with the front's clock gate modelled
=======  =====================================================================  ==========================

3 Fix
=====

The case decode_flag_link (K = 80, N = 301, 1 beat, 26 inactivated columns)
is written by model/gen_cases.py from the recipe ``repeated_heavy_ids`` with
seed 3010619: a share of repair IDs of degree 5 or more, each sent up to
four times. Both decode runs take it after all their earlier blocks. In
development runs on the mutated copy both failed at the first egress beat:

.. code-block:: text

   BENCH FAIL decode: case decode_flag_link egress beat 0 (pass 0, id 0): tdata expected 8470df1f83bbcad9 got eae6875b8158f583

The first placement, after decode_repeated (commit c435aab, run bench-0313),
caught survivor 97 but lost mutant 9 (``zero_seen`` of the controller kept at
a pass change), which decode seed 2 had caught through the traffic draws of
its later blocks. From commit d200228 the case runs after them, so they
keep their draws, and mutant 9 is caught again in decode seed 2.

Mutant 9 lets the replay of a pass start before the zeroing of the
constraint rows has finished, which shows only when the pass's ingress ends
first. The decode runs now end with decode_inact in passes of 4 and 1 beats
at the full ingress rate and no egress backpressure (commit d436501). On a
mutated copy both decode runs fail on a decode_inact x5 block, decode seed 3
at the new one:

.. code-block:: text

   BENCH FAIL decode: case decode_inact x5 egress beat 184 (pass 1, id 24): tdata expected be384d658bad2d2d got 767348379f3b14d6

4 Results
=========

Run bench-0330 (``signoff run signoff/nitratine_fcd.toml --only
bench,mutants -j 2``) on commit d200228 gave the following lines.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 102 s
   note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 862 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Run bench-0353, the same check on commit d436501, gave the same figures with
the bench's runs at 37.3 s in all. Mutant 17 (a clock pin of the row list
stuck at 0) hung the commands run there instead of failing it, which counts
as caught as before.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 883 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The figures before and after are given in the next table. Before is run
bench-0022, after is run bench-0353.

===========================================  ===============  ===============  =================================  ===============
Figure                                       bench-0022       bench-0313       bench-0330                         bench-0353
===========================================  ===============  ===============  =================================  ===============
Commit                                       47addf2          c435aab          d200228                            d436501
Mutants caught, all modules                  27 of 30         26 of 30         27 of 30                           27 of 30
Mutants caught, control logic                17 of 20         18 of 20         18 of 20                           18 of 20
Survivors                                    14, 26, 28,      9, 14, 26, 28,   14, 26, 28,                        14, 26, 28,
                                             92, 97, 108      92, 108          92, 108                            92, 108
Survivors proved by the project              92               92               92                                 92
Bench runs, sum of run times (2 at a time)   41 s             39.3 s           40.1 s; alone 36.3 s (bench-0349)  37.3 s
FIGURE decode_cycles                         55,006           55,006           55,006                             55,006
===========================================  ===============  ===============  =================================  ===============

The run times move by several seconds with the machine's load. Run
bench-0349 (``--only bench -j 2``) on commit 5bb627a, whose bench is that of
d200228, took 36.3 s in all. The bench of commit 42ff99e (before) and of
commit d200228 (after), each run one run at a time beside the other, took
37.3 s and 34.5 s in all. In three paired
repetitions the new case added 0.03 to 0.17 s to decode seed 3 and 0.2 to
0.9 s to decode seed 2, whose random start makes it the noisier of the two.
The bench is therefore at its 40 s budget on a loaded machine.

5 Not run
=========

Coverage, gate-level simulation, the formal targets, ``make test`` and the
flow were not run. Survivors 14, 26, 28 and 108 have neither a test that
kills them nor a proof, and none of them was proved equivalent. Mutant 9 is
still caught first by a block whose traffic is drawn at random in decode
seed 2; the fixed-traffic block at the end of both decode runs catches it in
development runs, and in the sign-off only the first failure is recorded.
