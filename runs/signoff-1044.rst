===============================================================
Run signoff-1044: whole run with buffers on short paths
===============================================================

1 Run
=====

``make signoff-base SIGNOFF_RECORD=--record`` ran on a clean clone of commit
bfe9b2f with an empty HOME from 10:44 UTC, at eight flow threads and four
sign-off jobs, and every step ended. Synthesis started at 10:44, the clock
tree ended at 11:05, global route at 11:15, the routing stage with its hook
at 12:26, and the sign-off ran from 12:32 to 13:08. Its flow differs from run
signoff-0810's only in the routing hook's plan (commit 21ed340), so
synthesis, placement, the clock tree and global route repeat that run's
exactly (global route setup -0.083 ns, hold +0.027 ns, no overflow).

2 Cause and fix
===============

Run signoff-0810 missed setup by 0.095 ns on one column-list address flop.
Along that path, ``o21ai_1``, ``a22oi_1`` and ``nand2b_2`` gates drive routed
wires to distant buffers at edges of 0.4 to 0.65 ns, and the hook's sizing
cannot help gates without a stronger variant. The hook's plan now gives every
net of a path within 0.1 ns of setup whose load sees an edge over 0.3 ns
across more than 100 um a buffer at its driver. The first round planned six
such buffers, all on that path, and the next round read +0.249 ns. The
rounds of the hook are given in the next table, on the flow's extraction at
the sign-off's corner scaling.

=========  ==========  ==========  ==========  =============================
Round      Slow setup  Slow hold   Fast hold   Edits
=========  ==========  ==========  ==========  =============================
1          -0.107 ns   -0.212 ns   -0.296 ns   498 cells (6 path buffers)
2          +0.249 ns   +0.146 ns   -0.014 ns   23 cells
Report     +0.324 ns   +0.144 ns   +0.051 ns   none
=========  ==========  ==========  ==========  =============================

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL nitratine_fcd (not signed off): 25 passed;
failed: slack, electrical; open: clocks``. Slack and electrical failed only
through their pending rows, since nothing under them failed (both rows are
removed). The open item is the port skew::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.74601 ns (at most 0.5),
         u_egress.m_axis_tdata[35]$_DFF_P_/CLK at 3, mean 2.254;
         34 of 184 port registers over
    fail port_skew/func/typ_1p20V_25C/clk_core: 0.55573 ns (at most 0.5)

The run's figures are compared with those of runs route-0350 and
signoff-0810 in the next table.

==============================  ==============  ==============  ==============
Item                            route-0350      signoff-0810    signoff-1044
==============================  ==============  ==============  ==============
Setup, slow, func               -0.369 ns       -0.095 ns       +0.310 ns
Hold, worst corner              +0.048 ns       +0.050 ns       +0.051 ns
Electrical                      12 SRAM pins    pass            pass
Antenna, DRC main deck, LVS     pass            pass            pass
Port skew of clk_core, slow     0.763 ns        0.752 ns        0.746 ns
Clock insertion, slow           3.176 ns        3.315 ns        3.305 ns
Clock skew, slow                1.132 ns        1.270 ns        1.270 ns
Power, workload                 99.19 mW        99.50 mW        99.49 mW
IR drop, VDD and VSS            0.137%          0.168%          0.145%, 0.167%
Placed cells                    76,586          77,030          76,995
==============================  ==============  ==============  ==============

The ten worst setup endpoints of ``clk_core`` at the slow corner in ``func``
mode, on the sign-off's extraction, are::

    u_egress.u_skid_gate.u_cell/GATE (sg13g2_slgcp_1)            8.981    8.671    0.310 (MET)
    u_peel_sched.u_front.fifo_op[3][4]$_DFFE_PP_/D               9.742    9.418    0.324 (MET)
    u_peel_sched.u_front.flip_valid$_DFF_PN0_/D                 10.077    9.752    0.325 (MET)
    u_peel_sched.u_front.fifo_op[5][6]$_SDFFE_PP0P_/D           10.013    9.672    0.341 (MET)
    u_peel_sched.u_walk.queue_set[7][8]$_DFFE_PP_/D             10.076    9.723    0.353 (MET)
    u_peel_sched.u_front.fifo_op[5][7]$_SDFFE_PP0P_/D           10.017    9.662    0.355 (MET)
    u_peel_sched.u_front.fifo_op[32][4]$_DFFE_PP_/D              9.925    9.569    0.356 (MET)
    u_peel_sched.u_front.fifo_op[5][8]$_SDFFE_PP0P_/D           10.021    9.659    0.362 (MET)
    u_peel_sched.u_front.fifo_op[32][2]$_DFFE_PP_/D              9.930    9.565    0.364 (MET)
    u_peel_sched.list_addr[0]$_DFF_P_/D                         10.058    9.690    0.368 (MET)

