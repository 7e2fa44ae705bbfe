===========================================
Mutant survivors and coverage at RTL freeze
===========================================

1 Cause
=======

The mutant check of run bench-0927 caught 26 of 30 mutants over all modules
and 16 of 20 in control logic. The whole sign-off run of 10:53 on the same RTL
and testbench gave the same draw and the same eight survivors:

.. code-block:: text

   survivor 14 (all): rtl/fcd_peel_writer.sv:83: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_peel_sched.u_writer.overflow
   survivor 26 (all): rtl/fcd_peel_sched.sv:2151: 'tg_outstanding != 5'd0' stuck at 1 in '(tg_outstanding != 5'd0) & tg_drain', in the logic of u_peel_sched.tg_draining
   survivor 28 (all): rtl/fcd_peel_sched.sv:322: u_peel_sched.cols_en is never reset
   survivor 30 (all): rtl/fcd_peel_front.sv:641: bit 4 of '7'(fifo_count) + 7'(fifo_pending)' inverted in '7'(fifo_count) + 7'(fifo_pending) <= 7'(DEPTH - 4)', in the logic of u_peel_sched.u_front.room_two
   survivor 92 (control): rtl/fcd_peel_sched.sv:1628: u_peel_sched.peel_exhausted inverted in 'if (peel_exhausted) begin', in the logic of u_peel_sched.sweep_running
   survivor 96 (control): rtl/fcd_peel_sched.sv:2434: 'b_addr_next == state_queue_row[...]' stuck at 1, in the logic of u_peel_sched.a_en_next
   survivor 97 (control): rtl/fcd_peel_sched.sv:2380: '~(flag_b_write & (flag_b_addr == flag_queue[...]))' stuck at 1, in the logic of u_peel_sched.flag_pop_a
   survivor 108 (control): rtl/fcd_peel_ldpc.sv:163: the arm 'if (advance) begin' is never taken, in the logic of u_peel_sched.u_front.u_ldpc.col

Each survivor was run again through the twelve bench runs on the sign-off's
own mutated model, with a port signature added to a copy of the testbench.
The signature folds every output port in every cycle of both clocks, so it
shows any change of timing as well as of data. Two survivors change timing
only, and the workload run shows it (``FIGURE decode_cycles`` 55,011 with
mutant 30 and 55,050 with mutant 96, against 55,006). The bench had no check
on exact timing, so both passed. The other six leave the signature of every
run unchanged. The lost reset of ``entry_room``, which the record of run
bench-0927 names with the survivors, is set aside in this draw by the
sign-off's rule for RAM pins while idle.

2 Fix
=====

The testbench was extended as the next table gives. No RTL was changed.

=======================================  ==========================================================
Test                                     Check
=======================================  ==========================================================
Frozen timing (workload run)             The workload's span (55,006 cycles) and every pass's
                                         ingress, solve and egress lines equal the frozen RTL's
``decode_repeated`` (decode runs)        Decode with IDs sent twice, nine directly after themselves
                                         and six again at the end, beat by beat against the model
Scan reset bypass (core_reset run)       With ``scan_mode`` at 1 the flushing core takes a beat in
                                         the two edges after the core reset ends, and BLOCK_CYCLES
                                         holds 0 while the idle core's result clock runs
=======================================  ==========================================================

The frozen timing check fails with mutants 30 and 96. The scan checks fail
with the bypass removed from ``fcd_reset_sync`` (no beat in the two edges) and
with the cycle count enabled while idle (BLOCK_CYCLES read 0x2a). The repeated
IDs pass on the RTL and add an interface case that no vector held. The three
additions cost about 0.1 s of the bench's simulation, taken from the share of
simulated time they add.

The six other survivors were traced with probes in a copy of the testbench,
again over all twelve runs. None of them is proved equivalent, and none is
counted as caught.

=========  ==================================================================  ===============================
Mutant     What the probes and the mutated runs show                           Verdict
=========  ==================================================================  ===============================
14         SCHED_OVERFLOW is never raised (section 4)                          survivor, no stimulus
26         The extra drain cycle occurred 813 times, twice with an ID          no port effect in any run
           waiting, and every output stayed the same in every cycle
28         A core reset met an enabled column-list port 36 times (35           no port effect in any run
           writes), and every output stayed the same in every cycle
92         Of 715 entries into the peel phase none had ``peel_exhausted``      equivalent by reasoning and
           in its first cycle. The selector is held in WAIT while it is        probe, not proved
           disabled and needs eleven cycles to reach DECIDE, so
           ``sweep_running`` is 1 at every entry into the sweep either way
97         No cycle of any run, nor of 100 further decodes (K up to 320,       survivor, no stimulus
           repeated, heavy and low-degree IDs), had a port B write to the
           row whose pivot flag port A would write
108        The LDPC column register loads its identity value while             no port effect in any run
           ``col_valid`` is low, and every output stayed the same
=========  ==================================================================  ===============================

3 Results
=========

Coverage ran as ``signoff run signoff/nitratine_fcd.toml --only coverage
-j 3`` and the bench and mutants as ``--only bench,mutants -j 3``, each into
its own folder. Their sign-off lines were as follows.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 59 s
   97.757 % (at least 90), 4358 of 4458 covered
   95.39 % (at least 90), 1759 of 1844 covered
   PASS  bench        16 of 16 items passed, 71 s
   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 630 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The figures before and after are given in the next table. Before is run
bench-0927, with the bench time of the run of 10:53, and after is runs
cov-1253 (coverage) and bench-1254 (bench and mutants).

====================================  ===============  ===============
Figure                                Before           After
====================================  ===============  ===============
Mutants, all modules                  26 of 30         27 of 30
Mutants, control logic                16 of 20         17 of 20
Lines covered                         97.757%          97.757%
Branches covered                      95.282%          95.390%
Bench simulation, all runs            37.5 s           33.3 to 40.7 s
FIGURE decode_cycles                  55,006           55,006
====================================  ===============  ===============

The bench figures are wall times on a machine shared with placement jobs.
After the change the twelve runs took 40.7 s in run bench-1254, 36.6 s in
run fn-1321 and 33.3 s in run fn-1334. Between runs 10:53 and bench-1254 the
nine runs that did not change took 2.5 s longer and the three changed runs
0.7 s, so most of the spread is load. The bench is close to its 40 s budget
whenever the machine is busy.

4 SCHED_OVERFLOW
================

SCHED_OVERFLOW needs a schedule of more than 6,144 operations from a block
that stays within 64 inactivated columns, passes the rank test and fits the
column lists. The model's survey found at most 5,087. Two searches over the
reference model started from blocks at the limit and exchanged, added and
removed IDs (K = 320, N up to 469): simulated annealing over more than 33,000
ID sets reached 5,138, and a hill climb with 18 restarts over 28,500 sets
reached 5,182. A third search built the received rows as a staircase, so that
most received pivots peel with six pivot neighbours. Its peel runs reached
2,416 operations, against about 1,230 in the other searches, in a block with
5 inactivated columns. With more columns left for inactivation, its 19 other
decodable blocks stayed at 55 inactivated columns or fewer and at 4,713
operations in all. The schedule rules bound a block at 64 columns by 8,318
operations (peel runs 2,854, dense solve 2,788, back elimination 2,079, back
substitution 596, END 1), so reachability is neither shown nor excluded. The
bulk of that bound is the elimination work, about I(I-1)/2 operations each for
the dense solve and the back elimination, and random masks give about half of
it. Mutant 14 and the error's report path stay without a test.

5 Time in CI
============

``make function`` was run as its recipe, from the checkout's root, with
``SIGNOFF_JOBS`` at 3 (the thread budget of this work, where CI uses 8) and
its output folder moved into this work's build folder. The runs are given in
the next table.

=============  ======================================  ==========  =========  ==========  =========
Run            ``--only``                              Total       Bench      Coverage    Mutants
=============  ======================================  ==========  =========  ==========  =========
fn-1334        lock,design,bench,mutants               616.0 s     46.8 s     not run     615.3 s
fn-1321        lock,design,bench,coverage,mutants      720.4 s     100.6 s    110.1 s     719.7 s
cov-1253       coverage                                59.5 s      not run    58.6 s      not run
=============  ======================================  ==========  =========  ==========  =========

Coverage adds 104.4 s to ``make function``. Sign-off runs the checks side by
side, so the coverage check's own 110.1 s is not the added time. It slows the
bench and the mutant runs that share the three threads, and the mutants set
the total. The bench's simulation took 33.3 s in run fn-1334 and 36.6 s in
run fn-1321. The last CI run took 933 s at ``-j 8`` against 1,200 s. With
104.4 s added it would take about 1,037 s, but ``make test`` with coverage
was not run, and the machine was shared with placement jobs throughout.

6 Open
======

Three survivors remain (14, 26, 28 over all modules) and three in control
logic (92, 97, 108), as section 2 gives. Coverage holes that remain are
listed in the next table.

==========================================  ===================================================================
Hole                                        Reason
==========================================  ===================================================================
Systematic index items of K = 257 to 320    Encoding these K takes about 8.6 s more, which the 40 s budget
(58 lines of ``fcd_tuple_gen``)             does not leave. K = 320 is encoded, and the model's table search
                                            checks every K
SCHED_OVERFLOW (``fcd_peel_writer``,        No block found (section 4)
``fcd_peel_sched``)
Tuple generator LDPC-row and column         The scheduler asks for kinds 0 and 2 only, so no input reaches
requests (11 points)                        them
Sequencer state default (``fcd_ctrl``)      No input leads to an unused state code
Dense solver op stream stalls (4 points)    No vector backs up the op path during the dense solve
Front queue full, prefetch case 3,          Pipeline stalls that no vector reaches; not shown unreachable
selector issue not taken (3), walk
stalls (4)
Engine forward of a START that reopens      No schedule of 83,898 random model blocks (K = 1 to 320) has two
its own run                                 runs in a row with one target; not decided
==========================================  ===================================================================

Gate-level simulation ran on the synthesized netlist of the whole sign-off
run of 10:53 (``--only gatesim``, run gate-1314), where all twelve runs pass
from three random starts and from all ones. It did not run on a final
netlist, since there is no routed database. The formal selector comparison,
``make select-trace``, ``make test`` as a whole and the flow were not run.
