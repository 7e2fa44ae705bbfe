=========================================================
Run signoff-0158: whole run stopped at global-route setup
=========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
a45efc7 with an empty HOME, at the fixed eight threads. It was the first
whole run with the fixed outline, the SRAM flops held at their pins, the
synthesis that drops unloaded flops and the trimmed clock tree together. It
was stopped during detailed routing, once global route had shown a setup
miss that the routing hook cannot repair, because the hook only resizes. An
earlier start on commit 08db645 was stopped during global placement to take
in the clock tree changes, and decided nothing.

2 Figures
=========

The slack after each stage's repair is given in the next table (slow corner,
``func`` mode, the stage's own parasitics).

=====================  =========  =========  ========
Stage                  WNS (ns)   TNS (ns)   Hold (ns)
=====================  =========  =========  ========
Placement (3_4)        -0.576     -2.25      n/a
Clock tree (4_1)       -0.771     -15.5      +0.050
Global route (5_1)     -1.522     -32.0      +0.051
=====================  =========  =========  ========

Global route had no overflow (8,304,919 um). The clock tree's trim ended
with the latest ``clk_core`` register at 2.859 ns on placement estimates.

3 Cause
=======

The worst endpoints are the SRAM launch flops that the flow now holds at the
macros (``u_peel_sched.list_addr``) and the front's link registers. Their
data cones end in single-stage gates that drive the long net to the flop. On
the global-route database, at the slow corner::

    1    0.105    1.580    1.311    9.600 ^ _117162_/Y (sg13g2_o21ai_1)
    1    0.175    1.141    1.382   11.052 v _117169_/Y (sg13g2_nand2_2)
                  1.187    0.188   11.240 v u_peel_sched.list_addr[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                   -1.065   slack (VIOLATED)

These edges are within the kit's slew limit, so repair_design leaves them,
and setup repair did not buffer them either. In the tree stage it inserted
one buffer per iteration on a side path without gain, which left a chain of
34 ``buf_1`` cells from ``u_front.columns_left`` towards ``link_next``::

    20* | 0 | 1 |  5 | 0 | 3 | +0.0% | -0.801 | ... | u_peel_sched.list_addr\[6\]$_DFF_P_/D
    50* | 0 | 1 | 35 | 0 | 3 | +0.0% | -0.797 | ... | u_peel_sched.list_addr\[6\]$_DFF_P_/D

4 Fix
=====

The flow SDC now sets a maximum transition of 1.0 ns on the design (commit
a5e8319). On a copy of this run's tree database, that limit with one
repair_design and one setup repair gave the figures in the next table
(placement estimates, slow corner).

===================================  =========  =========
Step                                 WNS (ns)   TNS (ns)
===================================  =========  =========
Tree database as written             -1.566     -33.25
After repair_design at 1.0 ns        -0.923     -16.89
After setup repair                   0.000      0.000
===================================  =========  =========

repair_design fixed 796 slew violations with 946 buffers and 364 resized
gates (+0.6% area). The run after the fix is signoff-0233.

5 Not run
=========

Detailed routing, the sign-off and the project's checks did not run in this
run.
