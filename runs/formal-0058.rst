=================================================
Column list word after a core reset, not closed
=================================================

1 Cause
=======

Survivor 28 of the base draw and 29 of the ECO draw is the column-list port
enable without its reset. The sign-off describes it as follows.

.. code-block:: text

   survivor 28 (all): rtl/fcd_peel_sched.sv:325: u_peel_sched.cols_en is never reset

The enable then completes the access that is pending at the first clock edge
of a core reset. The other port registers carry no reset either, so the
access is the one that the interrupted block would have made. A write
changes one column-list word in the slots of its group mask, and a read
changes only the macro's output. Every other register is reset as in the
design, so after the reset the mutant runs the frozen scheduler on a column
list that differs in one word. The bench gives the same hash of every output
with and without the mutant (run record "Mutant survivors after the proofs"),
so a proof is needed that the scheduler's outputs do not depend on a word
that no write of the run has covered since the reset.

2 Attempt
=========

``make cols-reset-proofs`` compares two frozen schedulers with the same
inputs from a reset (``formal/fcd_cols_reset_check.sv``, configuration
``cols_reset``). The second copy stands for the mutant's run. The netlist is
built as for the column register proof, and ``formal/ldpc_col_pairs.py``
pairs every register of the two copies. The modelling choices are given in
the next table.

==================================  ==============================================================
Item                                Choice
==================================  ==============================================================
The mutant's effect                 One column-list word (``stale_word``, free and then fixed)
                                    reads differently in the two copies, in each slot group until
                                    a write of this run covers that group. The read data of the
                                    macro also differs until the first read after the reset
Other stores                        Cut, with equal read data in both copies, as in the column
                                    register proof. Their contents are therefore free in every
                                    cycle
Registers that hold don't-care      Compared under their valids (96 names in formal.mk, such as
data                                the walk's slots under a listed word, queue entries between
                                    head and tail, pipeline stages under their valid bits)
Units that run on after a failure   Registers of the walk, the front, the ripple queue, the
                                    selector and the dense solver are compared outside the idle
                                    phase and the four cycles after a START's clears
Outputs                             Compared in every cycle, data outputs while their valid is
                                    high
Facts                               The 30 facts of the column register proof, assumed, and three
                                    facts proved with the comparison: the phase after a START, and
                                    an idle front and walk in the initialization, in the build and
                                    in the phases after the dense solve
Resets after the first              Free, but the model injects the mutant's difference at the
                                    first reset only
==================================  ==============================================================

3 Results
=========

Run formal-0058 on the files committed with this record ended with an
induction failure on both revisions, so the proof is undecided and counts as
failed. Both targets take under a minute.

.. code-block:: text

   make cols-reset-proofs       ldpc_col_pairs: 444 registers paired, 216 left to the checker
                                summary:   failed assertion fcd_cols_reset_check.pair_order_slot_6_ at register order_slot[6]
                                DONE (UNKNOWN, rc=4)
   make cols-reset-proofs-eco   ldpc_col_pairs: 446 registers paired, 216 left to the checker
                                summary:   failed assertion fcd_cols_reset_check.clear_then_init
                                DONE (UNKNOWN, rc=4)

The development runs before it moved the failure through about 40
registers, each answered by a comparison under its valid in the checker and
not by a change of the design. The open problems found on the way are the
following.

* After a block fails, the front and the walk run on in the idle phase
  until the next START clears them, and the walk's word pipeline takes
  whatever the column-list port last read. The two copies may then retire
  different rows into the pivot order of the scheduler itself
  (``order_slot``, the last failure). The comparison must either hold a
  smaller set of registers equal in the idle phase, or show that this
  activity cannot change INACT_COUNT, SCHED_WORDS or any register that the
  next START keeps. The interface leaves the result registers undefined
  after a failed block, except INACT_COUNT after INACT_LIMIT, so a
  comparison that lets them differ there would still check the interface.
* With the stores cut, the column list's link fields are free, so the
  walk can follow a link into the stale word, which no real list does. The
  proof needs the fact that every link written by a run points to a word
  that the run wrote in full before, which needs the list's contents, at
  least at a second tracked word, and not only the stale word.
* The ECO run stops at the fact on the phase after a START. In its
  counterexample a failure raised in the first cycle of the initialization
  returns the phase to idle, so the fact must either allow that or be
  backed by facts on the error sources after a START.

No test reaches an output difference, and no new bench case was written,
because the mutant's write lands in a word that stale data from earlier
blocks already fills.

The figures before and after are given in the next table.

=============================================  ==============================  ==============================
Figure                                         Before                          After
=============================================  ==============================  ==============================
Survivor 28 (base), 29 (ECO)                   no proof run                    proof attempted, undecided
Registers paired in the comparison             none                            444 base, 446 ECO
Registers compared under their valids          none                            216 (96 names)
=============================================  ==============================  ==============================

4 Not run
=========

No fault run was made, because the proof does not pass on the design. No
bounded run from reset was made: a trace to the peel takes about 80 cycles
of two whole schedulers. The mutant stays a survivor in both draws.
