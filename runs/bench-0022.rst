=================================
Mutant survivors after the proofs
=================================

1 Cause
=======

Run bench-1254 left six survivors of the mutant draw, three over all
modules and three in control logic. None of them was proved equivalent, and
SCHED_OVERFLOW had no test. The sign-off run of 00:22 (``--only
lock,design,bench,coverage,mutants -j 2``) on commit 47addf2, whose RTL is
that of commit 3a37ee7, gave the same draw and the same six survivors:

.. code-block:: text

   survivor 14 (all): rtl/fcd_peel_writer.sv:83: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_peel_sched.u_writer.overflow
   survivor 26 (all): rtl/fcd_peel_sched.sv:2151: 'tg_outstanding != 5'd0' stuck at 1 in '(tg_outstanding != 5'd0) & tg_drain', in the logic of u_peel_sched.tg_draining
   survivor 28 (all): rtl/fcd_peel_sched.sv:322: u_peel_sched.cols_en is never reset
   survivor 92 (control): rtl/fcd_peel_sched.sv:1628: u_peel_sched.peel_exhausted inverted in 'if (peel_exhausted) begin', in the logic of u_peel_sched.sweep_running
   survivor 97 (control): rtl/fcd_peel_sched.sv:2380: '~(flag_b_write & (flag_b_addr == flag_queue[flag_head + 2'(flag_pop_b)]))' stuck at 1, in the logic of u_peel_sched.flag_pop_a
   survivor 108 (control): rtl/fcd_peel_ldpc.sv:163: the arm 'if (advance) begin' is never taken, in the logic of u_peel_sched.u_front.u_ldpc.col (Yosys's $pmux, pin S, bit 0 of 2)

The draw is read from ``mutants/mutants.csv`` in the run's output folder,
which gives each mutant's place, change and verdict. Its numbers depend on
the RTL text, so they hold for the RTL of commit 3a37ee7 only.

2 Work
======

Each survivor was traced in its own RTL and in the sign-off's mutated model
(``mutated.v`` with ``+signoff_mutant=N``), with probes in a copy of the
testbench that was not kept. No RTL and no testbench line was changed.

=======  =====================================================================  ==============================
Mutant   What was run and found                                                 Verdict
=======  =====================================================================  ==============================
14       The flag differs only when an operation meets a full store in the      survivor, no stimulus
         cycle of the writer's clear, which needs a schedule at the store's
         6,144 operations (specification, Verification, Open items)
26       The extra drain cycle follows every clear. In the errors run one of    survivor, no port effect
         the 32 STARTs after a late FRAMING error met a drain that ended 21
         cycles after the clear with an ID waiting. With the follow-up block
         replaced by a one-beat block of K = 320 (``decode_inact46``) in four
         of the trials, BLOCK_CYCLES read 23,770 with and without the mutant.
         In the errors and decode runs the generator held at most five
         requests (one in the dense phase), so a drain lasts at most about
         35 cycles. The build cannot append before the 64-cycle list
         initialization ends, so the later request is absorbed
28       No new run. The port repeats its pending access at the first edge of   survivor, no port effect
         a reset, and run bench-1254 saw 36 such resets without a difference
92       Proved equivalent (section 3). The flag is read only through the       proved equivalent by the
         sweep-over test in the sweep phase, and it is equal there              project, survivor in sign-off
97       A probe of the guard's collision (a port B write to the row whose      survivor, no stimulus
         flag port A would pop) over the decode and errors runs and 891
         further decodes with IDs sent up to four times and extra low-degree
         IDs found 12 coincidences. Each was a ripple-queue write of the row
         while the walk still ran, which another term of the pop
         (``~walk_walking``) blocks already. None came with the walk idle. A
         formal check that the guard never meets the other terms of the pop
         held for 20 clock cycles from reset, which ends before any peel.
         Induction failed without helper invariants, and pdr did not run on
         the multiclock model. Its files were not kept
108      Identified in the mutated netlist as the hold arm of the column        survivor, not proved
         register: in the idle and setup states the register loads the
         identity column ``k + row`` whenever ``advance`` is high. Three other
         readings of the line (the emit arm, its identity branch and the
         identity state) each fail the decode run. While ``col_valid`` is high
         both versions hold the same value. The front routes the register to
         its column pipeline and address outputs without the valid. A bounded
         comparison of two scheduler copies with the stores cut and shared
         found no difference through 21 steps of the multiclock model (about
         10 clock cycles) and was stopped at 30 minutes; its files were not
         kept
