===========================================================
Run grt-1502: register block at its pins, and spare islands
===========================================================

1 Runs
======

In run signoff-2325 the placer drew all 88 registers of ``u_reg_ahb`` into
the engine band, about 1.3 mm from the AHB pins, and its box (its registers
widened by 50 um) at (1,442, 574) to (1,888, 749) um reached 0.893 local
density at global route. The flow now holds the register
block and the fabric side of the crossing in a box at the north edge and
inserts spare islands after global placement (specification sections 10.8
and 10.9). Four runs were made, each from synthesis through global route at
8 threads. The first reused the synthesis and floorplan of the checkout, the
other three started from a clean clone of the commit named. They are listed
in the next table.

==========  ========  ==================================================================
Run         Commit    Content
==========  ========  ==================================================================
grt-1304    4c83b54-  Box at fill 0.40, islands on five rows two apart (the state before
                      that commit, which set 0.36 and the spread islands)
grt-1345    656051f   Box at fill 0.32, fabric tree buffers given, rebuffer chains removed
                      after the clock tree's setup pass, islands spread in the two
                      limited regions
grt-1426    ebd9f93   Keep-out 50 um below the box, CTS_BUF_LIST without sg13g2_buf_16
grt-1502    7ac321e   Root and leaf buffers of the fabric tree sg13g2_buf_8, box at fill
                      0.28
==========  ========  ==================================================================

2 Causes and fixes
==================

A fence region (``dbRegion``, ``dbGroup``) was tried first on the placed
database of run signoff-2325. The global placer counted the fixed area of the
whole die against the region::

    [INFO GPL-0015] Region area:                 50135.501 um^2
    [INFO GPL-0017] Fixed instances area:       2846895.206 um^2
    [INFO GPL-0019] Utilization:                    -0.795 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The members are therefore placed by the hook and fixed for both global
placements. Without a blockage over the box the placer filled the free area
around the held members to its target, and the box reached 0.83 at global
placement in a trial before run grt-1304. A partial blockage at 1% keeps other
cells out.

In run grt-1304 global route lost 0.45 ns of setup through 30 ``sg13g2_buf_1``
(``rebuffer20596`` to ``rebuffer20626``) that the clock tree stage's setup
repair had strung one behind another within 20 um on the path from
``u_peel_sched.u_front.stage_column[4][6]`` to ``flip_valid``. The chain
removal of the placed report now also follows that pass
(``flow/rebuffer_chains.tcl``). It took out 44, 47 and 83 buffers in the later
runs.

The register block's density rose from 0.559 placed to 0.747 after the clock
tree in run grt-1304, with 24 to 29% buffers in the densest windows. The tree
builder had used ``sg13g2_buf_16`` for all 95 fabric clock buffers. In run
grt-1345 ``CTS_TREE_BUF`` gave 38 inner buffers ``sg13g2_buf_8``, but the 49
leaves stayed ``sg13g2_buf_16``. A list without that cell changed nothing
(run grt-1426). A tree-builder trial on the placed database of run grt-1426
showed that the leaves take the root buffer::

    -root_buf sg13g2_buf_8:                    16 clkbuf_N_N__f_clk_fab_tap_registers_regs sg13g2_buf_8
    -sink_clustering_buffer sg13g2_buf_4:      16 clkbuf_N_N__f_clk_fab_tap_registers_regs sg13g2_buf_16

so run grt-1502 sets both to ``sg13g2_buf_8``. In run grt-1345 the second
window over the limit lay below the box, where the core side of the crossing
gathered against its lower edge, and the blockage now reaches 50 um below it.
In run grt-1426 the last window over the limit, 0.638, held the result
registers of ``u_cdc`` at the box's west end with their ``sg13g2_buf_16``
leaves, and the fill went from 0.32 to 0.28.

3 Figures
=========

The figures of the four runs and of run signoff-2325 are compared in the
next table. Setup, TNS and hold are the global route stage's own report.
Local density is ``make eco-density`` on the database named. AHB slack and the
latest ``clk_fab`` register are on placement estimates of the global-routed
database at the slow corner in the ``func`` mode (hold at the fast corner),
and the ``clk_fab`` mean is the clock stage's own report at global route.

