==========================================
Random start values and the power-up reset
==========================================

1 Runs
======

The errors run (``+test=errors +seed=5``) was built with the sign-off's
Verilator flags and the testbench of commit f5404e2 on five models of the
block, and run with ``+verilator+rand+reset+2`` and a range of
``+verilator+seed`` values from about 10:25 to 11:20:

* the RTL;
* the sign-off's mutated netlist (``mutated.v`` of the mutant check of the
  whole sign-off run of commit 547290e started at 08:10) with no mutant
  chosen;
* the synthesized netlist ``1_synth.v`` of the same run, with the cell
  functions of the PDK's standard-cell models (the flop's table primitive
  replaced by an edge-triggered flop with asynchronous clear, the clock
  gate's by a latch);
* the sign-off's gate-level model of that netlist;
* a Yosys elaboration of the RTL with the mutant check's own passes and no
  mutations.

Two scratch variants set the start value of the second flop of
``fcd_reset_sync`` (``stage2``) to 1, one in a copy of the RTL and one in a
copy of the mutated netlist. Two directed variants, of the RTL and of the
synthesized netlist, force the control flops of bank slice 0 to 0 and its
operand selects ``x_keep_acc`` and ``x_take_bank`` to 1 at time zero and
print the start value of ``stage2``. A traced RTL build dumped every signal
of the block. None of these builds is committed.

2 Results
=========

The mutated netlist fails at seed 1, and the RTL at seed 31.

.. code-block:: text

   BENCH FAIL errors: case decode_inact egress beat 2 (pass 0, id 0): tdata expected
   0a5d2f346baa9455 got 0f5fff75ffbedeff at 30834.793 ns          (mutated netlist, seed 1)
   BENCH FAIL errors: case decode_inact egress beat 0 (pass 0, id 0): tdata expected
   629f6fbed82c07cd got aac55990b2fa9170 at 30809.371 ns          (RTL, seed 31)

The runs gave the following results.

================================  ===================  ==================
Model                             Seeds                Passed
================================  ===================  ==================
RTL                               1 to 120             119 (31 fails)
RTL, ``stage2`` starting at 1     1 to 120             120
Mutated netlist                   1 to 12              11 (1 fails)
Mutated netlist, ``stage2`` at 1  1                    1
Synthesized netlist, cell models  1 to 6, 13 to 60     54
Sign-off's gate-level model       1 to 6               6
Yosys elaboration of the RTL      1, 5, 13 to 52       42
RTL, slice 0 forced               1 to 8               5 (2, 3, 4 fail)
Synthesized netlist, slice 0      11 to 16, 21 to 40   26
forced
================================  ===================  ==================

Of the two seeds reported for the failure (1 and 5), seed 1 failed on the
mutated netlist only, and seed 5 passed on every model. In
the directed RTL runs ``stage2`` started at 0 in seeds 2, 3, 4 and 8 and at
1 in the others, and only seeds with ``stage2`` at 0 failed. Seed 8 failed
in the traced build, which draws some start values differently, and was not
analysed further.

3 Cause
=======

The internal core reset is ``stage2`` of ``fcd_reset_sync``. When it starts
at 0, the falling edge of ``rst_core_n`` at 0.5 ns leaves it at 0, so the
internal reset is low from time zero and never falls. A two-state simulation
applies the asynchronous clear of ``always_ff @(posedge clk or negedge
rst_n)`` only at a falling edge of the reset or at an edge of the clock, and
a flop whose gated clock stays off through the reset keeps its start value.
The synthesized netlist has 300 flops with the internal reset behind ten
clock gates (the configuration, ingress count, tuple pipeline, dense
solver, request and send gates and the control gates of the four bank
slices).

In RTL seed 31 the control gate of slice 0 stays off until 24,292.865 ns,
and ``x_keep_acc`` and ``x_take_bank`` hold their start value 1 until then.
Every zeroing write of the slice stores the accumulator XOR the last word
read, and the first ingress beat of source symbol 0 is stored XORed with the
accumulator. Egress beat 0 of ``decode_inact`` reads that row. The bank
writes of slice 0 compare with passing seed 30 as follows.

===========  ===  ====================  ====================
Time (ns)    Row  Seed 31               Seed 30
===========  ===  ====================  ====================
2,548.581    0    c55a366f6ec786bf      0000000000000000
2,557.055    1    e84b3c0cbad69039      0000000000000000
2,590.951    26   aac55990b2fa9170      629f6fbed82c07cd
===========  ===  ====================  ====================

The schedule words that the scheduler wrote were the same in both seeds.
``error_framing_early`` plays no part, since ``decode_inact`` is simply the
first block after power-up whose data is checked.

A traced RTL run of each seed from 1 to 120 up to 150 ns gave the exposure.
The internal reset had no falling edge in 63 seeds, and in 32 of those some
flops behind clock gates left the reset away from their reset value, the
configuration registers of ``fcd_ctrl`` in all 32. Every one of these seeds
passes except seed 31, the only one that left a slice's accumulator selects
set. The dense solver's valid mask and candidate were left in seed 74, which
passes.

The synthesized netlist did not show the failure in this simulation. Its
internal reset is a NOR of two buffered terms, whose outputs settle at time
zero. In every directed seed with ``stage2`` at 0 (11 of 26) the reset net
fell at 0 ns as the gates settled, so every flop was cleared.

In silicon, and in a four-state simulation in which the reset leaves X, the
clear is level-sensitive and reaches every one of these flops. The
sign-off's gate-level runs start from all ones, where ``stage2`` falls with
the reset. The failure is therefore an artifact of the bench's power-up in
two-state random-start simulation, neither a design bug nor a difference of
the netlist. No RTL change is needed. Asserting ``rst_core_n`` only after
two ``clk_core`` edges would make the internal reset fall in every start
state. The bench is not changed, and a four-state run of this case was not
made.
