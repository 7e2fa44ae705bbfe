=============================================================
Run grt-0814: room for the ECO held by fillers at the sites
=============================================================

1 Runs
======

The run placed the block again from detailed placement on, through the clock
tree and global route, with three threads and explicit ORFS targets
(``do-3_5_place_dp`` to ``do-5_1_grt``). Trials t2 to t4 started from the
resized database of the reference, so that they differ from it only by the
change. The reference is the whole run of commit 547290e that started at
08:10 with eight threads, from the same inputs and without the change. Trial
t1 placed again from ``do-3_1_place_gp_skip_io`` on the floorplan of run
route-0350. The trials are listed in the next table.

=====  ==========  ======================================================================
Trial  Commit      Content
=====  ==========  ======================================================================
t1     547290e     Density limits of 60% and 50% over the sites as found in a first global
                   placement, stopped after global placement (not committed)
t2     77b46b4     Flops within 75 um of the sites padded to a fill of 0.55, the padding
                   held by locked fillers
t3     0501eba     Every cell within 100 um of the sites padded to a fill of 0.55, except
                   cells on the worst path of an endpoint within 1.0 ns of setup
t4     0501eba     As t3, except every cell with a pin within 1.0 ns of setup, stopped
                   after detailed placement (not committed)
t5     0501eba     The tree stage on t3's placement with ``CTS_BUF_LIST`` set to
                   ``sg13g2_buf_4 sg13g2_buf_8`` on the command line
=====  ==========  ======================================================================

The commit after 0501eba differs from what t3 ran only in a comment.

2 Cause
=======

The reference reads 0.690 and 0.759 after detailed placement, 0.734 and 0.893
after the tree and 0.735 and 0.893 at global route (scheduler region and
register block). Two things make up these figures.

The placer fills both sites to its own target. The flow's density limits of
80% lie where the floorplan table puts the units (scheduler from y 743 um up,
registers from x 852 to 1,405 um), but the placer takes the selector to
x 18 to 280 um, y 344 to 666 um, and the AHB register block into the engine
band at x 1,499 to 1,831 um, y 626 to 697 um. Neither site is limited. The
densest scheduler windows hold the selector's own flops (27 flops in the
window at (120, 563) um), and the register block's mean is 0.60 over its
whole box.

Every later stage legalizes its cells into the room that is left beside its
sinks. In route-0350 the tree builder put 80 ``clk_fab`` buffers (all
``sg13g2_buf_16``, 45.4 um2 each) into the register block's box, 16% of the
area of its densest window, and the leaf and repair buffers added 0.04 in the
scheduler region.

A density limit over the sites does not serve, because a limit over a fixed
box moves the unit instead. In t1 the limits were placed
over the registers of a first placement, widened by 100 um, and the stage's
placement then started again with them. The selector's registers spread past
the box's east edge and the register block's moved up to 230 um south, out
of its box, which left the densest windows outside the limits::

    scheduler  site u_peel_sched.u_select.* (230 registers), box (17.8, 252.1) to (468.6, 777.9) um: ... highest 0.904
    registers  site u_reg_ahb.* (88 registers), box (1611.6, 346.0) to (1983.7, 717.3) um: ... highest 0.725

An incremental placement with the limits, started from the finished
placement, changed nothing, because the placer skips its incremental mode
when every cell is placed. The placer does not read padding of single
instances either (a test on the placement database showed the same movable
area with and without it), so the room cannot be made in global placement
and carried along with the cells.

3 Fix
=====

``flow/site_room.tcl`` runs ahead of detailed placement
(``PRE_DETAIL_PLACE_TCL``). It finds each site as the measure does, from the
registers of ``u_peel_sched.u_select`` and ``u_reg_ahb`` on the resized
placement, and widens it by ``SITE_ROOM_REACH`` (100 um). Every standard cell
inside is padded to 1 / ``SITE_ROOM_FILL`` (0.55) of its width and the block
is legalized once. Cells on the worst path of an endpoint with less than
``SITE_ROOM_MARGIN`` (1.0 ns) of setup at placement, clock gates and fixed
cells are not padded, so that the near paths stay compact. Each padding is
then filled with locked ``sg13g2_fill_*`` cells and the padding is cleared.
The stage's own legalization, the tree, its repair and global routing cannot
move into a locked filler, so the room stays where it was made. The measure
of the specification leaves fillers out, because the ECO takes their place,
so the room counts as free.

