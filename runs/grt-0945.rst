==========================================================
Placement repair, scan controls, tie cells and the grid
==========================================================

1 Runs
======

All runs read one copy of the RTL, taken from the working tree at the start.
Its netlist equals that of run r14 of the scheduler timing rounds. Every run
used four threads. The placement runs are listed in the next table.

=========  ==========================================================================
Run        Content
=========  ==========================================================================
base       ``make flow-place`` with the flow as it stood, setup repair on
r1         Grid without the strap via walls, scan controls bounded by the shift
           period, shared tie cells, gain-sized buffer trees after global placement,
           setup repair to its own end, global-route adjustments 0.65, 0.5, 0.15, 0.15
r2         As r1, with the buffer trees built before global placement, density limits
           in the scheduler region and the register block, adjustments 0.45, 0.35,
           0.15, 0.15
r3         As r2, with density limits at the west mouths of the bank channels and
           0.30 on Metal3 (the flow as now in flow/)
=========  ==========================================================================

r1, r2 and r3 went on through detailed placement, the stock clock tree stage
of that time (clusters of 8, buffer distance 100 um, no post-tree repair) and
global route with ``SKIP_INCREMENTAL_REPAIR=1``.

2 Weak buffer trees and the stalled setup pass
==============================================

repair_design meets the kit's fanout limit of 8 by walking each wire and
inserting the smallest buffer whenever eight loads have gathered, so every
large net became a chain of ``sg13g2_buf_1`` cells. After repair_design the
base run held 7,017 ``sg13g2_buf_1`` among 7,603 buffers. The core reset
net reached its farthest flops through ten buffer stages after the bypass
multiplexer (8.40 ns from ``scan_mode``), and the scheduler's ``clear``
through eight::

    0.708  0.708 ^ u_peel_sched.clear$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.996  1.704 ^ fanout15467/X (sg13g2_buf_1)
    0.754  2.458 ^ fanout15466/X (sg13g2_buf_2)
    0.707  3.165 ^ fanout15465/X (sg13g2_buf_1)
    ...
                 -0.950   slack (VIOLATED)

Setup repair resizes or splits one stage of such a chain at a time, which
only moves the miss from one endpoint to the next. It reached -0.950 ns at
iteration 332 and never moved the worst slack again, although the total fell
from -582 to -136 ns in the remaining iterations. Which
paths crossed a chain, and how far the pass got, changed with small netlist
changes, hence the swings between similar netlists.

repair_design's pre-placement form builds each net's tree by gain, with the
critical loads nearest the root and every buffer sized to its load. It now
runs on pin loads just before global placement (``flow/buffer_trees.tcl``,
from ``flow/place_setup.tcl``), so the placer spreads the new buffers with
the rest. The resize stage's own repair_design then mends slew and
capacitance on the placed wires. In r2 the core reset reached its farthest
flop through four ``sg13g2_buf_8`` stages, 3.38 ns after the synchronizer's
clock edge. Setup repair runs to its own end without
an iteration cap or ``-skip_last_gasp``, in under a minute. Buffers that it
strings one behind another (``rebuffer`` driven by ``rebuffer``) are then
removed by name, with a check that exactly that many buffers went, and the
pass is repeated. r2 and r3 found one such buffer each.

3 Scan controls in the flow constraints
=======================================

The flow's SDC leaves ``scan_mode`` and ``scan_en`` free, so that repair
buffers their nets and hold repair sees the shift paths. It also timed them
at the functional periods, which sign-off never does, and the base run showed
recovery misses from ``scan_mode`` through the reset bypass to ``RESET_B``
(-0.515 ns) and setup misses at ``SCE``. Both ports now carry
``set_max_delay 30.0``, the shift period of 40 ns less the shift mode's
10 ns input delay. This is a bound, not a false or multicycle path. Hold
keeps the clocked input delays, and the nets keep their electrical repair.
The placed report also gives the figures with both ports held at 0 by case
analysis. In r2 and r3 they equal the flow's figures.

4 Tie cells
===========

