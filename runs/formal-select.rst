=====================================
Selector against its frozen reference
=====================================

1 Runs
======

The first selector that passed the bench (commit cdb4f90) is kept as the
frozen reference in formal/fcd_peel_select_ref.sv. ``make formal`` compares
rtl/fcd_peel_select.sv with it in a formal wrapper (both copies on the same
inputs and on one model of the row-degree store, reset assumed in the first
cycle, every output compared in every cycle), as a bounded check of 24 cycles
with smtbmc and yices. ``make formal-fault`` applies a deliberate test bug to a
copy of the reference and expects a counterexample.

2 Results
=========

The following table gives the verdicts, each run at about 04:22.

===================================  ===========================  ========
Selector compared                    Verdict                      Time
===================================  ===========================  ========
Frozen version (cdb4f90)             PASS, bounded at 24 cycles   2 s
Deliberate test bug                  FAIL at step 12 (expected)   1 s
Restructured selector (41b2634)      FAIL at step 14              13 s
===================================  ===========================  ========

The restructured selector, with its LDPC group scan split into a key stage
and a minimum stage and its bucket summary registered from the next state,
differs from the reference at step 14 on ``issue_row``. The wrapper assumes
nothing but the reset, so the counterexample may use an input sequence that
the scheduler never produces (for example a step event for a row that was
never initialized). A random co-simulation of both copies inside the
scheduler's own environment (8 seeds of 300,000 cycles, in a scratch build)
and the full bench found no difference, but that is not a proof. Requirement 1
is therefore not met yet: either the counterexample is shown to need inputs
that the scheduler cannot give, with each such restriction written as an
assumption that the scheduler's own assertions back, or the restructured
selector is corrected.