In t3, 5,503 cells were padded, 3,001 cells of the block lay on the near
paths, and 21,076 fillers hold 97,972 um2. Legalization moved cells by
6.9 um on average (reference 4.5 um) and raised the legalized HPWL by 3.7%
(5,893,616 against 5,684,330 um).

4 Results
=========

Densities are those of ``make eco-density`` on each database. The densest
window of each site is given in the next table.

=====================  ============  ============  ============  ============
Database               Reference     t1            t2            t3
=====================  ============  ============  ============  ============
Global placement       n/a           0.904, 0.725  n/a           n/a
Placed and resized     0.673, 0.749  n/a           as reference  as reference
Detailed placement     0.690, 0.759  n/a           0.638, 0.729  0.592, 0.583
Clock tree             0.734, 0.893  n/a           0.657, 0.758  0.591, 0.583
Global route           0.735, 0.893  n/a           0.672, 0.758  0.593, 0.583
=====================  ============  ============  ============  ============

In t2 the padded flops held their room, but the logic and buffers between
them filled the windows (the densest scheduler window at detailed placement
held 45% logic and 27% buffers), and the register block's mean stayed at
0.57. In t3 the clock tree added nothing to either site, because the tree's
buffers found no free site there. The 82 buffers of the ``clk_fab`` builder
were legalized south of the register block (median y 484 um against 643 um
in the reference), and none lies in its box. The densest window of t3 at
global route lies at the core's west edge::

    scheduler  site u_peel_sched.u_select.* (230 registers), box (17.8, 290.2) to (352.9, 722.8) um: 25638 windows, mean 0.378, 95th percentile 0.529, highest 0.593, 0 over 0.60  pass
        0.593 at (20, 525) to (70, 575), rows 2500 um2: flops 18%, logic 22%, buffers 60%
    registers  site u_reg_ahb.* (88 registers), box (1440.9, 566.1) to (1893.7, 749.3) um: 15368 windows, mean 0.512, 95th percentile 0.545, highest 0.583, 0 over 0.60  pass
        0.583 at (1862, 677) to (1912, 727), rows 1309 um2: flops 89%, buffers 11%
    eco_density: PASS

Timing at the slow corner is given in the next table. The repair lines are
the last lines of each stage's own repair, and the metrics are those of the
global-route stage after its incremental route.

=========================================  ==================  ==================  ==================
Figure                                     Reference           t2                  t3
=========================================  ==================  ==================  ==================
Setup and hold after the tree's repair     -0.031, +0.050      +0.004, +0.050      -0.187, +0.050
Setup before the global-route repair       -1.376              -0.903              -0.646
Setup and hold after it                    -0.083, +0.027      +0.002, +0.050      +0.017, +0.050
Setup WNS, TNS, endpoints (metrics)        -0.114, -0.138, 7   -0.093, -0.673, 17  -0.101, -0.176, 6
Hold WNS, TNS (metrics)                    -0.502, -31.61      -0.153, -7.31       -0.859, -52.33
Global route wirelength (um)               8,418,434           8,485,372           8,787,362
Overflow, usage                            0, 27.50%           0, 27.68%           0, 28.71%
Antenna diodes                             317                 302                 315
Standard cells                             76,577              76,603              76,468
=========================================  ==================  ==================  ==================

After the tree, t3's worst path ran from ``u_peel_sched.u_select.state[0]``
to ``u_peel_sched.list_addr[6]``. The padded legalization had moved that
register 145 um west (x 180 to 35 um), because its 0.43 ns path at placement
was not the worst path of its endpoint. The global-route repair recovered it.
The hold miss of the metrics lies on a scan shift path into
``u_egress.m_axis_tdata[51]`` behind the egress output gate, outside both
sites, and the reference misses on the same kind of path
(``m_axis_tdata[3]``, -0.502 ns). The leaf-slot count on t3's global-route
database finds 35 free ungated ``clk_core`` slots near the selector's state
register (reference 15, 12 needed) and 7 ungated and 27 gated ``clk_fab``
slots (reference 8 and 24, 4 needed).

