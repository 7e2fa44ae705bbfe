=================================================
Selector against its frozen reference, completed
=================================================

1 Cause
=======

The bounded comparison of the restructured selector (SymbiYosys
configuration ``select_equiv``, smtbmc with yices, depth 24) found no
counterexample through step 19 but did not reach step 24 in 60 minutes. From
step 12 on, when a pick can first be decided, every step took two to two and
a half times as long as the one before. An earlier run of abc bmc3 on the
same model grew alike (step 18 after 5,237 s). The wrapper compared outputs
only, so the solver had no fact stating that the two copies hold the same
counters, sequencer and scan registers, and it had to derive that again in
every step through both copies' next-state logic.

2 Fix
=====

The wrapper now also asserts the register correspondence of the two copies.
Most registers are equal in every cycle. The restructured LDPC scan is one
stage deeper, so its group and running-minimum registers equal the
reference's one cycle earlier, and its registered bucket summary leaves out
the received-row issue of the cycle before. These are assertions, checked in
every step like the outputs, so they add no assumption. The solver takes each
one that holds as a fact for the later steps, and with the full
correspondence the comparison is also inductive. The hierarchical names are
resolved by read_slang, and the deliberate fault shows them failing, so they
are read and not dropped as a ``bind`` would be.

The deliberate test bug (the LDPC tie handed to the received-row bucket) is
now applied to a copy of the selector under work, because the correspondence
assertions name that copy's registers.

3 Setup
=======

The comparison rests on one assumption and on the modelling choices listed
in the next table. No input sequence of the scheduler is restricted, so the
comparison covers more inputs than the scheduler can give.

==================================  ==============================================================
Item                                Reason
==================================  ==============================================================
Reset asserted in the first cycle   Both copies start from reset, as the comparison requires.
                                    Reset is free after that, so a core reset in mid-run is covered
Every selector input free           Includes ``hold``, which the scheduler ties to 0, and step and
in every cycle                      init events for rows that were never initialized
One row-degree store model          Shared by both copies, 512 entries of 4 bits, every entry
                                    arbitrary until written, free write port, free reads by other
                                    units, arbitrary data when a read meets a write to its row
No memory abstraction               The full 512-entry model is kept, because the run time does not
                                    call for a smaller one
==================================  ==============================================================

Neither copy assigns an unknown value, which ``make formal`` checks before
the run. The model holds no sum wider than 9 bits, so the limit on the
installed Yices for 64-bit sums does not apply. The bounded run is repeated
on z3.

4 Results
=========

The following table gives the verdicts on the selector under work
(sha256 27450f85..., unchanged since 04:42) and on the copy with the
deliberate test bug, from ``make formal`` and ``make formal-fault`` with two
threads (run formal-1120). Times are wall-clock on a shared machine; the
same tasks took about half as long at 07:55.

=================================  ==========================  =====================================  ========
Task                               Engine                      Verdict                                Time
=================================  ==========================  =====================================  ========
``equiv``                          smtbmc yices, bmc 24        PASS, bounded at 24 cycles             34 s
``equiv_z3``                       smtbmc z3, bmc 24           PASS, bounded at 24 cycles             282 s
``proof``                          smtbmc yices, k-induction   PASS, every depth (k = 24)             66 s
``proof_pdr``                      abc pdr                     PASS, every depth, 25 of 25 proved     303 s
``reach``                          smtbmc yices, cover 24      every kind of pick reached             1 s alone
``fault``                          smtbmc yices, bmc 24        FAIL, outputs at step 12               47 s
``fault_proof``                    smtbmc yices, k-induction   FAIL, outputs at step 12 (base case)   52 s
``fault_pdr``                      abc pdr                     FAIL, outputs from step 18             751 s
=================================  ==========================  =====================================  ========

The whole of ``make formal`` took 304 s (228 s at 07:55), and
``make formal-fault`` 752 s (572 s at 07:55), most of it in ``fault_pdr``,
which lists every failing assertion after its first counterexample.
The covers are reached at step 1 (ripple pick), 12 (LDPC pick and
exhausted) and 17 (received row after a scan), so the bound of 24 holds a
complete pick through the row-degree store. The fault fails first on a
register assertion and then on the outputs::

    failed assertion fcd_peel_select_equiv.ldpc_first_match ... step 5
    failed assertion fcd_peel_select_equiv.issue_bucket_equal ... step 12
    failed assertion fcd_peel_select_equiv.issue_valid_equal ... step 12

The next table compares the bounded comparison before and after the fix.

=============================  =======================  ====================
Figure                         Outputs only             With correspondence
=============================  =======================  ====================
Depth reached, smtbmc yices    19 in 60 min             24 in 18 to 34 s
Unbounded proof                none                     k-induction in 35 to 66 s
=============================  =======================  ====================

A one-off abc pdr run on the outputs-only wrapper, without the
correspondence, also proved all eight outputs, in 957 s.

5 Bench traces
==============

``make select-trace`` builds the bench twice with Verilator as the sign-off
bench is built, once with the frozen selector substituted and once with the
selector under work, from one snapshot of the sources and vectors. Every
run of design.json prints each active selector cycle (issue, ripple pop,
scan read, exhausted, with row, bucket, degree and scan address) and every
element of the engine's operation trace, and the two outputs are compared
line by line. In the run at 11:20 all 12 runs gave identical output and
BENCH PASS on both builds, for example 26,216 trace elements and 416
selector lines in the workload run, in 126 s. ``make select-trace-fault`` compares the copy with the test bug
against the frozen selector and must differ. At 11:39 all 12 runs differed,
and the bench itself failed every run on that copy::

    test=workload,seed=1   BENCH PASS BENCH FAIL workload DIFFER at line 393
        A: SELECT 47097.000 ns 1000 row 0 bucket 1 degree 2 scan 68
        B: SELECT 47106.000 ns 0010 row 65 bucket 0 degree 2 scan 43

A first trace comparison that read the work tree directly differed in one
run, because the testbench was edited between the two builds. The
comparison has read a snapshot since.

6 Not run or not checked
========================

Boolector and Bitwuzla are not installed and were not tried. The memory
model was not reduced. The comparison is two-state, so unknown values at
reset are not covered by it; the bench runs with random initial values
cover that part. The clock-gate cell of the trace builds is modelled by its
Liberty function as in the sign-off bench, because the kit's UDP model
changes the workload's cycle count (55,006 against 55,011).
