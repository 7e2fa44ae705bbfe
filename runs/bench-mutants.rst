========================================
Mutant runs on the RTL as Yosys reads it
========================================

1 Run
=====

``signoff run signoff/nitratine_fcd.toml --only mutants`` reads the RTL with
Yosys (read_slang, proc, flatten), writes it back as Verilog and runs the
unchanged bench on that model in Verilator, first with no mutant on.

2 Failure
=========

On commit dd619ab the workload run failed before any mutant was drawn::

    error run: with no mutant on, run test=workload,seed=1 of nitratine_fcd_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload: ingress beat 1344 accepted
    during the solve of pass 0, before its egress began

The scheduler of the flattened model ended with INACT_LIMIT, while the same
bench on the RTL itself passed. Probes on both models placed the first
difference in the row-list words written during the adjacency build: the last
column of every received row with two or more columns was written as 0. The
source was one variable part-select write in ``fcd_peel_sched``
(``row_word[9*build_slot +: 9] = ...``). Yosys writes it as a part-select with a
negative base, which Verilator evaluates as a right shift. A ten-line module
with that statement alone reproduced it in Verilator and passed in Icarus, so
the difference lies in how the written netlist is simulated, not in the
scheduler's logic or in its clock gates.

3 Fix and result
================

The word is now built through constant slot offsets in the same loop, which
gives the same logic. The following table gives the mutant check before and
after the change.

=================================  ================  =================
Item                               dd619ab           f96762e+ 
=================================  ================  =================
Base run on the Yosys model        fails (workload)  passes
Mutants caught, all modules        not run           26 of 30 (bar 26)
Mutants caught, control logic      not run           14 of 20 (bar 14)
Run time                           37 s              235 s
=================================  ================  =================

Both bars are met with no margin. The ten survivors (four over all modules,
six in control logic) are listed in the check's mutants.csv; each needs a
better test, which has not been written yet. No other variable part-select
write is left in the RTL.