The room costs the clock trees, because their buffers are legalized outside
it. The clock tree report on the global-route databases, with global-route
estimates, gives the figures in the next table (slow corner, ``func``).

==============================  ==================  ==================
Clock, figure (ns)              Reference           t3
==============================  ==================  ==================
``clk_core`` insertion, skew    3.781, 1.473        3.955, 1.521
``clk_fab`` insertion, skew     2.165, 0.057        2.825, 0.274
==============================  ==================  ==================

In t3 the ``clk_fab`` leaves take 0.822 ns to the latest register (reference
0.744 ns) and its balance pads 0.877 ns (0.378 ns). Both trees already miss
the report's ``clk_core`` limits in the reference.

On placement estimates after the tree, ``clk_fab`` reads 1.933 ns of
insertion and 0.057 ns of skew in the reference and 2.499 ns and 0.197 ns in
t3. With the builder's buffers limited to ``buf_4`` and ``buf_8`` (t5) it
reads 2.483 ns and 0.126 ns, with the same densities (0.591 and 0.583) and the
same setup after the tree's repair (-0.187 ns). Its buffers still stand south
of the block (median y 537 um), so smaller buffers halve the added skew but
not the insertion.

5 What failed or went unchecked
===============================

* The measure holds at global route only. Detailed routing, the routing hook,
  the final database and the sign-off were not run. The routing hook
  (``route_eco.tcl``) calls ``remove_fillers`` before its repairs, which also
  removes the locked fillers, so its setup, hold and design-rule buffers can
  be legalized into the room. The final figure is therefore not known.
* The near-path test covers only the worst path of each endpoint, which let
  the selector's state register move 145 um and cost 0.156 ns of setup after
  the tree. Trial t4 kept every cell with a pin within 1.0 ns of setup in
  place instead (762 cells in the sites, 4,776 padded, 60,897 um2 of
  fillers). That left the flop clusters themselves unpadded, and detailed
  placement read 0.671 and 0.727, so t4 was stopped there. A margin between
  the two tests was not tried.
* The ``clk_fab`` tree's skew rose from 0.057 to 0.274 ns and its insertion
  by 0.66 ns, because its 82 buffers stand south of the register block. The
  sign-off's port skew check on the AHB ports (300 ps) was not run. Smaller
  builder buffers (t5) were tried at the tree stage only, and room left for
  the tree's buffers was not tried.
* Hold after the incremental route is 0.357 ns worse than the reference on a
  scan shift path outside the sites. The routing hook repairs hold on
  extracted parasitics, but that was not run.
* The wirelength at global route rose by 4.4%, and routing congestion away
  from the sites was not inspected.
* The reference ran with eight threads and the trials with three, from the
  reference's own resized database. Trial t1 ran on the floorplan of run
  route-0350, whose resized database reads 0.730 in the register block
  against the reference's 0.749.
* Only one fill (0.55), reach (100 um) and margin (1.0 ns) were run. The
  clock tree report ran on global-route estimates only. The scan shift
  simulation and the four-state check were not run, and the floorplan check
  was not run again, since the resized database is the reference's.
  ``CTS_BUF_DISTANCE`` was not changed.

The logs and databases of the trials are under ``build/t1`` to ``build/t5``
of the run's folder, and the reference's under its own folder.

6 Decision
==========

The change of commit 0501eba is adopted. It keeps both sites at or below 0.60
from detailed placement through global route, and setup after the global-route
repair (+0.017 ns) and in the stage's metrics (-0.101 ns) is no worse than the
reference's (-0.083 ns and -0.114 ns). Its costs are the ``clk_fab`` skew and
insertion above, 4.4% of wirelength and the hold of the incremental route,
and the routing hook still frees the room. The ``eco_density`` row stays in
``signoff/pending`` until a routed run measures the final database.

7 Whole run
===========

The change was in whole run signoff-1004 (commit b24c1a5) together with the
trim of run cts-0907. There the column-list address path, whose cells the
script leaves unpadded, ran 0.36 ns longer in its data part than in run
signoff-0810 without the room (7.02 against 6.66 ns on placement estimates),
and setup read -0.494 ns at global route. The run was stopped in routing, and
commit bfe9b2f took the script out of the flow, so the third attempt at the
density limit is recorded as not adopted. The ECO of run eco-0843 fitted 333
cells with none moved on a base without this room.
