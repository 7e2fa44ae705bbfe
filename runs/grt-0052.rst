=========================================================
Run grt-0052: room for the ECO by padding at every stage
=========================================================

1 Runs
======

``make flow-floorplan`` and ``make flow-place`` ran first with the flow of
commit 2ba2909 in a clean clone, at three threads. The runs then restarted
the placement stages from that floorplan with the explicit ORFS targets
(``do-3_3_place_gp`` on, ``do-3_5_place_dp`` on for grt-0133), because
``flow/config.mk`` had changed since. The
unpadded placement matches run signoff-1951 (same final HPWL of global
placement, 5,387,600 um, and the same slack after the placement repair), so
signoff-1951 is the reference. The runs are listed in the next table.

=========  ==========  ===================================================================
Run        Commit      Content
=========  ==========  ===================================================================
grt-0043   925849e-    Padding and reserved row ends of ``flow/eco_room.tcl`` at a placer
                       target of 0.60, stopped in the setup repair of the resize stage
grt-0052   925849e     The same at a placer target of 0.52, through global route
grt-0133   925849e     As grt-0052 from its resized database, with ``flow/eco_room.tcl``
                       also as the hook after detailed placement (not committed)
=========  ==========  ===================================================================

The minus sign means that grt-0043 ran with the placer target of 2ba2909
(0.60). Commit 925849e differs from what ran only in comments.

2 Cause
=======

The densest windows of run signoff-1951 are scan flops. In the scheduler
region the window at (140, 681) um holds flops of ``u_peel_sched.u_walk``
(63% of its cell area) and of the selector (15%), the one at (138, 585) um the
selector's own counters and ``select_init_row``, and the one at (558, 403) um
the scheduler's ``hint_row``, ``remain_row`` and ``scan_probe_row`` arrays. In
the register block the flops of ``u_cdc`` (38 to 53%), ``u_ctrl`` (30 to 41%)
and ``u_reg_ahb`` (26 to 35%) share the densest windows. The global placer
stops at 10% overflow of its target of 0.60, and such flop clusters reach
0.682 and 0.731 in the placed and resized database. The later stages add the
share given in the next table, read from the densest window of each stage.

=====================  ======================  ======================  ===============================================
Database               Scheduler region        Register block          Added there
=====================  ======================  ======================  ===============================================
Detailed placement     0.690                   0.710                   Legalization of the placed and resized cells
Clock tree             0.735                   0.848                   Leaf and tap buffers (``clk_core_tap_scheduler``
                                                                       5 to 8%), and in the register block the
                                                                       ``clk_fab`` tree of the stage's builder with a
                                                                       buffer every 60 um (buffers 4% before, 30% after)
Global route           0.745                   0.848                   Hold buffers, delay cells and antenna diodes
=====================  ======================  ======================  ===============================================

Nothing held the room after global placement, because every stage legalizes
the cells that it adds into the nearest free sites.

3 Fix
=====

Every cell within 110 um of the registers of either unit is padded to
1 / 0.52 of its width, so that no row there fills beyond 0.52, and legalized.
The legalizer keeps padding only in its own session, and the database does
not hold it. Padding is therefore set again and the block legalized again
after global placement (``density_release.tcl``), at the start of the tree's
repair hook (``clock_finish.tcl``) and ahead of global routing
(``sram_antenna.tcl``), each time over the cells present, clock and repair
buffers included. A row end beside a macro halo within the same reach is
reserved over 12 um by a hard blockage, because padding may hang past a row's
end. In a trial at a fill of 0.55 on signoff-1951's resized database, a window over
row pieces 26 um long beside a halo read 0.621, with one flop (16.8 um) in
nearly every row. The reservation is lifted ahead of fill
(``route_fill.tcl``). Detailed placement keeps no padding, because
``improve_placement`` broke it on two cells in the same trial and
``check_placement`` then stopped the stage (DPL-0033). The routing hook is not
padded either. It locks the old cells while it legalizes, and a padding set
after routing could reach cells that cannot move, so that its closing
``check_placement`` could fail. This was not tried.

In run grt-0043, at the placer's target of 0.60, the padded legalization moved
4,520 cells by more than 50 um and 2,340 by more than 100 um (263 um at most),
and the HPWL rose by 20% (5,390,120 to 6,446,366 um). After repair_design the
worst setup slack was -11.169 ns with -2,292 ns of TNS (signoff-1951: -1.618 ns
and -22.7 ns), and after 380 iterations the setup repair still read -1.739 ns
over 1,414 endpoints. It was stopped there. Run grt-0052 lowered the placer's
target to 0.52 so that the padding only flattens local peaks.

4 Results
=========

Densities are those of ``make eco-density`` on a copy of each database with
the reservation lifted, as the fill hook does. The figure with the
reservation still in place, which ``eco-density`` reads as blocked row area,
is given in parentheses. The densest windows are given in the next table.

=====================  ==============  ==============  ======================  ======================
Database               signoff-1951    signoff-1951    grt-0052                grt-0052
                       scheduler       registers       scheduler               registers
