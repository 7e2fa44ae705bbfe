=====================================================================
Run cts-1323: clock tree with location taps and the flow's own leaves
=====================================================================

1 Runs
======

Every run starts from the placed database of run t3 (run record grt-1151),
copied with its logs into ``build/s3/cts/c1`` and ``build/s3/cts/c2`` with the
``4_*`` and ``5_*`` results removed. The hooks were first developed in a
scratch session of the stage's own steps (tree hook, tree builder, detailed
placement, long-wire cut, SRAM pins and balance, without timing repair) on the
same ``3_place.odb``, ten times (three of them stopped early), read at the
slow corner in func mode. Then the clock tree stage ran twice through the
flow from a snapshot of the checkout with the new hooks, and each tree went
on through ``4_cts`` and global route with ``SKIP_INCREMENTAL_REPAIR=1``. The
runs are listed in the next table.

=====  =============================================================  =========
Run    Content                                                        Threads
=====  =============================================================  =========
c1     New ``clock_tree.tcl``, ``clock_finish.tcl`` and ``cts.mk``     4, then 3
c2     As c1, with the tree builder's buffer distance at 60 um         3
=====  =============================================================  =========

The clock figures come from ``scripts/clock_tree_report.py --placement`` on
``4_cts.odb``, that is on placement estimates of the wires. The figures of t3
were read the same way from its own ``4_cts.odb``. Detailed routing,
extraction and sign-off were not run.

2 Cause
=======

The latency of t3's latest register at the slow corner is split by level in
the next table, together with the mean over all 9,388 ``clk_core`` registers.

=====================================  ==========================  =========
Level                                  Latest register             Mean
=====================================  ==========================  =========
Entry buffer                           0.127                       0.127
Trunk, 5 stages 560 um apart           1.049                       1.049
H-tree                                 0.121                       0.373
Tree builder below taps and gates      0.830 (6 levels)            1.355
Clock gate                             0.210                       0.073
Long-wire buffers                      0.343                       0.171
Padding                                2.428 (21 buffers)          1.797
Wire to the register                   0.087                       0.003
Arrival                                5.194                       4.948
=====================================  ==========================  =========

The tree builder built each region's leaves from one tap, so its trees
covered the regions' whole spread. The scheduler tap's 4,771 sinks got a path
depth of 10 to 11, and the engine tap, which takes every unit not named in
the floorplan table, had registers from x 412 to 2,477 um and y 49 to
1,708 um. With a buffer every 200 um the tree builder spends about 0.65 ns
a millimetre, against 0.43 ns on the trunk. The H-tree branched at the
centroids of halved tap lists, so the engine branch ran east to
(2,292, 953), south to (2,183, 529) and back west to its tap at
(1,455, 964). Without the padding, t3's arrivals spread from about 2.0 to
4.6 ns, and the balance raised every branch to the latest arrival and about
0.55 ns beyond it. Its first buffer on a branch went in for any lag over
0.08 ns, with no check against the buffer's own delay, and its second pass
took the new latest arrival as its target. In the scratch sessions that
second pass alone raised the latest arrival by 0.06 to 0.07 ns. How the rest
of t3's overshoot arose was not traced.

3 Fix
=====

The changes are listed by file in the next table.

========================  ====================================================================
File                      Change
========================  ====================================================================
flow/clock_tree.tcl       Taps of each region on a grid of 400 um squares, at most 150
                          registers each: 88 for the regions and 102 below the wide
                          clock gates. H-tree grown per quadrant
                          from the centre, each group branching at the corner of its box
                          nearest the centre, so every path is as short as the Manhattan
                          distance. At most 8 loads and 1,120 um of wire on an H-tree net.
                          The last trunk stage split into four tap hubs and up to four gate
                          hubs, so the gates' pins get branches of their own. Wide gates
                          moved to the corner of their registers' inner box nearest the
                          centre, with taps of their own. Leaves of at most 6 registers on
                          ``sg13g2_buf_8``, at most 8 on a tap or middle buffer, built by
                          the hook. Trunk spacing 700 um. The tree builder grows only the
                          fabric clock.
