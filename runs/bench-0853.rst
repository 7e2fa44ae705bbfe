===================================
Generator drain test and bench time
===================================

1 Cause
=======

Run bench-0353 left four survivors of the mutant draw with neither a test nor
a proof (14, 26 and 28 over all modules, 108 in control logic), and the
bench's twelve runs took 36 to 37 s alone and over 40 s beside other checks,
against a budget of 40 s for all of them together. The draw of run
bench-0853 is the same as that of runs bench-0022 to bench-0353, because the
RTL is that of commit 3a37ee7. The sign-off describes the four as follows.

.. code-block:: text

   survivor 14 (all): rtl/fcd_peel_writer.sv:83: the value after 'end else if (clear) begin' stuck at 0, in the logic of u_peel_sched.u_writer.overflow
   survivor 26 (all): rtl/fcd_peel_sched.sv:2151: 'tg_outstanding != 5'd0' stuck at 1 in '(tg_outstanding != 5'd0) & tg_drain', in the logic of u_peel_sched.tg_draining
   survivor 28 (all): rtl/fcd_peel_sched.sv:322: u_peel_sched.cols_en is never reset
   survivor 108 (control): rtl/fcd_peel_ldpc.sv:163: the arm 'if (advance) begin' is never taken, in the logic of u_peel_sched.u_front.u_ldpc.col (Yosys's $pmux, pin S, bit 0 of 2)

2 Survivors
===========

Each mutant was read in the sign-off's mutated netlist (``mutated.v`` of the
mutant check of run bench-0808 on commit 0d80f08, which gave 27 of 30 and 18
of 20 as run bench-0353 did). Survivor 14 holds the flag's whole set term,
``~clear & op_valid & count_over``, at 0, so the writer never raises
overflow. The records of runs bench-0022 and bench-0330 had read it as a
change in the cycle of the clear only.

A copy of the testbench that was not kept hashed every output of the block
in every cycle (``s_axis_tready`` and the egress stream on ``clk_core``, the
AHB outputs, ``irq`` and ``scan_out`` on ``clk_fab``) and printed the hash
at every block. Built on the mutated netlist, its twelve runs gave the same
hashes with mutants 26, 28 and 108 as with none, so no run of the bench
showed any output difference. With the bench of commit 3f4c4c4 the hashes
were again the same for mutants 28 and 108 in all twelve runs.

=======  =====================================================================  ==========================
Mutant   What was run and found                                                 Verdict
=======  =====================================================================  ==========================
26       A probe on the RTL listed every clear. Without a drain the ID port     killed by the errors run
         is ready from the clear, and the mutant closes it only in the cycle
         after, when no ID has arrived yet. After the drain that an
         adjacency overflow leaves (three requests, 21 cycles) the port
         opens one cycle later in the mutant. The block that decoded next
         had four-beat symbols, so the two-entry ID tap did not hold the
         stream. With decode_flag_link (one-beat symbols) at the full rate
         after the overflow, the first ten beats were taken 0, 1, 2, 3, 4,
         23, 24, 25, 27 and 33 cycles after the first, and with the mutant
         beats 5 to 9 one cycle later. The pace was the same for errors
         seeds 1, 2, 3, 5 and 7 and with random initial values
28       No new stimulus. The hash of every output was unchanged in all         survivor, no output effect
         twelve runs, whose resets met pending column-list writes. No proof
         that each word is written before it is read was run
108      Yosys ``equiv_make`` and ``equiv_induct`` on two copies of the front   survivor, not proved
         (the original and one with the mutated LDPC sequencer, clock gates
         as enables) left only the column register unproven, but that
         induction takes every matched signal as equal, the column register
         included. With the signals that failed left out in turn, twelve
         rounds removed the column pipeline, the status and lookahead
         addresses, the walk's early column, then the status match, the mask
         read queue and the update logic, because their values differ while
         the valids are low and an equality cannot state that. A second
         trial added masked copies that are equal only under those valids
         (the column pipeline, the status match, the log and the mask read
         queue). It still lost the operation FIFO, whose entries are also
         written before they count, and was stopped. No proof was completed
14       Not run again. Only a schedule of more than 6,144 operations shows     survivor, no stimulus
         it (specification, Verification, Open items)
=======  =====================================================================  ==========================

The mutated netlist failed the errors run with random initial values
(``+verilator+rand+reset+2``, seeds 1 and 5) at the first egress beat of
decode_inact after error_framing_early, with no mutant on. The RTL passed
the same runs, and the sign-off starts its mutant runs from ones. This was
not followed further.

3 Test for survivor 26
======================

The errors run ends with error_adj_overflow and decode_flag_link, both at
the full ingress rate and without egress backpressure, after all its
earlier blocks so that they keep their traffic draws. The bench records the
cycle of each of the first ten ingress beats from the first one and fails
unless they are those of the frozen RTL. On the mutated netlist with mutant
26 the run failed as follows.

.. code-block:: text

   BENCH FAIL errors: decode_flag_link after a generator drain: ingress beat 5 taken 24 cycles after the first, the frozen RTL 23 at 1669731.056 ns

The two blocks add about 0.2 s to the errors run.

4 Bench time
============

The runs simulate about 3.1 million ``clk_core`` cycles (run bench-0808).
Only 1% of those of the decode and encode runs lie outside blocks, so idle
cycles have little to give, and the bench's own processes were not a
measurable share of the time either. The sign-off builds the bench with its
own options, so the project cannot change them. The encode runs' sweeps of K
are 1.98 million of the cycles. A trial with ``clk_fab`` at four times its
period took the sweep run of seed 4 from 11.4 s to 9.0 s, so the fabric
clock's edges are about a fifth of its simulation time.

The encode runs now take their sweep with ``clk_fab`` at 50 ns
(``+sweep_fab_ns=50``), after the fixed encode cases, which keep 13.333 ns.
The register block and the crossings are asynchronous handshakes, so the
sweep checks the same results at a second clock ratio. The other ten runs
apply the stated period, and the sign-off's clock item reads both periods:

.. code-block:: text

   clock/clk_fab  period_ns is 13.333; the runs applied 13.33, 50.0 ns

The ECO bench patch was regenerated by applying it to the new testbench and
taking the difference, so that it applies without offsets. Its sweeps keep K
up to 160 and take the slow fabric clock as well. ``make function-eco``
passed with 16 of 16 bench items and its runs at 29.8 s in all.

5 Results
=========

Run bench-0853 ran the sign-off's function items one at a time on commit
3f4c4c4 (``signoff run signoff/nitratine_fcd.toml --only ITEM -j 2 --out
build/signoff/run0853-ITEM``). Run bench-0808 ran the bench alone
(``--only design,bench -j 2``) and then the mutant check on commit 0d80f08,
before the changes. The machine load
was about 3 in run bench-0808 and about 16 in run bench-0853.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 61 s
   97.757 % (at least 90), 4358 of 4458 covered
   95.39 % (at least 90), 1759 of 1844 covered
   PASS  mutants      2 of 2 items passed, 722 s
   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Run fn-0913 ran ``time make function SIGNOFF_JOBS=2`` as CI runs it, on
commit e82ea08, whose bench is that of 3f4c4c4. It took 14 min 17 s, with
the bench's runs at 33.4 s together beside the coverage check and the same
coverage and mutant figures.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 856 s
   real	14m16.941s

Every other mutant kept its verdict and the run that caught it, against the
mutant check of run bench-0808. The figures before and after are given in
the next table.

=============================================  =====================  =====================
Figure                                         Before                 After
=============================================  =====================  =====================
Commit                                         0d80f08                3f4c4c4
Run                                            bench-0808,            bench-0853
                                               bench-0353
Bench runs, sum of run times (rtl_simulation)  39.0 s                 33.3 s
Same, beside other checks                      40.1 s (bench-0330)    33.4 s (fn-0913)
Encode run seed 4, seed 12                     11.6 s, 12.4 s         9.4 s, 9.9 s
Errors run                                     1.9 s                  2.1 s
Bench check, wall time with the build          52 s                   48 s
Mutants caught, all modules                    27 of 30               28 of 30
Mutants caught, control logic                  18 of 20               18 of 20
Survivors                                      14, 26, 28, 92,        14, 28, 92, 108
                                               108
Lines and branches covered                     97.757%, 95.390%       97.757%, 95.390%
FIGURE decode_cycles                           55,006                 55,006
=============================================  =====================  =====================

6 Not run
=========

Gate-level simulation, the formal targets, ``make test`` as a whole and the
flow were not run. The ECO revision's coverage and mutants
(``make function-eco-full``) were not run. Survivors 14, 28 and 108 have
neither a test that kills them nor a proof. SCHED_OVERFLOW is neither
reached nor shown unreachable, and no new search for it was run.
