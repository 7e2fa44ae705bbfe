======================================================
Run signoff-0233: whole run stopped by global overflow
======================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
a5e8319, the first with the flow SDC's 1.0 ns limit on data edges (run
signoff-0158). The flow stopped at global route, and the run was ended there.

2 Figures
=========

The limit did what run signoff-0158 asked of it. The placement stage's
repair_design buffered 1,029 nets (1,689 buffers, 603 resized gates, +1.0%
area), and the slack after each stage's repair is given in the next table
(slow corner, ``func`` mode, the stage's own parasitics).

=====================  =========  =========  =========
Stage                  WNS (ns)   TNS (ns)   Hold (ns)
=====================  =========  =========  =========
Placement (3_4)        +0.015     0.000      n/a
Clock tree (4_1)       +0.001     0.000      +0.050
=====================  =========  =========  =========

The latest ``clk_core`` register sat at 2.892 ns after the tree's trim, on
placement estimates.

3 Cause
=======

Global route ended with overflow on 75,278 cells::

    Metal3          837442        374801           44.76%             1 /  0 /  5
    Metal5         1013323        210132           20.74%             1 /  0 / 24
    Total          3282328        955878           29.12%             2 /  0 / 29
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is one track in a horizontal gcell between x 2,066 and
2,110 um and y 940 and 1,095 um, in a bank channel, on bank write data, hold
data and ingress nets, while Metal5 carried 21% of its capacity overall.

4 Fix
=====

``flow/fastroute.tcl`` now holds back 0.10 of Metal5 instead of 0.15 (commit
a96a23b). This run's tree database then routes globally with no
overflow, at Metal3 held back 0.30 as before (Metal5 19.2% used) or at 0.25.
The next whole run is signoff-0309.

5 Not run
=========

Detailed routing and everything after it. The sign-off steps that ran after
the failed flow were stopped and are not counted.