flow/clock_finish.tcl     Long-wire cut at ``CLOCK_WIRE_LIMIT`` (1,000 um), above the trunk
                          spacing. Balance in one pass, a pad only while the lag left
                          exceeds three quarters of a pad's delay, and the gain read at the
                          branch's output.
flow/cts.mk               ``CLOCK_TRUNK_SPACING``, ``CLOCK_TAP_SIZE``, ``CLOCK_WIRE_LIMIT``,
                          and ``CTS_BUF_DISTANCE`` 60 um (c2)
========================  ====================================================================

The latest register of c1 at the slow corner is now a gated one::

    clk_core_trunk_3        0.881   last trunk stage
    clk_core_gates_se_hub   1.676   after 4 pads
    u_ctrl.u_config_gate    2.438
    clk_gate_1_driver       2.605
    clk_gate_1_tap_leaf     2.881   u_ctrl.cfg_repair_first[0] at 2.882

Over all registers the entry takes 0.129 ns on average, the trunk 0.752, the
H-tree 0.744, gates 0.073, taps and leaves 0.238 and padding 0.797.

4 Results
=========

The clock figures of t3 and of the new tree are given in the next table. Both
modes give the same figures, and c2 differs from c1 only in ``clk_fab``.

===============  =====================  =====================  =================  =================
Corner           clk_core insertion     clk_core skew          clk_fab insertion  clk_fab skew
                 t3, c1                 t3, c1                 t3, c2             t3, c2
===============  =====================  =====================  =================  =================
slow_1p08V_125C  5.194, 2.882           0.790, 0.259           1.922, 1.761       0.092, 0.029
typ_1p20V_25C    3.635, 2.114           0.499, 0.221           1.334, 1.255       0.065, 0.032
fast_1p32V_m40C  2.783, 1.680           0.479, 0.260           0.999, 0.954       0.059, 0.024
===============  =====================  =====================  =================  =================

Insertion delay is met at every corner and mode, with 0.118 ns to spare at
the slow corner. Run cts-1040's figures (4.43 ns at slow) were read on an
older placement, so t3 is the reference here. Further figures of the trees
are given in the next table.

==========================================  ==============  ==============  ==============
Figure                                      t3              c1              c2
==========================================  ==============  ==============  ==============
Tree cells (buffers, pads, gates)           3,606           2,628           2,643
Balance pads (``sg13g2_buf_2``)             705             439             438
Clock nets over 8 loads                     5               2               0
Register clock pin edges over 150 ps, typ   n/a             0 (worst 81)    0 (worst 81)
Free leaf slots, clk_core and clk_fab       n/a             39, 12          39, 12
Setup, hold after the tree (ns)             -0.290, +0.050  -0.014, +0.050  -0.014, +0.050
Hold buffers of the tree stage              717             1,229           1,229
==========================================  ==============  ==============  ==============

The global route figures are given in the next table.

==================================  ================  ================  ================
Figure                              t3                c1                c2
==================================  ================  ================  ================
Overflow, total                     0                 0                 0
Wirelength (um)                     8,178,033         7,825,435         7,827,868
Setup WNS, TNS (ns)                 -0.806, -123.2    -0.433, -27.4     -1.074, -24.4
Hold WNS, TNS (ns)                  -0.588, -60.3     -0.100, -1.86     -0.061, -1.19
Setup, hold endpoints violated      392, 560          171, 62           183, 49
Hold of the scan path below (ns)    -0.546            +0.095            +0.113
==================================  ================  ================  ================

The scan shift path named for t3 (``u_sym_engine.out_data[1][52]`` to the
``SCD`` pin of ``g_slice[1].u_slice.hold_data[52]``) now sees its capture
clock 0.15 ns after its launch clock at the fast corner, against 1.24 ns in
t3. It was timed in a session of its own on each ``5_1_grt.odb`` with the
flow's global-route parasitics, which gave each stage's worst hold slack to
the picosecond. The worst hold path of c1 is an SRAM address input
at the fast corner::

    Startpoint: u_sym_engine.store_addr[2]$_DFFE_PP_
    Endpoint: u_sym_engine.u_store_low.u_macro
    Path Type: min
    Corner: fast
      1.08 ^ u_sym_engine.store_addr[2]$_DFFE_PP_/CLK
      1.53 v u_sym_engine.u_store_low.u_macro/A_ADDR[2]
      1.39 ^ u_sym_engine.u_store_low.u_macro/A_CLK
                                 -0.10   slack (VIOLATED)