The ten worst hold endpoints of ``clk_core`` at the fast corner in ``func``
mode are::

    u_sym_engine.g_slice[1].u_slice.hold_data[0]$_DFF_P_/SCD     1.063    1.113    0.051 (MET)
    u_sym_engine.g_slice[1].u_slice.hold_data[37]$_DFF_P_/SCD    1.062    1.113    0.051 (MET)
    u_tuple_gen.k_value[4]$_DFF_PN0_/SCD                         1.003    1.054    0.051 (MET)
    u_egress.m_axis_tuser[10]$_DFF_P_/D                          1.241    1.292    0.051 (MET)
    u_sym_engine.g_slice[2].u_slice.u_bank_high.u_macro/B_ADDR[8] 1.364   1.415    0.052 (MET)
    u_cdc.u_fab_reset_sync.stage1$_DFF_PN0_/SCD                  1.042    1.094    0.052 (MET)
    u_egress.m_axis_tuser[1]$_DFF_P_/D                           1.240    1.292    0.052 (MET)
    u_peel_sched.state_queue_row[2][3]$_DFFE_PP_/SCD             0.988    1.041    0.052 (MET)
    u_sym_engine.g_slice[2].u_slice.u_bank_low.u_macro/B_ADDR[8]  1.363   1.416    0.053 (MET)
    u_peel_sched.u_front.read_hot[14]$_DFFE_PN0P_/SCD            1.061    1.114    0.053 (MET)

They were read with OpenSTA from the sign-off's own netlist, libraries, SDC
and per-corner SPEF, and the worst of each matches the sign-off's figure.
Recovery and removal checks are met with more margin (removal +0.127 ns at
fast), and ``clk_fab`` setup with +2.242 ns.

4 Project checks
================

=====================  ========  =============================================
Check                  Result    Figure
=====================  ========  =============================================
Feed points            pass      820 per rail, equal to the committed file
Hand-off views         written   Liberty per corner on the sign-off's SPEF
Clock tree report      FAIL      ``clk_core`` at slow 3.305 ns and 1.270 ns,
                                 typical skew 0.942 ns, fast 0.727 ns;
                                 ``clk_fab`` 1.988 ns and 0.059 ns
Leaf slots             pass      15 on ``clk_core``, 8 and 24 on ``clk_fab``
Local density          FAIL      0.747 scheduler region, 0.893 register block
SRAM flop distances    FAIL      capture worst 58.8 um; 203 launch pairs over
                                 100 um (worst 1,054.7 um); 7 read enables
                                 from gates
Floorplan and scan     pass      9 chains, die 5,905,422 um2
Scan shift             pass      9 chains
Four-state check       pass      no unknown control output
=====================  ========  =============================================

The clock tree report splits the latest ``clk_core`` register's arrival at
slow (``u_sym_engine.send_lane[15]``) into 0.585 ns of trunk, 0.218 ns of
H-tree, 0.157 ns of taps, 1.156 ns below clock gates, 0.125 ns of leaves and
1.064 ns of balance pads.

5 Diagnosis of what is open
===========================

Port skew and the clock tree's insertion and skew have one cause, traced in
runs cts-0907 and cts-1142. The send and egress gates are moved toward the
core centre, and the driver after each drives the first legs of all four
quadrants on one net (2,422 to 2,876 um). The H-tree's wire limit does not
bound these nets, because a buffer goes in only at the far end of a run that
would exceed it. A balance pad at a far end then takes up to 1 ns, and the
egress registers, which hold 34 of the 184 port registers, arrive 0.75 ns
after the port registers' mean. Changes to these legs tried in runs cts-0825,
cts-0849, cts-0930, cts-1049 and cts-1142 made the tree later or overflowed
the bank channel of slice 1. Balancing the port registers toward their mean,
for example by trimming the egress branches' pads, was not tried.

The local density and the SRAM launch flops are unchanged from run
signoff-0810 (pending rows with their attempts).

6 Not run
=========

``make signoff-drc-extra`` ran the drc check with the kit's extra rules on
this run's GDS from 12:32 to 15:31 UTC (run drc-1232): PASS, 3 of 3 items, no
marker, 10,764 s beside the other runs of the session. The ECO revision was built on this
database by a separate ``make signoff-eco`` (run eco-1232), not by a whole
``make signoff``.