====================================  ============  ========  ========  ========  ========
Item                                  signoff-2325  grt-1304  grt-1345  grt-1426  grt-1502
====================================  ============  ========  ========  ========  ========
Overflow at global route              0             0         0         0         0
Wirelength (mm)                       8,393         8,154     8,183     8,236     8,228
Setup at global route (ns)            -0.06         -0.45     -0.09     -0.17     -0.27
TNS at global route (ns)              -0.18         -0.64     -1.55     -0.89     -2.15
Hold violations at global route       0             0         0         0         0
Register block, detailed placement    0.759         0.624     0.545     0.499     0.478
Register block, clock tree            0.893         0.747     0.620     0.638     0.522
Register block, global route          0.893         0.747     0.620     0.638     0.522
Scheduler region, global route        0.734         0.763     0.737     0.744     0.736
AHB inputs, setup (ns)                +3.47         +3.81     +2.79     +2.89     +3.46
AHB outputs, setup (ns)               +2.59         +3.63     +3.66     +3.72     +3.24
AHB inputs, hold at fast (ns)         +0.37         +0.09     +0.09     +0.10     +0.08
clk_fab latest register (ns)          1.888         1.390     1.408     1.419     1.344
clk_fab mean at global route (ns)     2.194         1.369     1.389     1.388     1.394
Spare islands                         0             53        53        54        53
Islands, register block               0             4         4         4         4
Islands, scheduler region             0             4         5         3         3
Spare cells and ties                  0             1,431     1,431     1,458     1,431
Placed cells at global route          76,430        77,556    77,571    77,669    77,573
====================================  ============  ========  ========  ========  ========

In run grt-1502 the box holds 848 members (258 fabric registers and clock
gates, 590 gates, 22,460 um2) in (852.5, 1,825.7) to (1,405.0, 1,973.2) um.
The register block's densest window is 0.522 at (1,302, 1,867) um, with 58%
flops, 17% logic and 24% buffers. ``make spares`` passes on its
``5_1_grt.odb``: 1,060 spares (1.37% of 77,573 placed cells) and 371 ties,
the register block's islands 2.5 to 17.8 um from a register and 11.0 to
36.0 um from an ungated ``clk_fab`` leaf with a free slot, with 7 to 12 free
slots within 150 um. ``scripts/leaf_slots.tcl`` passes on the same database
with 4 ungated ``clk_fab`` slots within 50 um of ``u_reg_ahb.reg_limit``
(8 in signoff-2325, 4 needed) and 21 on ``clk_core`` (15, 12 needed).

The placed picture of run grt-1502 shows the register block as a strip along
the north edge between the adjacency stores and the bank block, the keep-out
below it and the islands in the open areas (``flow/layout_image.tcl`` at
900 pixels on ``5_1_grt.odb``).

.. image:: img/grt-1502.png

4 Routed database
=================

The global-routed database of run grt-1502 was taken on through detailed
routing, the routing hook's rounds, fill and the final report at 8 threads
(run route-1536, 1 hour 21 minutes). Its figures are compared with run
signoff-2325 in the next table. Timing is the routing hook's last round on
the flow's own extraction, which the sign-off did not check here.

====================================  ============  ===========
Item                                  signoff-2325  route-1536
====================================  ============  ===========
Router violations                     0             0
Setup after the hook, slow (ns)       +0.302        +0.209
Hold after the hook, fast (ns)        +0.050        +0.050
Register block, final                 0.893         0.522
Scheduler region, final               0.734         0.739
Cells without fillers                 76,722        77,827
====================================  ============  ===========

``make spares`` passes on its ``6_final.odb`` with the same 53 islands, all
1,431 cells in place on their tie nets and the same distances as at global
route, so the spares survive repair, the clock tree, antenna repair, the
routing hook and fill. ``make eco-density`` passes for the register block
(0.522) and fails for the scheduler region, and ``scripts/leaf_slots.tcl``
passes (4 ungated ``clk_fab`` slots, 21 on ``clk_core``).

5 Open and unchecked
====================

Hold at the AHB inputs falls from +0.37 ns to about +0.09 ns, because the
fabric clock now arrives about 0.5 ns earlier. It stays met.

Setup at global route is 0.03 to 0.21 ns worse than in run signoff-2325 in
the three runs without the chain, on scheduler paths (grt-1502:
``u_peel_sched.u_select.state[2]`` to ``list_addr[1]``). The selector's
registers spread over (18, 192) to (756, 545) um against (18, 290) to (339,
719) um in run signoff-2325. The routing hook closed it on the flow's own
extraction (section 4). The scheduler region stays over 0.60, as it was.
The scan checks of the checkout take the spare flops for scan flops off
every chain (``check_floorplan.py`` fails ``scan enable`` and ``scan chains``
with 106 flops on the placed databases of runs grt-1304 and grt-1502), until
they read the spare list. ``signoff run --early`` on both passes (3 of 3).
The sign-off, the scan shift simulation and the ECO stage were not run on
these databases.