The address flop sits on a leaf of tap ``engine_1`` and the macro's clock pin
on a leaf of tap ``engine_3``, whose branch carries more pads. In c2 the worst
hold path is a gated scan shift path, whose capture clock on the send gate's
branch arrives 0.29 ns after its launch::

    Startpoint: u_sym_engine.credits[0]$_DFF_PN0_
    Endpoint: u_sym_engine.send_left[7]$_DFFE_PN0P_
    Corner: fast
      1.09 ^ u_sym_engine.credits[0]$_DFF_PN0_/CLK
      1.23 v u_sym_engine.send_left[7]$_DFFE_PN0P_/SCD
      1.38 ^ u_sym_engine.send_left[7]$_DFFE_PN0P_/CLK
                                 -0.06   slack (VIOLATED)

The worst setup path of c2 at global route (-1.074 ns, from
``u_dense_solver.reduce_independent`` to ``u_peel_sched.list_addr[3]``) loses
2.9 ns in two weak cells with edges of 1.55 and 1.60 ns (``sg13g2_o21ai_1``
and ``sg13g2_nand2_2``), and its launch clock arrives 0.28 ns after its
capture clock. In c1 the same stage read -0.433 ns on another path. The two
trees differ only in ``clk_fab``, so the difference comes from the repair
after the tree, which placed its buffers differently.

5 What failed or went unchecked
===============================

* The scratch sessions that chose the hooks ran no timing repair and were read
  at the slow corner in func mode only. They are not kept as runs, and no
  figure above comes from them.
* The spread of t3's arrivals without padding (about 2.0 to 4.6 ns) is
  estimated by taking each register's pad stages off its arrival. The
  pads also change their neighbours' loads, so the figure is approximate.
* Setup at global route is not met (-0.433 ns in c1, -1.074 ns in c2), and
  hold misses by 0.06 to 0.10 ns. Incremental repair after global route was
  skipped, as asked, so its effect on this tree is not known.
* The clock report was not run on global-route parasitics. A session of its
  own read the registers' arrivals on ``5_1_grt.odb`` of c2 with the flow's
  layer values instead: ``clk_core`` has 2.790 ns of insertion and 0.595 ns
  of skew at the slow corner, and 1.439 and 0.292 ns at the fast one (t3:
  5.452 and 1.361 ns at slow). Every branch gets earlier than on placement
  estimates, but unevenly, since the clock nets are routed on Metal2 to
  Metal5 by net. The free registers below the southwest hub spread from 2.195
  to 2.728 ns there, against 2.637 to 2.858 ns on placement estimates. The
  balance reads placement estimates only, so skew at global route comes
  within 0.105 ns of its limit. The stage's own skew report takes gate pins
  as targets and reads 1.71 to 1.74 ns.
* In c1 the tree builder's roots below ``clk_fab_tap_registers`` and
  ``u_cdc.result_clk`` drive 16 loads each, over the kit's fanout limit of 8
  (in t3 three core gates' roots did as well). c2 keeps them within the
  limit with a buffer every 60 um.
* The tree stage put in 1,229 hold buffers against 717 in t3. The cause was
  not traced.
* The long-wire repair at 1,000 um still cut three nets of the H-tree
  (``clk_core_tree_se_hub_net`` among them).
* Some SRAM write ports hang on leaves of another region near the macro
  (``g_slice[3]`` bank ``low`` on a ``channel0`` leaf, 72 um away), as in t3.
* Detailed routing, extraction and the clock report on extracted parasitics
  were not run. The README, the design review and the architecture page still
  give the old figures.