=====================  ==============  ==============  ======================  ======================
Global placement,      n/a             n/a             0.554                   0.554
padded and legalized
Detailed placement     0.690           0.710           0.621 (0.626)           0.626 (0.626)
Clock tree             0.735           0.848           0.570 (0.621)           0.555 (0.555)
Global route           0.745           0.848           0.567 (0.602)           0.555 (0.555)
=====================  ==============  ==============  ======================  ======================

After detailed placement the resizer's 708 buffers and the unpadded
legalization and ``improve_placement`` of that stage raise both regions over
the limit, and the clock tree's padded legalization brings them back. The
global-route database with the fill hook applied, fillers placed and
``check_placement`` passed, also reads 0.567 and 0.555. Timing and routing
are compared in the next table. Setup and hold are the stage's metrics after
its repair.

=====================================  ================  ================
Figure                                 signoff-1951      grt-0052
=====================================  ================  ================
Global placement HPWL (um)             5,387,600         5,932,166
Setup after placement repair (ns)      +0.020, TNS 0     +0.002, TNS 0
Setup and hold after the tree (ns)     -0.238, +0.050    -0.176, +0.050
Setup TNS after the tree (ns)          -0.238            -2.210
Global route wirelength (um)           8,217,309         9,776,505
Extra iterations, overflow             11, 0             18, 0
Setup WNS at global route (ns)         -0.239            -1.054
Setup TNS at global route (ns)         -1.407            -56.144
Setup endpoints failing                26                147
Hold WNS and TNS at global route (ns)  -0.031, -0.271    +0.027, 0
Antenna diodes                         320               445
Standard cells                         75,444            76,136
=====================================  ================  ================

The global route's own setup repair started at -5.374 ns over 271 endpoints
(signoff-1951: -0.751 ns over 435) and ended at -0.503 ns with RSZ-0062. On
the global-route database with placement estimates at the slow corner in the
``func`` mode the worst path reads::

    slack -1.319  u_peel_sched.u_select.state[1]$_DFFE_PN0P_/Q -> u_peel_sched.u_front.word_wait$_DFFE_PN0P_/D
         5.196  gain11140/A         (548, 438) sg13g2_buf_8
         6.658  rebuffer21123/A     (705, 389) sg13g2_buf_1
        10.365  rebuffer19515/A     (647, 348) sg13g2_buf_1
        12.090  u_peel_sched.u_front.word_wait$_DFFE_PN0P_/D  (855, 435)

It is the selector loop. From (705, 389) to (647, 348) um it runs through 17
rebuffers in series (16 ``buf_1`` and one ``buf_2``), laid back and forth between x 591 and 797 um,
which the setup repair after the tree strung one behind another
(``rebuffer21123`` comes from the repair at global route). The placement
stage removes such chains, and the later stages do not.

Run grt-0133 padded and legalized once more after detailed placement, so that
the tree is built on padded positions. Its densest windows read 0.563 and
0.553 after detailed placement, 0.566 and 0.556 after the tree and 0.554 and
0.556 at global route. The tree's own legalization still moved cells by
3.3 um on average (grt-0052 4.4 um), and at global route setup read -1.328 ns
with -52.1 ns of TNS over 109 endpoints and hold -0.288 ns with -5.48 ns of
TNS. The hook after detailed placement was therefore not kept.

5 What failed or went unchecked
===============================

* Setup at global route is lost: -1.054 ns and -56.1 ns of TNS against
  -0.239 ns and -1.41 ns. The flow was therefore not run further, and no
  detailed route, routing hook, final database or sign-off exists for these
  settings. Whether the routing hook in rounds recovers the loss, as it did
  from -0.728 ns in run route-2128, is not known.
* The measure passes at global route only. The final database was not
  built, and the cells that the routing hook adds are not padded.
* Detailed placement ends over the limit (0.621 and 0.626), because the
  stage is not padded. Padding it as well (grt-0133) cost hold and setup at
  global route.
* The lower placer target spreads the whole block. The global route wire
  grew by 19% and needed seven more extra iterations, and areas away from the
  ECO sites were not checked.
* Only one fill (0.52), reach (110 um) and band (12 um) were run through the
  flow, besides grt-0043. A trial at a fill of 0.55 on signoff-1951's
  resized database read 0.600 in a register-block window of flops alone, after
  detailed placement only. The chained rebuffers were not removed or
  prevented.
* On grt-0052's resized database the floorplan check passed (19 of 19) and
  the early sign-off run passed its three items (constrained, exceptions,
  sdc). On its global-route database the leaf-slot count finds 13 free
  ungated ``clk_core`` slots near the selector's state register (12 needed,
  17 on signoff-1951's global-route database) and 24 ``clk_fab`` slots
  (4 needed, 17). The clock tree report, the scan shift simulation and the
  four-state check were not run.

The logs and databases of grt-0052 and grt-0133 are under ``build/grt-0052``
and ``build/grt-0133`` of the run's folder.
