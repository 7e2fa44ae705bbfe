===============================================================
Run grt-1439: local density of the scheduler region for the ECO
===============================================================

1 Runs
======

The ECO revision adds about 400 cells and 15 flops beside the selector, so
the scheduler region must stay at or below 0.60 in every 50 um window. Run
grt-1151 reported 0.712 in its densest window (95th percentile 0.536), and
run grt-0945 reported 0.603 before the bank block moved 80 um west. Three
placements were made from snapshots of the checkout, each through
``3_4_place_resized`` with the setup repair and four threads. The last one
was taken on through detailed placement, the clock tree and global route
with the flow of the snapshot. The runs are listed in the next table.

=====  ==========  ====================================================================
Run    Commit      Content
=====  ==========  ====================================================================
t3     n/a         Run grt-1151 for reference, one 80% box between the row-degree and
                   dense stores
r1     fcd129e     Scheduler limit over the west half in five boxes at 75%, register
                   block at 75%, density report by centres on a fixed 50 um grid
r2     fcd129e     As r1 at 70%
r3     3bd8973     As r2 at 65%, with a sixth box over the channel between the
                   adjacency stores, density report on sliding windows (run grt-1439)
=====  ==========  ====================================================================

The commits between fcd129e and 3bd8973 change the routing hooks and the
documents only. The figures of r1 and r2 below were measured again with the
report of r3, on their own placed databases, in a separate session.

2 Cause
=======

Three things made up the figure of 0.712.

The report counted the cells of a row that it left out. The box ends at the
dense store's halo (y 1,310.56 um), inside the row from 1,307.88 to
1,311.66 um. That row's area was dropped, because it crosses the box, while
the cells whose origin lay in it were counted, and cells in the row that
crosses a window's lower edge were counted in the window above. The top
windows therefore divided the cells of a 32.75 um band by 26.46 um of rows.
In the densest window of t3 (x 1,068 to 1,118 um), 261 of the 941 um2 of
cells had their origin in the dropped row. Counted by centres on the same
grid, the densest window of t3's box is 0.579 (grt-0945 0.581), and on
sliding windows 0.676 at (533, 873) um (grt-0945 0.647). The bank block's
move therefore cost at most about 0.03, and the rest of the step from 0.603
to 0.712 came from the report.

The limit did not cover the ECO site. The placer put the selector
(``u_peel_sched.u_select``, state register at x 406 to 743 um, y 380 to
422 um), the ripple queue and part of the tuple generator below the
row-degree store, about 300 um south of the limited box, where nothing held
the density under the placer's target of 0.60. Within 75 um of the selector's
state register the densest window was 0.695 in t3. The strip east of the dense
store and the channel between the adjacency stores were not limited either,
and held windows of up to 0.68 and 0.74.

The dense windows are scheduler flops against SRAM pin edges and the flops'
own logic. In the densest window of t3, 74% of the cell area was scan flops
of ``u_peel_sched`` (``subst_buffer``, ``u_front.ctx_mask`` and
``u_front.word_slot``, ``map_buffer``, ``u_service.entry_index``), 13% logic,
8% buffers of the trees built before global placement, 3% buffers from
synthesis and 2% tie cells, with no clock gate or repair buffer. The partial
blockage only steers bin density in global placement, and the placer lets
bins beside SRAM pins run over its target. The resizer adds little at this stage: the mean of the
box went from 0.411 to 0.414 between global placement and the resized
database, and its densest window from 0.647 to 0.676. The clock tree, hold
repair and the antenna cells of global route add far more (section 4).

3 Fix
=====

The changes are listed by file in the next table.

=========================  ==================================================================
File                       Change
=========================  ==================================================================
flow/tapcell.tcl           Scheduler limit over the west half in six boxes around the macros
                           and halos: between the row-degree and dense stores, east of the
                           dense store up to the register block, west, south and east of the
                           row-degree store down to the core's south edge, and the channel
                           between the adjacency stores. Scheduler and register limits at
                           65% instead of 80%. Every limited box is written by region to
                           ``density_regions.txt``
density_release.tcl        Lifts the partial blockages only, and stops with FLW-950 when
                           their count differs from the file
flow/report_place.tcl      Windows of 50 um at every 2 um, grouped by region, rows and cells
                           counted by their centres, with the place and the cell kinds of
                           the densest window
=========================  ==================================================================

The channel box went in with r3 because r1 and r2 pushed the list flops into
it (its densest window rose from 0.737 in t3 to 0.815 and 0.823). The
register block's limit moved with the scheduler's, since both boxes are set
by one value.

4 Results
=========

Slack is at the slow corner with estimated parasitics. Densities are the
report of r3 on each run's ``3_4_place_resized.odb``, except the line marked
as the old report. The placed figures are given in the next table.

