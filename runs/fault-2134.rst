=========================================
Results held through the core reset
=========================================

1 Cause and change
==================

The core's result registers (ERROR_CODE, INACT_COUNT, SCHED_WORDS, OP_TRACE
and BLOCK_CYCLES) have no reset and cross to the fabric as a qualified
crossing. Up to commit f74f777 ``results_clear`` in ``fcd_ctrl`` was set by
the asynchronous core reset and held the results clock gate open for the
whole reset, so the registers were cleared at the first ``clk_core`` edge
after ``rst_core_n`` fell. The fabric sees the core reset only through its
two-stage synchronizer. A core reset that falls less than about one
``clk_core`` period before the fabric's capture edge after a block therefore
let the fabric take cleared values, or values changing under the capture,
while STATUS still read BUSY and CORE_IN_RESET as 0 (interface, section 4.6).

Commit af0454d gates the results clock off while the reset is asserted and
clears the registers once, in the first cycle after the release, from the
released reset and a flop that the reset clears (``results_clear = rst_n &
~results_cleared``). The fabric still sees the reset then, as the reset-length
derivation of the specification (section 7.4) takes. The command payload and
the verdict, the other unreset flops that the other domain reads, are enabled
only by ``cmd_issue`` and ``reply_taken``, which their own domain's reset
holds at 0, so they keep their values through either reset.

The core reset run (``+test=core_reset +seed=8``) now reads STATUS and the
result registers back to back over AHB across a core reset asserted at each
``clk_core`` cycle from the last egress beat of a block until about six
``clk_fab`` cycles after the fabric takes the results, and across a reset in
mid-block (commit 752cc8c). Every read while STATUS shows BUSY and
CORE_IN_RESET at 0 must give the finished block's values, and every register
must read 0 once CORE_IN_RESET has been seen and has cleared.

2 Runs
======

* fault-2134: ``signoff run signoff/nitratine_fcd.toml --only design,bench
  -j 4`` on a scratch copy of commit 752cc8c with ``rtl/fcd_ctrl.sv`` of
  commit f74f777, not committed.
* reset-2132: the same command on the RTL of af0454d with the bench of
  752cc8c.
* mut-2147: ``--only coverage,mutants -j 4`` on the same tree.
* ``make function-eco function-meco`` on the same tree.

3 Results
=========

The bench gave the results of the next table.

=========================  ===========================  ===========================
Item                       RTL of f74f777 (fault-2134)  RTL of af0454d (reset-2132)
=========================  ===========================  ===========================
design                     14 of 14                     14 of 14
bench                      15 of 16, core_reset fails   16 of 16
core_reset, seeds 1 to 11  each fails at offset 8       each passes
                           (9 for seed 4)
=========================  ===========================  ===========================

The failing line of fault-2134::

    BENCH FAIL core_reset: core reset 8 cycles after the last egress beat: STATUS 0x00000000 in read 6, expected ERROR_CODE 2 at 714422.239 ns

Run mut-2147 gave coverage of 97.981% of lines and 95.499% of branches, and
28 of 30 mutants and 18 of 20 in control logic caught, as in run bench-1121.
The survivors are 14, 28, 92 and 108. The ECO and metal-only benches pass
(lock, design and bench, 16 of 16 each). The core reset run simulates 828 us
in place of 573 us, about 0.5 s more of CPU time.

4 Not checked
=============

Only ERROR_CODE catches the fault in the bench. In the failing window STATUS
shows BUSY and CORE_IN_RESET at 0 for one or two ``clk_fab`` cycles, and no
transfer reads STATUS and a result register together, so the other four
registers are judged only at offsets where that state lasts three cycles or
more. With the ERROR_CODE check taken out of a scratch copy, the RTL of
f74f777 passes. The upper bound on BLOCK_CYCLES is the cycles elapsed when
the reads end, so that check catches mainly zero or low values. The sweep runs
in one seed, so each offset is tried at one random phase within its cycle.