=======  =====================================================================  ==============================

3 Proof of survivor 92
======================

``formal/fcd_sweep_flag_check.sv`` wraps the scheduler, rebuilds the flag
as the mutant does (set in every peel cycle without ``peel_exhausted``,
held in the one with it) and asserts four properties: the phase register is
one-hot, the selector is enabled only in the peel phase, no peel phase sees
``peel_exhausted`` in its first cycle, and in the sweep phase the rebuilt
flag equals ``sweep_running``. The stores, walk, front, ripple queue,
writer, dense solver and address service are cut to free outputs, so the
proof covers more states than the scheduler can reach. ``make mutant-proofs``
(run formal-0126, 2 s and 3 s for the proofs and 132 s for the cover) gave the
following lines:

.. code-block:: text

   sweep_flag_proof     summary: successful proof by k-induction.
   sweep_flag_proof     DONE (PASS, rc=0)
   sweep_flag_proof_pdr summary: engine_0 (abc pdr) returned PASS
   sweep_flag_reach     summary:   reached cover statement fcd_sweep_flag_check._witness_.check_2387 at fcd_sweep_flag_check.sv:116.13-116.66 step 80
   sweep_flag_reach     DONE (PASS, rc=0)

The k-induction runs on yices and the pdr run on the bit-level model, so
the verdict does not rest on one solver. ``make mutant-proofs-fault`` runs
the same check with a flag that is never set in the peel phase, which must
fail at the assertion of the sweep phase:

.. code-block:: text

   sweep_flag_fault     summary:   failed assertion fcd_sweep_flag_check._witness_.check_2380 at fcd_sweep_flag_check.sv:115.13-115.88 step 80
   sweep_flag_fault     DONE (FAIL, rc=2)

4 Results
=========

The sign-off lines of the run of 00:22 were as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 153 s
   note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 158 s
   97.757 % (at least 90), 4358 of 4458 covered
   95.39 % (at least 90), 1759 of 1844 covered
   PASS  mutants      2 of 2 items passed, 1017 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The bench alone (``--only bench -j 2``, run bench-0051) took 37.1 s for its
twelve runs, of which 22.6 s in the two encode sweeps. Beside the coverage
check in the run of 00:22 it took 41.3 s. The figures before and after are
given in the next table. Before is run bench-1254 and after is the run of
00:22 with the proof of section 3.

===========================================  ===============  ====================================
Figure                                       Before           After
===========================================  ===============  ====================================
Mutants caught, all modules                  27 of 30         27 of 30
Mutants caught, control logic                17 of 20         17 of 20
Survivors proved equivalent by the project   0 of 6           1 of 6
Lines covered                                97.757%          97.757%
Branches covered                             95.390%          95.390%
Bench simulation, all runs                   40.7 s           37.1 s alone, 41.3 s beside coverage
FIGURE decode_cycles                         55,006           55,006
===========================================  ===============  ====================================

The sign-off still counts survivor 92. Its own proof of the mutant reached
its limit of 8 time frames without a verdict, and it does not read the
project's proof.

5 SCHED_OVERFLOW
================

No case reaches SCHED_OVERFLOW. The specification (Verification, Open
items) now gives the bound of 8,318 operations part by part and shows why
counting cannot close the gap to 6,144: a remaining-row mask that
alternates below its pivot's bit makes the dense solve reduce it by every
earlier pivot and leaves each pivot with every higher bit, so the two
elimination parts reach 4,159 operations between them. Whether legal IDs
give such masks is not decided. The model's blocks at 60 to 64 inactivated
columns show half-density masks, about 1,000 reductions and 1,000 back
elimination operations each and 4,709 to 4,957 operations in all (heavy
repair IDs, 12 blocks from the first 49 seeds). No new search was run.

The same checks ran again on commit e0f6d76, which adds the proof and this
record (run bench-0141). They gave the same draw, the same six survivors,
27 of 30 and 17 of 20 mutants and 97.757% and 95.39% coverage. The bench's
runs took 45.7 s beside the coverage check, at a machine load of about 11:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 181 s
   note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 961 s

6 Not run
=========

Gate-level simulation, the selector comparison (``make formal``), ``make
test`` as a whole and the flow were not run. The bench was not changed, so
no case was added and the bench time did not grow. Survivors 14, 26, 28, 97
and 108 have neither a test that kills them nor a proof.
