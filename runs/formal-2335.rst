==============================================
Mutant proofs on the ECO revision's scheduler
==============================================

1 Cause
=======

The ECO draw of run signoff-1551 keeps two survivors of the base draw under
new numbers. ECO survivor 92 is the sweep flag with its peel-exhausted test
inverted (base 92), and ECO survivor 109 is the LDPC column register that
loads the identity column in the idle and setup states (base 108). The
project's proofs of the two base survivors (runs formal-0126 and formal-1800)
read the frozen RTL only, so the ECO revision's record could not cite them.
The patch changes the scheduler that both proofs read (the limit stop, the
selector's hold and the end of the peel held by the stop).

2 Change
========

The proofs now take the scheduler's folder from ``PROOF_RTL``, which is rtl/
by default. Each target gains an ``-eco`` variant that reads the scheduler of
the patched tree that ``make eco-tree`` writes, with its own work folder
(build/formal_eco). The variants are listed in the next table.

==============================  ==========================================================
Target                          Content
==============================  ==========================================================
``mutant-proofs-eco``           Sweep flag, k-induction, abc pdr and the cover of the sweep
``mutant-proofs-fault-eco``     Sweep flag never set, must fail
``ldpc-col-proofs-eco``         Facts of one scheduler on yices and z3, then the comparison
                                of the frozen scheduler with the mutated copy on both
``ldpc-col-fault-eco``          Column register kept stale, must fail at its check
``ripple-issue-proofs-eco``     ECO survivor 13 (run record "Ripple test of the LDPC issue
                                proved true")
``ripple-issue-fault-eco``      Selector back to DECIDE while the front is busy, must fail
==============================  ==========================================================

The wrappers read the ECO scheduler's limit and resume as free inputs, and
the comparison also checks ``sched_paused`` in every cycle. The comparison
wrapper declares them under ``ECO_REVISION``, which the ``-eco`` targets
define. The other wrappers connect by name, so the base scheduler leaves them
unconnected. The ECO miter pairs 639 registers, the base one 637; the two new
pairs are the stop and once-a-block flops (``limit_stop``, ``limit_taken``).
The comparison's modelling choices are those of run record "Column register
mutant proved equivalent", and the limit and resume may change in any cycle,
which only widens the states.

3 Results
=========

Run formal-2335 started ``make ldpc-col-proofs-eco`` at 23:35 and
``make ldpc-col-fault-eco`` at 23:37, and the sweep flag targets followed at
00:06 and 00:33. Every target ended as required. The lines are given below.

.. code-block:: text

   build/formal_eco/ldpc_col/run_reach      summary: successful proof by k-induction.  (19 s)
   build/formal_eco/ldpc_col/run_reach_z3   summary: successful proof by k-induction.  (24 s)
   build/formal_eco/ldpc_col/run_proof      summary: successful proof by k-induction.  (0:19:45)
   build/formal_eco/ldpc_col/run_proof_z3   summary: successful proof by k-induction.  (0:55:57)
   build/formal_eco/ldpc_col/run_fault      summary:   failed assertion fcd_ldpc_col_check.column_register  (0:12:07)
   build/formal_eco/sweep_flag_proof        summary: successful proof by k-induction.  (2 s)
   build/formal_eco/sweep_flag_proof_pdr    summary: engine_0 (abc pdr) returned PASS  (3 s)
   build/formal_eco/sweep_flag_reach        summary:   reached cover statement ... step 80  (1:55)
   build/formal_eco/sweep_flag_fault        summary:   failed assertion ... step 80  (30 s)

The figures before and after are given in the next table.

=====================================================  ==============================  ==============================
Figure                                                 Before                          After
=====================================================  ==============================  ==============================
ECO survivors proved equivalent on the patched tree    none                            92, 109 (and 13, formal-0014)
ECO survivors without a test or a proof                13, 14, 29, 92, 109             14, 29
Base proofs after the change                           as formal-0126, formal-1800     pass, 637 pairs (formal-0108)
=====================================================  ==============================  ==============================

The base proofs were run again on the changed files, so that the change is
seen not to alter them. Run formal-0108 (``make ldpc-col-proofs`` from 01:08
and ``make ldpc-col-fault`` from 01:35, with ``make mutant-proofs`` at 00:33)
gave the following lines. The comparison pairs the same 637 registers as in
run formal-1800.

.. code-block:: text

   build/formal/ldpc_col/run_reach      summary: successful proof by k-induction.  (24 s)
   build/formal/ldpc_col/run_reach_z3   summary: successful proof by k-induction.  (23 s)
   build/formal/ldpc_col/run_proof      summary: successful proof by k-induction.  (0:24:46)
   build/formal/ldpc_col/run_proof_z3   summary: successful proof by k-induction.  (0:56:54)
   build/formal/ldpc_col/run_fault      summary:   failed assertion fcd_ldpc_col_check.column_register  (0:11:57)
   build/formal/sweep_flag_proof        DONE (PASS, rc=0)
   build/formal/sweep_flag_proof_pdr    DONE (PASS, rc=0)
   build/formal/sweep_flag_reach        DONE (PASS, rc=0)

4 Not run
=========

The sign-off does not read the project's proofs, so its ECO draw still
counts survivors 92 and 109. The ``-eco`` targets read build/eco/tree and
stop when it is missing, so ``make eco-tree`` must run first.
