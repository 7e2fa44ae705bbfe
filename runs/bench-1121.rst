====================================
Power-up reset after two clock edges
====================================

1 Cause and change
==================

Run bench-1044 traced the random start-value failure of the errors run to
the bench's power-up (run record "Random start values and the power-up
reset"). The bench asserted ``rst_core_n`` and ``rst_fab_n`` at 0.5 ns,
before the first edge of either clock. When the second flop of the core
reset synchronizer started at 0, the internal core reset never fell, and a
two-state simulation left every flop behind a clock gate that stayed off at
its start value.

The testbench now asserts each reset on the falling edge that follows the
second rising edge of its own clock, as a system with running clocks would.
The synchronizer then holds 1, and its output falls with ``rst_core_n`` in
every start state. The releases keep their earlier times, and the bench
fails if either reset is held less than the 55 ns minimum of "Nitratine-FCD
Interface" (section 6, Resets). The egress monitor judges the stream from the
assertion of ``rst_core_n`` on, because the block runs from its start values
before it. No RTL, case or check was removed or changed otherwise.

2 Runs
======

The sign-off's function items ran one at a time on commit ebe1d79 from 11:21
(``signoff run signoff/nitratine_fcd.toml --only ITEM -j 2 --out
build/signoff/run1121-ITEM``) at a machine load of about 10. Beside them:

* ``--only design,bench`` on the earlier bench (commit 7ba6ce8) at 11:10 and
  on the new one at 11:12, whose binaries ran the errors run
  (``+test=errors +seed=5 +verilator+rand+reset+2 +verilator+seed+N``) for
  seeds 1 to 120;
* ``--only coverage`` on a checkout of commit 7ba6ce8, for the uncovered
  list before the change;
* the errors run with random start values on the mutated netlist of the
  mutant check of this run (``+signoff_mutant=150``, no mutant), built with
  the new bench (seeds 1 to 40) and with the bench of 7ba6ce8 (seeds 1 to
  12);
* the decode run of seed 2 and the reset_min run with random start values
  at ``+verilator+seed`` 1 to 40, on the bench binary of this run;
* ``make function-eco SIGNOFF_JOBS=2``.

Five scratch copies of the bench were built with the sign-off's Verilator
flags and are not committed. Two printed the internal core reset after time
zero and counted its falling edges up to the end of the power-up, one with
each power-up. Two shortened the power-up reset (the fabric release three
``clk_fab`` edges earlier, or the core assertion seven ``clk_core`` edges
later with the fabric release two edges earlier) to see the length checks
fail. One stopped every run at the power-up assertion and recorded line
coverage.

3 Results
=========

The errors run with random start values gave the following results.

==============================  ========  ===================  ===================
Model                           Seeds     Bench of 7ba6ce8     Bench of ebe1d79
==============================  ========  ===================  ===================
RTL                             1 to 120  119 (31 fails)       120
Mutated netlist, no mutant      1 to 12   11 (1 fails)         12
Mutated netlist, no mutant      13 to 40  not run              28
==============================  ========  ===================  ===================

The earlier bench failed as in run bench-1044. The decode run of seed 2 and
the reset_min run passed at all 40 start seeds with the new bench.

.. code-block:: text

   BENCH FAIL errors: case decode_inact egress beat 0 (pass 0, id 0): tdata expected
   629f6fbed82c07cd got aac55990b2fa9170 at 30809.371 ns          (RTL, seed 31)
   BENCH FAIL errors: case decode_inact egress beat 2 (pass 0, id 0): tdata expected
   0a5d2f346baa9455 got 0f5fff75ffbedeff at 30834.793 ns          (mutated netlist, seed 1)

With the earlier power-up the internal reset had no falling edge after time
zero in 63 of the 120 RTL start states, as in run bench-1044. With the new
one it fell in all 120: once in 95, and twice in 25 that started with the
output at 1. Two falls follow when the first synchronizer flop starts at 0,
since the output then drops at the first ``clk_core`` edge, rises at the
second and falls with ``rst_core_n``.

The twelve bench runs print the same lines with both benches, apart from the
source line of ``$finish`` and the sign-off's own reset line. The two shortened copies failed as follows.

.. code-block:: text

   BENCH FAIL errors: power-up fabric reset held 40.002 ns at 67.577 ns
   BENCH FAIL errors: power-up core reset held 29.169 ns at 107.579 ns

The sign-off's function items passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 56 s
   97.981 % (at least 90), 4368 of 4458 covered
   95.499 % (at least 90), 1761 of 1844 covered
   PASS  mutants      2 of 2 items passed, 801 s
   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The coverage gain is the sequencer's default state in ``fcd_ctrl`` and the
walk's link load (``column_busy & ~word_ready & ~head_waiting &
link_ready``), which the earlier bench left uncovered. The copy that stopped
at the power-up assertion reached both, so they come from the random start
values of the cycles before the reset, and no check reads their outcome.
They are not counted as tested. The mutant survivors are 14, 28 and 92 over
all modules and 108 in control logic, as in run bench-0853. The verdicts of
single mutants were not compared with that run.

The figures before and after are given in the next table.

=============================================  ===================  ===================
Figure                                         Before               After
=============================================  ===================  ===================
Commit                                         7ba6ce8              ebe1d79
Errors run, random start, RTL seeds 1 to 120   119                  120
Start states without a reset fall              63 of 120            0 of 120
Bench runs, sum of run times (11:10, 11:12)    36.9 s               37.6 s
Bench runs, sum of run times (run bench-1121)  n/a                  30.8 s
Lines and branches covered                     97.757%, 95.390%     97.981%, 95.499%
Mutants caught, all modules and control        28 of 30, 18 of 20   28 of 30, 18 of 20
                                               (bench-0853)
FIGURE decode_cycles                           55,006               55,006
=============================================  ===================  ===================

The power-up takes no more simulated time than before, so the two sums
taken a few minutes apart differ by the machine load only.

``make function-eco`` passed with 14 of 14 design and 16 of 16 bench items
(64 s, runs at 35.6 s together). The ECO bench patch applies to the new
testbench with offsets of 4 to 30 lines and no fuzz, so it was not
regenerated.

4 Not run
=========

A four-state simulation of the bench was not run. Gate-level simulation of
the synthesized netlist, with random start values or from ones, was not run
with the new bench, and nor were ``make function`` as a whole, the ECO
revision's coverage and mutants, the formal targets and the flow. The second
encode run, which also starts from random values, was run only at its own
seed, and the earlier bench was not swept on the decode and reset_min runs.
