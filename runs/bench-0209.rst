=====================================
Run bench-0209: ECO bench, first runs
=====================================

1 Runs
======

The ECO bench (``eco/tb.patch``, commit fc45367) was run on the patched
tree by ``make function-eco SIGNOFF_JOBS=2``, which runs ``signoff run
signoff/nitratine_fcd_eco.toml --only lock,design,bench,coverage,mutants``
on the copy that ``make eco-tree`` writes. It started at 02:09 on a machine
shared with other jobs (load about 10 on 15 cores). Run bench-0144, at 01:44
on commit ada8edf, differed only in its encode sweep, which ended at K = 144.
A repeat at 02:33 on commit d3bfe22, which only drops an unused variable of
the bench, gave the same verdict with 31.7 s of simulation and took 193.3 s.
The sign-off also ran on a scratch copy of the tree without the failing step
of the ``fab_reset`` run, with the same checks, only to give the coverage and
mutant figures that the real runs cannot. The scratch copy is not committed.

2 Results
=========

The bench check passes eleven of the twelve runs. The twelve runs simulated
in 35.2 s together, against 40 s, and the workload run printed the frozen
figures.

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 179 s
           fail run/test=fab_reset,seed=7: BENCH FAIL fab_reset: CONTINUE at clk_fab
           edge 3 after a fabric reset while paused: STATUS 0x00000001, the CONTINUE
           was taken at 586353.595 ns
   OPEN  coverage     1 of 2 items passed, 191 s
   OPEN  mutants      0 of 1 items passed, 210 s
   figures: bench_decode_cycles=55006
   SIGNOFF PARTIAL nitratine_fcd_eco (not signed off): 1 passed; open: bench,
   coverage, mutants; not applicable: lock

A CONTINUE whose address phase falls on the third ``clk_fab`` edge after a
fabric reset is taken by the RTL, and the block resumes. The interface's
table of the ECO revision drops a CONTINUE while CORE_IN_RESET reads 1,
including the writes on the first three edges after a fabric reset. A STATUS
read in that slot gives 0x10 (CORE_IN_RESET alone), as a probe in a scratch
copy showed. The continue toggle is cleared only while the fabric's
``core_in_reset`` is high, in the data phases that end on the first three
edges, so the RTL drops a CONTINUE on the first two edges only, as it refuses
a command. CONTINUE writes on edges 1 and 2 were dropped, and the block
stayed paused until a later CONTINUE. Either the RTL or the table is wrong,
and the test stays as written. The miss stands in signoff/pending. The same
probe read CORE_IN_RESET at 1 in STATUS reads on edges 1 to 3 and at 0 from
edge 4 on, while the interface's section on resets gives the first four edges
for the base revision as well. No test of the base bench checks that edge.

The sign-off runs neither the coverage nor the mutant check while a run
fails, so both stand in signoff/pending. The scratch run gave the figures in
the next table.

===================  ================================  ==================================
Check                Run bench-0209                    Scratch copy without the step
===================  ================================  ==================================
bench                11 of 12 runs                     12 of 12 runs
coverage             not run                           95.974% lines, 91.022% branches
mutants              not run                           26 of 30, 17 of 20
Time at ``-j 2``     211.5 s                           959.0 s
===================  ================================  ==================================

The scratch run's survivors are 13, 14, 27 and 29 over all modules and 92,
97 and 109 in control logic. Six of them are the survivors of the base
revision's draw under new numbers (14, 26, 28, 92, 97 and 108 in the run
record "Mutant survivors and coverage at RTL freeze"), where the reason for
each is given. Survivor 13 is new in this draw. It sticks the ripple term of
the selector's LDPC issue (``fcd_peel_select``, ``~from_ripple`` in
``ldpc_issue``), which matters only where a ripple row is offered while the
selector is in DECIDE. The selector enters DECIDE from SETTLE only after ten
cycles with the front drained and no ripple row, and a probe in a scratch
copy of the bench found no cycle with a ripple row in DECIDE in any of the
twelve runs. It is not proved equivalent, and no test reaches it. No mutant
of the ECO's own logic survived.

The limit-flag check was seen to fail on a bad input. With the register
block's flag changed so that a clear wins over a new PAUSED edge, the
commands run failed with "PAUSED rose during the clears and LIMIT_FLAG never
rose".

3 Tests and their outcomes
==========================

Every block that stops was seen paused in STATUS with LIMIT_FLAG set, no
stream beat moved while paused, PAUSED read 0 at the eighth ``clk_fab`` edge
after the CONTINUE, and every block then matched the model. Some outcomes
that the bench prints are given in the next table.

===================================  =============================================================
Test                                 Outcome
===================================  =============================================================
Limit jump, decode seeds 2 and 3     BLOCK_CYCLES 6,320 and 6,764 against 5,920 at LIMIT 0, with
                                     the stop seen in STATUS for 391 and 834 cycles
CONTINUE around the stop (commands)  ``PPPPPPPP-----------F`` over 20 offsets from 40 to 11
                                     ``clk_fab`` cycles ahead of the stop in STATUS. P: stopped,
                                     released by a second CONTINUE. -: released before PAUSED
                                     showed. F: PAUSED showed and the flag was set
Flag clear against the PAUSED edge   ``WWWWW``. In each of five blocks the edge met one of sixteen
                                     clears, and ``irq`` was high for exactly the next cycle
Core reset into a CONTINUE write     ``OOOOOOOOO`` at offsets 0 to 8 in both reset_sweep runs. The
                                     write got OKAY, the block ended without a flag, LIMIT_FLAG
                                     kept its value, and the next block stopped as usual
Fabric reset into a CONTINUE write   ``DDDTTTTTT`` and ``DDDDTTTTT``. D: dropped, PAUSED and the
                                     flag raised again, and a later CONTINUE released the block.
                                     T: taken. Both resets gave ``RROOOOOOO`` (no response, then
                                     OKAY), each time a whole reset and FLUSHING
===================================  =============================================================

4 Changes that the runs decided
===============================

A first version swept the encode K in steps of 8 over 1 to 256 to save time.
In a scratch run it left the branch coverage at 86.989% (1,618 of 1,860),
since 225 of the 243 missed branches are items of the tuple generator's
systematic index table. A version with the base bench's sweep to 256 had
simulated for 43 s in the sign-off's bench check. The two encode runs
therefore sweep every K from 1 to a lower bound, odd K in one and even K in
the other. At K = 144 (run bench-0144, 34.1 s) a scratch run covered 90.215%
of the branches, four branches above the bar, so the bound was raised to 160.

6 Time in CI
============

``make function-eco`` took 211.5 s at two jobs in this run, where the
failing run stops the coverage and mutant checks at once. The scratch run,
in which every check ran, took 959.0 s at two jobs, of which the mutant
check set the total (958 s) and the bench and coverage checks took 191 s and
180 s beside it. CI runs eight jobs, at which neither figure was measured. If
the mutant check scales with the jobs, the ECO part would take about 4
minutes once the bench passes, on top of the base part, of which the last
CI run in run record bench-1254 took 933 s.

7 Not run
=========

Gate-level simulation, and every layout check of the ECO revision, were not
run, since no ECO database exists. The lock check found no lock folder
beside this clone's checkout, so it gave N/A. The CI
part was measured at two jobs only, where CI runs eight. ``make test`` as a
whole, with the base part and the flow through placement, was not run.