The floorplan's tie repair gives every tied pin its own cell, and 6,794 of
the 7,477 ``sg13g2_tiehi`` cells held one flop's ``RESET_B``. After the first
global placement ``flow/tie_share.tcl`` groups those resets along 20 um bands
of rows, at most eight to a cell and at most 40 um apart, keeps the cell
nearest the middle of each group and deletes the rest. The other 683 tie
cells (SRAM pins and the like) are left alone. The global placement that
follows moves each kept cell among its loads. A tie output is a constant, so
sharing changes no timing arc and no scan path. The script stops the flow if
any tie cell drives more than 8 pins, and the floorplan check still passes
its scan items.

5 Congestion
============

The grid joined each Metal5 strap to the rail below it by a via array along
the strap's whole length. The landing pads of that array formed walls on
Metal2, Metal3 and Metal4 under every strap, two every 75.6 um, which no
upright wire could cross. Global route on the base placement found zero
upright capacity in every gcell row under a strap::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (...) on Layer -

The straps now lie midway between rails and meet them only through the rails'
own stacks at each TopMetal1 crossing, as the kit's stock grid does. A first
attempt that only dropped the Metal1 to Metal5 joint, with the straps still
over their rails, stopped in the grid stage with PDN-0179 (unable to repair
all channels), since the rails under the straps then had no via stack.
check_power_grid finds both nets connected, and the original Metal2 resource
rose from 849,968 to 1,024,779.

With the walls gone, r1's overflow lay in the bank block. The SRAM pins are
on Metal2, about 380 a bank along each 110 um channel, and 0.65 left too
little Metal2 there, so r2 set 0.45 and 0.35. The overflow of r2 then lay at
the west mouth of the lower bank channel, where the ingress bus and the bank
read data enter. r3 holds cells within 120 um of each channel's west mouth to
half density and gives Metal3 0.30. Both r2 and r3 also met a transient
hotspot from the stock tree: it chains ``sg13g2_buf_16`` delay buffers for
``clk_fab`` across a bank (``delaynet_1_clk_fab`` from (1818, 756) to
(1768, 1024)), which global route cleared within 20 iterations.

The global placer's overflowed-tile figure stayed at 24 to 25% in every run,
whatever the grid, the adjustments or the density. Its routability pass routes
the still unbuffered clock (6,403 pins) and spreads the overflow thinly
(top 5% of tiles at 1.09 to 1.14 of capacity). It is no measure of
routability here, and global route after the tree is. Which tiles make up the
figure was not traced.

6 Density limits
================

Partial placement blockages at 80% over the scheduler region (between the
row-degree and dense stores, west of the bank block) and the register block
(the north gap between the adjacency stores and the bank block) hold the
global placer to about 0.8 of its 0.60 target there. They are created with
the macro halos in ``flow/tapcell.tcl`` and removed after global placement by
``flow/density_release.tcl``, so legalization and the clock tree never see
them. The placed report measures 50 um windows over the rows of each region.

7 Results
=========

Slack is at the slow corner with estimated parasitics after the placement
stage, in the flow's constraints. The figures of the runs are given in the
next table.

==================================  =========  =========  =========  =========
Figure                              base       r1         r2         r3
==================================  =========  =========  =========  =========
WNS after repair_design (ns)        -7.131     -3.065     -1.485     -1.447
WNS clk_core, placed (ns)           -0.950     +0.003     +0.009     +0.021
TNS (ns)                            -136.2     0.000      0.000      0.000
WNS clk_fab (ns)                    +1.283     +1.979     +3.394     +3.232
WNS, func mode (ns)                 n/a        +0.003     +0.009     +0.021
Worst recovery (ns)                 -0.515     +4.711     +4.277     +4.953
Placed cells                        67,695     63,018     63,153     63,195
Tie cells                           9,807      4,668      4,762      4,767
Utilization, placer's report        54%        54%        54%        54%
GPL overflowed tiles                24.3%      23.8%      25.3%      25.3%
Scheduler region, highest window    0.786      0.885      0.602      0.603
Register block, highest window      0.682      0.633      0.508      0.570
Global route overflow               see 7.1    see 7.1    see 7.1    see 7.1
==================================  =========  =========  =========  =========

The stage times of r3 were 42 s for the floorplan, 20 s, 2 s and 161 s for
the three global placement steps (the last with 33 s of tie sharing and
buffer trees), 171 s for the resize stage with setup repair and report, 103 s
for detailed placement and 129 s for the clock tree. The base run's resize
stage took 270 s.

7.1 Global route
----------------

