======================================
Throughput of every survey block
======================================

1 Cause and change
==================

The specification stated the 60,000-cycle target for blocks with at most 17
inactivated columns, from the model's estimates, and the bench measured one
typical block (survey seed 0, 11 inactivated columns, 55,006 cycles). On the
RTL the block of seed 499 (18 inactivated columns, 4,015 micro-operations a
pass) takes 61,875 cycles, and four blocks with 16 columns also take more
than 60,000. The target is therefore listed as missed, and no RTL change is
made.

The model writes a case for the block of seed 499 (``workload_slowest``,
commit fde135f). The workload run decodes it after the typical block, beat
by beat with its per-pass lines and a frozen check of its timing, and prints
the slower block as ``FIGURE decode_cycles``, so the sign-off's goal judges
the slowest block (commit c6307c5). ``make throughput-survey`` decodes every
block of the survey's throughput workload on the bench, in a throughput mode
that design.json's runs do not use, four simulations at a time, and writes
model/throughput_rtl.txt (commit 1d514a8). A block whose simulation fails or
does not finish fails the target.

2 Runs
======

* survey-2123: ``make throughput-survey`` on commit 1d514a8, seeds 0 to 999
  (24 s to build the bench, 368 s of simulation).
* bench-2119 and bench-2132: ``signoff run signoff/nitratine_fcd.toml --only
  design,bench -j 4`` on commits c6307c5 and edafaf5.
* bench-2130: two scratch copies of the bench, not committed, one with a bit
  flipped in expected beat 5,000 of ``workload_slowest`` and one with its
  frozen solve figure set to 4,060.
* ``make function-eco function-meco SIGNOFF_JOBS=4`` on commit c6307c5.

3 Results
=========

Survey-2123 decoded all 1,000 blocks with every egress beat as the model
gives. Its figures are given in the next table.

======================================  =========================================
Figure                                  Value
======================================  =========================================
Blocks over 60,000 cycles               5 of 1,000 (0.5%)
Slowest                                 61,875 cycles, seed 499, 18 columns
Others over 60,000                      seeds 805, 393, 807 and 90 (16 columns),
                                        60,143 to 60,691 cycles
Blocks with 17 columns                  2, at most 59,224 cycles
Mean, median, least                     55,355, 55,450 and 48,012 cycles
RTL less model estimate                 591 cycles mean, -79 to +1,283
======================================  =========================================

Bench-2119 and bench-2132 pass (design 14 of 14, bench 16 of 16) with
bench_decode_cycles 61,875 and bench_decode_cycles_typical 55,006. The
per-pass lines of both blocks are in the specification (section 8.2). The
workload run took 1.16 s before the change and 1.76 to 2.30 s after it. The
ECO and metal-only benches pass. Both scratch copies of bench-2130 fail, the
first with::

    BENCH FAIL workload: case workload_slowest egress beat 5000 (pass 3, id 290): tdata expected 8603182de9dfabaf got 8603182de9ddabaf

and the second with::

    BENCH FAIL workload: workload_slowest pass 1: ingress 1343, solve 4061, egress 1442 cycles differ from the frozen RTL

The survey script was also seen to fail a block on a time-out of one second
and on a stand-in bench that prints BENCH FAIL, and then to exit with 1.

4 Not checked
=============

The survey's bench build uses the kit's SRAM models, as the sign-off does,
and the clock-gate model of the four-state check. It gives the sign-off's
figures for both workload blocks, but it is not the sign-off's build. The
counts run from the cycle of the first ingress beat to the cycle of the last
egress beat, so a count that takes both cycles in is one higher. The twelve
bench runs took 47 to 51 s of CPU time on this machine, against the 40 s of
the bench's budget, before and after the change.
