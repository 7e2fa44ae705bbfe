==========================================
Ripple test of the LDPC issue proved true
==========================================

1 Cause
=======

The mutant draw of the ECO revision in run signoff-1551 has one survivor that
the base draw lacks. The sign-off describes it as follows.

.. code-block:: text

   survivor 13 (all): build/eco/tree/rtl/fcd_peel_select.sv:238: u_peel_sched.u_select.from_ripple stuck at 0 in '~from_ripple', in the logic of u_peel_sched.u_select.ldpc_issue

In the sign-off's mutated netlist of that run the ripple term of the LDPC
issue is forced low when mutant 13 is on, so the issue reads ``issue & (state
== DECIDE)`` (``_02958_`` is ``columns_left & ripple_valid``, ``_02973_`` is
``ldpc_issue`` and ``_06505_`` is the selector state). Nothing else reads the
forced net.

.. code-block:: text

   assign _02958_ = _06305_ & _06451_;
   assign _10165_ = _02958_ & ~(_10316_[13]);
   assign _02970_ = ~ _10165_;
   assign _02971_ = _02968_ & _02970_;
   assign _02973_ = _02971_ & _02972_;
   assign _02972_ = _06505_ == 2'h2;

The mutant differs from the design only in a cycle in which the selector
issues in DECIDE while a ripple row is offered. The selector leaves SETTLE for
DECIDE only when the scheduler is drained and no ripple row is offered, and in
DECIDE it waits for its own issue. Nothing but that issue can start the front
or the walk, so no row can enter the ripple queue while it waits. No bench
case can therefore reach the mutant, which needs a proof and not a test.

The ECO bench agrees. Its coverage in run signoff-1551 lists the arm of
DECIDE that waits with an LDPC row (``if (ldpc_issue)`` not taken) as never
reached, and the same holds for the arm in which a stop holds DECIDE with no
row left (``else if (~hold)``) and for the wait in FOUND, which is a gap of
the ECO bench (section 5).

2 Proof
=======

``make ripple-issue-proofs`` proves on one scheduler, read whole with every
unit and with the store wrappers cut, that the selector never holds a ripple
row in DECIDE, and that the front, the walk, the ripple queue, the pivot
flags and the retire path are empty there (``formal/fcd_ripple_issue_check.sv``,
configuration ``ripple_issue``). The netlist is built by the script of the
column register proof, and the 30 facts of that proof are asserted again and
proved with the rest. ``make ripple-issue-proofs-eco`` runs the same proof on
the scheduler of the patched tree of ``make eco-tree``, with the limit and
the resume as free inputs. The mutant then reads the same as the design in
every reachable cycle, so the two are equivalent.

The proof rests on the modelling choices listed in the next table.

==================================  ==============================================================
Item                                Reason
==================================  ==============================================================
Reset asserted in the first cycle   Reset and every other input are free after it, so a new
                                    START, a core reset, a resume and a LIMIT can come in any
                                    cycle. The configuration inputs may change in any cycle too,
                                    which only widens the states
Store wrappers cut                  Their read data is free in every cycle, which only widens
                                    the states
Clock gates as enables              As in the column register proof
Undefined values                    Reads past the end of an array give zero, as in the column
                                    register proof
The mutant in the netlist           The argument above reads the sign-off's mutated netlist. The
                                    property states the condition under which it differs
==================================  ==============================================================

``make ripple-issue-fault`` builds the scheduler with
``formal/ripple_issue_fault.patch``, a selector that returns from DONE to
DECIDE while the front is still busy, and the proof must fail on one of its
two assertions.

3 Results
=========

Run formal-0014 gave the following lines on the files committed with this
record. Each proof closed by k-induction at depth 4.

.. code-block:: text

   build/formal/ripple_issue/run_proof       summary: successful proof by k-induction.   (13 s)
   build/formal/ripple_issue/run_proof_z3    summary: successful proof by k-induction.   (30 s)
   build/formal/ripple_issue/run_fault       summary:   failed assertion fcd_ripple_issue_check.decide_drained
   build/formal/ripple_issue/run_fault       summary:   failed assertion fcd_ripple_issue_check.ripple_in_decide
   build/formal_eco/ripple_issue/run_proof     summary: successful proof by k-induction. (12 s)
   build/formal_eco/ripple_issue/run_proof_z3  summary: successful proof by k-induction. (26 s)
   build/formal_eco/ripple_issue/run_fault     summary:   failed assertion fcd_ripple_issue_check.decide_drained

The figures before and after are given in the next table.

==============================================  ==============================  ==============================
Figure                                          Before                          After
==============================================  ==============================  ==============================
ECO survivors proved equivalent by the project  none                            13
ECO survivors without a test or a proof         13, 14, 29, 92, 109             14, 29, 92, 109
Mutants caught by the sign-off (ECO)            27 of 30, 18 of 20              not run again, unchanged
Bench                                           not changed                     not changed
==============================================  ==============================  ==============================

The proofs of survivors 92 and 109 on the patched tree are in run record
formal-2335.

4 Not run
=========

The sign-off does not read the project's proofs, so its ECO draw still
counts survivor 13, and the mutant check was not run again. The fault fails
the induction step, not a trace from reset. No cover from reset shows the
selector in DECIDE, because a trace of the whole scheduler to the peel takes
about 80 cycles and was not run. The bench reaches DECIDE in every block
that issues an LDPC or bucket row (the coverage of run signoff-1551).

5 Weakness found
================

The ECO bench never holds the selector in DECIDE or in FOUND. The coverage of
run signoff-1551 lists as never taken the arms in which DECIDE waits with an
LDPC row, DECIDE waits for a resume with no row left, and FOUND waits with
its row. A stop taken after the selector has chosen a bucket or LDPC row is
therefore not exercised by any ECO case.