Global route figures are given in the next table. The base figure comes from
global route on its placed database before any clock tree, with the clock
nets routed unbuffered, so it compares only in kind.

=====  =====================================  ===========  ==========  ==========
Run    Point                                  Horizontal   Vertical    Total
=====  =====================================  ===========  ==========  ==========
base   placed, final                          9,047        56,469      65,516
r1     after the tree, extra iteration 25     4,407        6,996       11,403
r2     after the tree, extra iteration 25     268          104         372
r3     after the tree, final                  146          128         274
=====  =====================================  ===========  ==========  ==========

r3 ran global route to its end, 27 minutes with 218 s of pin access, and it
stopped with GRT-0116. Its final lines were::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          550775        214802           39.00%             0 /  1 / 24
    Metal3          819303        377884           46.12%             1 /  0 / 15
    Metal4          834965        134384           16.09%             1 /  1 / 104
    Metal5          983620        205359           20.88%             1 /  0 / 131
    Total          3188663        932429           29.24%             3 /  2 / 274
    [INFO GRT-0018] Total wirelength: 8269336 um

All 274 overflowing gcells lie between x 1,476 and 1,634 um and y 886 and
1,224 um, which is the west end of the lower bank channel (y 1,004 to
1,114 um) and the edges of the banks on either side. The ingress bus, the
bank read data and the clock leaves of the slices meet there. No gcell
overflows by more than one track. r1 and r2 were stopped during the
router's extra iterations, so their figures are intermediate.

8 What failed or went unchecked
===============================

* Global route is not yet free of overflow: r3 ends with 274 (GRT-0116), all
  at the west mouth of the lower bank channel. The density limit at the
  mouth reaches 120 um into the channel and the overflow 156 um. Options not
  tried are a wider lower channel or mouth, ingress pins nearer the bank
  block's middle, and pushing the slices' through traffic onto Metal5 over
  the banks.
* The scheduler region's highest 50 um window is at 60.3% in r3, 0.3 points
  over the limit, in one window of 290 (95th percentile 51.6%).
* The clock tree was the stock stage without the project's own tree, and
  global route ran without its incremental repair. No detailed routing,
  extraction, hold repair or sign-off timing was run.
* The tie-sharing hook was checked by its own fanout check, the floorplan
  check and the early sign-off run. The scan shift simulation and the full
  sign-off electrical check were not run on a database with shared ties.
* The static IR drop of the changed grid (straps joined to the rails only at
  TopMetal1 crossings) was not measured. check_power_grid passes on both
  nets.
* The specification's grid section still says that each Metal5 strap lies
  over its own rail and is joined to it along its length. It needs the new
  offset (43.47 um) and joint.
* Two netlists were compared (section 9), not a wider set, and no seed or
  thread count other than the flow's own was tried.
* The CI time was measured for the flow part only (8 min 17 s with the check
  and the early run). The bench and mutant part of CI was not run.

9 Flow in the working tree
==========================

After r3 the flow files were copied into ``flow/`` and
``constraints/nitratine_fcd.flow.sdc``, and the CI part of the flow ran from
the project root on the RTL of the working tree at that time, which the
scheduler work had changed since the runs above::

    PLACE_SETUP_REPAIR=0 make flow-check flow-early FLOW_WORK=build/place_s2/ci

It took 8 min 17 s, with 164 s of global placement and 154 s of the resize
stage. The floorplan check passed 19 of 19 items, and the early sign-off run
passed lock, constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21).
The resize stage of the same database was then repeated with setup repair
(``build/place_s2/ci_repair``). The next table compares it with r3.

==================================  ===================  ===================
Figure                              r3 (snapshot RTL)    ci_repair (later RTL)
==================================  ===================  ===================
WNS after repair_design (ns)        -1.447               -1.798
WNS after setup repair (ns)         +0.021               +0.021
TNS (ns)                            0.000                0.000
WNS clk_fab (ns)                    +3.232               +2.510
Placed cells                        63,195               64,081
Scan flops                          9,454                9,616
Tie cells                           4,767                4,785
Scheduler region, highest window    0.603                0.581
Resize stage (s)                    171                  241
==================================  ===================  ===================

On both netlists the setup pass ended within 25 ps of zero, where the base
flow stalled at -0.950 ns. The placement of r3 is shown below.

.. image:: img/grt-0945.png
   :width: 600

