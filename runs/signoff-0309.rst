===========================================================
Run signoff-0309: whole run stopped at a bank-channel mouth
===========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
a96a23b, with Metal5 held back 0.10 instead of 0.15 (run signoff-0233). The
flow stopped at global route again. Its routing was then restarted from its
tree database with the fix below (run route-0350).

2 Figures
=========

Setup was +0.037 ns after the placement repair and -0.268 ns on one endpoint
after the tree (TNS -0.268 ns, hold +0.050 ns), on the stages' own
parasitics. The latest ``clk_core`` register was at 2.898 ns after the trim.
Global route ended with 13 one-track overflows (Metal5 12, Metal3 1) on
75,298 cells::

    Metal3          837442        372284           44.45%             1 /  0 /  1
    Metal5         1076854        215365           20.00%             1 /  0 / 12
    Total          3345859        955786           28.57%             2 /  0 / 13

3 Cause and fix
===============

Every overflow lay in the two gcell columns at x 2,066 and 2,102 um between
y 943 and 1,093 um. That is the east mouth of the channel between slice 1's
two banks (x 1,425 to 2,111 um), where the channel's horizontal traffic turns
into the 120 um gap before slice 3. The capture and launch flops at the bank
pins keep more of that traffic in the channel than before. Since the placer
reads the same capacities, the lower Metal5 adjustment of run signoff-0233
moved the placement and left the same mouth one track short.

Global route alone now keeps 0.25 of Metal3 instead of 0.30
(``flow/global_route_setup.tcl``, commit b73c987), and the placer still
reads 0.30, so placement does not move. This run's tree database then routes
globally with no overflow (Metal3 42.7%, Metal5 17.0% used). Keeping Metal3
at 0.30 and Metal5 at 0.05 also gave no overflow.

4 Not run
=========

Detailed routing and everything after it in this run. The sign-off steps
that ran after the failed flow were stopped and are not counted.