===============================================  =============  =============  =============  =============
Figure                                           t3             r1             r2             r3
===============================================  =============  =============  =============  =============
Limit, boxes in the scheduler region             80%, 1         75%, 5         70%, 5         65%, 6
WNS after repair_design (ns)                     -2.006         -2.714         -2.237         -2.951
WNS clk_core, func mode, placed (ns)             +0.005         +0.008         +0.011         +0.010
TNS, placed (ns)                                 0.000          0.000          0.000          0.000
WNS clk_fab, placed (ns)                         +2.993         +2.743         +3.002         +2.322
Placed cells, tie cells                          64,150, 4,797  64,222, 4,874  64,289, 4,934  64,403, 4,980
Old box, old report, highest                     0.712          0.691          0.614          0.543
Old box, highest                                 0.676          0.613          0.600          0.540
Scheduler region, highest                        0.776          0.745          0.794          0.552
Scheduler region, 95th percentile                0.596          0.490          0.465          0.426
Within 75 um of the selector state, highest      0.695          0.552          0.494          0.482
Channel between the adjacency stores, highest    0.737          0.815          0.823          0.575
Register block box, highest                      0.639          0.589          0.585          0.556
Floorplan check                                  not run        19 of 19       not run        19 of 19
===============================================  =============  =============  =============  =============

The lines of r3's placed report are::

    Local density, scheduler region (6 boxes, limit 65%): 398660 windows, mean 0.329, 95th percentile 0.426, highest 0.552 at (1264, 701) to (1314, 751)
      cells of the densest window: flops 72%, logic 16%, buffers and inverters 12%, tie cells 0%, clock gates 0%
    Local density, registers region (1 boxes, limit 65%): 57834 windows, mean 0.217, 95th percentile 0.408, highest 0.556 at (862, 1591) to (912, 1641)

Global route of r3 ended without overflow. It took 10 extra iterations (t3 9),
and at the fifth 581 gcells overflowed (t3 458), in the same area around the
dense store and the row list (x 0 to 800 um, y 1,200 to 1,600 um). One was
left at the tenth. Its final lines were::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          557321        236588           42.45%             0 /  0 /  0
    Metal3          824421        392273           47.58%             0 /  0 /  0
    Metal4          844494        122035           14.45%             0 /  0 /  0
    Metal5          995858        191935           19.27%             0 /  0 /  0
    Total          3222094        942831           29.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8340508 um

The wirelength is 2.0% above t3's 8,178,033 um. The density at later stages
is given in the next table. t3's tree and route came from an older clock
tree and no repair after global route, so its later lines compare only in
kind.

=====================  ==========================  ==========================  ==========================
Stage                  Scheduler region, t3, r3    Old box, t3, r3             Selector, t3, r3
=====================  ==========================  ==========================  ==========================
Placed, resized        0.776, 0.552                0.676, 0.540                0.695, 0.482
Detailed placement     0.876, 0.634                0.628, 0.594                0.688, 0.527
Clock tree             0.993, 0.820                0.829, 0.642                0.743, 0.572
Global route           1.050, 0.963                0.877, 0.702                0.743, 0.572
=====================  ==========================  ==========================  ==========================

In r3, legalization takes the densest window to the lower edge of the
channel between the adjacency stores (0.634), the tree to the same place
(0.820) and global route, with its hold buffers and antenna cells, to the
row-degree store's pin edge (0.963 at (416, 707)). Around the selector the
densest window stays at 0.572 through global route.

5 What failed or went unchecked
===============================

* Setup at global route is worse. After the tree r3 reads +0.005 ns of setup
  and +0.050 ns of hold. On global-route parasitics, setup is -1.155 ns over
  269 endpoints before the incremental repair and -0.715 ns over 3 after it
  (RSZ-0062), and the stage's metrics read -0.896 ns and -1.48 ns of TNS.
  The worst path ends at ``u_peel_sched.list_addr[1]``, which r3 places in
  the channel between the adjacency stores (y 1,656 um), so its
  last gate drives 0.32 pF from y 850 um (2.05 ns). In t3 that flop sat
  beside its logic (y 900 um). No run placed the old limits with the flow of
  3bd8973, so how much of this comes from the limits and how much from the
  newer clock tree is not known. With t3's placement, the repair of that
  flow is recorded as reaching +0.001 ns.
* The figure of 0.60 holds at the resized placement, where the report runs,
  but not after legalization (0.634), the tree or global route in the whole
  region. The report reads global placement positions, in which cells can
  still lie in a halo and are not counted until legalization moves them into
  the rows beside it. The ECO site itself stays below 0.60.
* The register block's own cells are not in its box. ``u_reg_ahb`` is placed
  in the engine band (x 1,750 to 2,020 um, y 570 to 680 um), and within 75 um
  of its limit field the densest window is 0.741 in r3 (0.753 in t3) and
  0.837 after global route. No limit covers it.
* Only one value was tried at each step, and the channel box and 65% went in
  together, so their separate effects are not known. r2 was not checked
  against the floorplan script.
* The density section took 17 s on r3's database in a separate session. The
  report no longer prints the old figure, so the old-report line above comes
  from a separate script with the old counting.
* Sharing puts 183 more tie cells on flop resets in r3 than in t3, since the
  spread flops form smaller groups.
* No early sign-off run, leaf-slot count, detailed route or sign-off was run
  on r3.

6 Decision
==========

The changes were not taken into the flow. Setup at global route after the
repair was -0.715 ns against -0.31 ns for the same flow on the old limits
(run signoff-1400), and the region rose above 0.60 again after legalization
and the tree. The edited ``flow/tapcell.tcl``, ``flow/density_release.tcl``
and ``flow/report_place.tcl`` stay in the run's folder as a patch. The
finding that the old report cut a row at the box's top edge, and that the
consistent figure for run grt-1151 is 0.579 (0.676 with windows slid every
2 um), stands, and the row ``eco_density`` in ``signoff/pending`` quotes it.
