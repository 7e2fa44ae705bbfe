===========================================
Column register mutant proved equivalent
===========================================

1 Cause
=======

Survivor 108 of the mutant draw had neither a test nor a proof after runs
bench-0022 to bench-0853. The sign-off describes it as follows.

.. code-block:: text

   survivor 108 (control): rtl/fcd_peel_ldpc.sv:163: the arm 'if (advance) begin' is never taken, in the logic of u_peel_sched.u_front.u_ldpc.col (Yosys's $pmux, pin S, bit 0 of 2)

Runs bench-0022 and bench-0330 read it in the sign-off's mutated netlist:
in the idle and setup states the column register loads the identity column
``k + row`` whenever ``advance`` is high, and ``col_valid`` is low in those
cycles. The front takes the register into its status pipeline, its status
and lookahead addresses and the walk's early column without the valid. Run
bench-0853 compared two copies of the front with ``equiv_induct``, which
takes every matched signal as equal, so the column register stayed
unproven.

2 Proof
=======

``make ldpc-col-proofs`` compares the frozen scheduler with a copy that
carries the mutant, both read whole with every unit, in one wrapper
(``formal/fcd_ldpc_col_check.sv``). The copy renames the scheduler, the
front and the enumerator, and ``formal/ldpc_col_mutant.patch`` writes the
reading above into the enumerator. Every scheduler output is compared in
every cycle. Three groups of assertions make the comparison inductive:

* ``formal/ldpc_col_pairs.py`` adds an equality check for each of the 637
  registers of the netlist that must be equal in every cycle.
* The registers that may differ while their valid is low are compared under
  that valid, as the next table gives.
* Facts of one frozen scheduler (``formal/ldpc_col_facts.svh``, 30 of them)
  are proved by k-induction on that scheduler alone (tasks ``reach`` on
  yices and ``reach_z3`` on z3) and assumed on the frozen copy of the
  wrapper.

The registers compared under a valid are listed in the next table.

=======================================  ===========================================
Register                                 Compared while
=======================================  ===========================================
``u_ldpc.col``                           ``col_valid``
``stage_column[i]``, i = 2 to 4          ``stage_valid[i]``
``early_hit``, ``early_value``           ``stage_valid[4]``
``same_column``                          ``log_valid[0]`` and ``stage_valid[4]``
``log_column[i]``                        ``log_valid[i]``
``queue_row[i]`` (mask read queue)       the entry lies between head and tail
``flip_index``                           ``flip_valid``
walk ``early_rows``, ``early_count``     the front's ``stage_valid[4]``
``list_addr``, ``cols_addr``             the store's enable
dense solver ``store_addr``              the store's enable
=======================================  ===========================================

The facts state that the phase register and its copies are one-hot and
agree, that the selector is enabled in the peel phase only, that the front
is idle in the copy phase and has no status update or sweep read in the
dense phase, that every token in the front's status pipeline belongs to a
busy context whose last token is still to come, and that the mask read
queue's count matches its pointers. The first of them is the one that the
comparison needs: in the dense phase the column list serves the front's
status reads at the token's column (``lookahead_addr``), so a status
request there must come from a token.

The proof rests on the modelling choices listed in the next table.

==================================  ==============================================================
Item                                Reason
==================================  ==============================================================
Reset asserted in the first cycle   Both copies start from reset, with every register equal in
                                    both. Reset and every other input are free after that
Store wrappers cut                  Both copies read the same data from each store. That holds
                                    because enable, write, data and mask of each store are paired
                                    registers and each address is compared while its enable is
                                    high, from the first cycle on
Clock gates as enables              ``formalff -declockgate`` turns the gated registers of the
                                    front and the dense solver into enabled registers, with the
                                    latch model of ``formal/select_trace_cells.sv``
Undefined values                    Reads past the end of an array and unused words of a mapped
                                    memory give zero in both copies. Left free, they differ
                                    between the copies, which no one netlist does
The mutant in RTL                   The patch writes in RTL what the sign-off's mutated netlist
                                    does (section 3). The two were read side by side, not
                                    compared by a tool
==================================  ==============================================================

No latch is left after the clock gates are converted, which the netlist
script checks. Neither copy assigns an unknown value, so the only undefined
values are those of the table. The widest arithmetic in the model is 32
bits wide, so the limit on the installed Yices for 64-bit sums does not
apply.

3 Results
=========

Run formal-1800 (``make ldpc-col-proofs`` on the files of commit 30ed014)
gave the following lines. The reach tasks took 12 s and 11 s, and the
comparison 21 min 37 s on one thread. The same comparison on z3 (task
``proof_z3``, which the target runs since the commit after 3589863) ran
beside it on the same netlist and passed in 53 min 55 s.

.. code-block:: text

   reach        summary: successful proof by k-induction.
   reach        DONE (PASS, rc=0)
   reach_z3     summary: successful proof by k-induction.
   reach_z3     DONE (PASS, rc=0)
   proof        summary: Elapsed clock time [H:MM:SS (secs)]: 0:21:37 (1297)
   proof        summary: successful proof by k-induction.
   proof        DONE (PASS, rc=0)
   proof_z3     summary: Elapsed clock time [H:MM:SS (secs)]: 0:53:55 (3235)
   proof_z3     summary: successful proof by k-induction.
   proof_z3     DONE (PASS, rc=0)

``make ldpc-col-fault`` (run formal-1801) applies
``formal/ldpc_col_fault.patch`` instead, a mutant that keeps the old column
while ``col_valid`` rises at the end of a row. The induction must fail at
the column register check, and it did in 11 min 41 s. Its counterexample
steps the enumerator from the emit state at a column past K, where the
frozen copy loads the identity column and the fault keeps the old one:

.. code-block:: text

   fault        summary: engine_0 (smtbmc yices) returned pass for basecase
   fault        summary: engine_0 (smtbmc yices) returned FAIL for induction
   fault        summary:   failed assertion fcd_ldpc_col_check.column_register at formal/fcd_ldpc_col_check.sv:183.13-184.85
   fault        DONE (UNKNOWN, rc=4)

Run bench-1832 (``signoff run signoff/nitratine_fcd.toml --only mutants -j
2``, 806 s) gave the same draw, figures and survivors (14, 28, 92 and 108)
as run bench-0853. The sign-off does not read the project's proofs.
In its mutated netlist the select of the idle and setup arms of the column
register is forced low when mutant 108 is on, so those states take the
default arm, which loads ``k + row`` while ``advance`` is high and holds
otherwise (``_06371_`` is the column register, ``_04277_`` is ``advance``
and ``_04314_`` is ``k + row``). The patch makes the same change in RTL.

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   assign _10202_ = _05871_ & ~(_10249_[108]);
   assign _00424_ = _10202_ ? _06371_ : _00423_;
   assign _00423_ = _08624_ ? _08595_ : _08575_;
   assign _08575_ = _04277_ ? _04314_ : _06371_;

The development runs of the comparison failed the induction step in turn
on the following, each fixed in the wrapper and not in the design: reads
past the end of an array, which were free in each copy, the early status
value, which follows the stage 3 column, the count of the mask read queue
against its pointers, a queue entry that moved behind the tail while the
front's clock gate was off, and a column list read in the dense phase that
mixed phases. The last two needed the facts of one scheduler. Before they
were proved, a run of PDR (abc pdr) on the dense-phase fact alone reached
no verdict in 40 minutes and was stopped. The development runs used a copy
of the netlist script in the build folder, which was not kept. One of them
closed the comparison at induction depth 1 as well, in 27 minutes, with
the registers compared under their valids free at the start.

The figures before and after are given in the next table.

=============================================  ===============================  ===============================
Figure                                         Before                           After
=============================================  ===============================  ===============================
Survivors proved equivalent by the project     92                               92, 108
Survivors without a test or a proof            14, 28, 108                      14, 28
Mutants caught by the sign-off                 28 of 30, 18 of 20 (bench-0853)  28 of 30, 18 of 20 (bench-1832)
Bench                                          not changed                      not changed
=============================================  ===============================  ===============================

4 Not run
=========

The sign-off does not read the project's proof, so it still counts
survivor 108. The comparison was not run with abc pdr. No bounded run from
reset reaches an output difference of the fault mutant: a cover on one
scheduler first reached an LDPC token in the front at step 76 after 27
minutes, and the comparison is twice that model. Survivors 14 and 28 were
not worked on.
