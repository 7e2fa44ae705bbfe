=====================================================
Run formal-1051: selector comparison on the final RTL
=====================================================

``make formal`` and ``make select-trace`` ran on a clean clone of commit
71d704e from 10:51 to 10:58 UTC. The RTL there is the frozen RTL of commit
3a37ee7, so the run repeats run formal-1120 on the RTL that the base revision
is built from. Every task passed, as the next table gives.

=======================  ===========================  ================  =======
Task                     Engine                       Result            Time
=======================  ===========================  ================  =======
select_equiv             smtbmc, yices                PASS, bounded 24  25 s
select_proof             smtbmc k-induction, yices    PASS              48 s
select_equiv_z3          smtbmc, z3                   PASS, bounded 24  229 s
select_reach             smtbmc, yices                PASS              231 s
select_proof_pdr         abc pdr                      25 of 25 proved   293 s
=======================  ===========================  ================  =======

The tasks ran side by side, and each time is SymbiYosys's elapsed clock time
from the start of the target.

``make select-trace`` built the bench with the frozen and the current
selector and compared their operation traces in every run::

    test=errors,seed=5         22448    7625   14733  BENCH PASS BENCH PASS same
    test=commands,seed=6        7675     637    7015  BENCH PASS BENCH PASS same
    SELECT TRACE SAME: 12 of 12 runs

The deliberate fault copies (``make formal-fault``, ``make
select-trace-fault``) were not run again. They failed as expected in run
formal-1120, and neither the wrapper nor the selector has changed since.
