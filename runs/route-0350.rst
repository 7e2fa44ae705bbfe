==============================================================
Run route-0350: routing of whole run signoff-0309, sign-off
==============================================================

1 Run
=====

Whole run signoff-0309 (clean clone of commit a96a23b, ``make signoff`` at
eight threads) stopped at global route on 13 one-track overflows. Its clone
was pulled to commit b73c987, whose only flow change is
``flow/global_route_setup.tcl`` (global route keeps 0.25 of Metal3), and the
stages from global route on were run again with the explicit ORFS targets
(``do-5_1_grt``, ``do-5_2_route`` to ``do-5_route.sdc``, ``finish``) from
03:49 to 05:08 UTC. Synthesis, floorplan, placement and the clock tree are
therefore those of signoff-0309. Every later step of ``make signoff`` then ran
in the same clone: the feed-point comparison, the sign-off with
``--record``, the views, the clock tree report, the leaf slots, the local
density, the SRAM flop distances, the floorplan check, the scan shift and the
four-state check. This is the first routed run with the fixed outline, the
synthesis that drops unloaded flops, the SRAM flops at their pins, the
three-stage clock trunk with the balance trim, the 1.0 ns edge limit of the
flow SDC and the antenna buffer step of the routing hook.

2 Flow
======

Global route had no overflow, and after its repair setup was +0.007 ns and
hold +0.050 ns on global-route parasitics. The routing hook's rounds read the
flow's extraction as the next table gives.

=========  ==========  ==========  ==========  =====================
Round      Slow setup  Slow hold   Fast hold   Edits
=========  ==========  ==========  ==========  =====================
1          -0.130 ns   -0.198 ns   -0.311 ns   393 cells, 557 nets
2          +0.047 ns   +0.098 ns   +0.026 ns   30 cells, 46 nets
Report     +0.100 ns   +0.132 ns   +0.049 ns   none
=========  ==========  ==========  ==========  =====================

The router ended with 0 violations, and the hook's last check found 0
antenna nets. The routing stage took 64 minutes.

3 Sign-off
==========

The sign-off gave ``SIGNOFF FAIL nitratine_fcd (not signed off): 25 passed;
failed: slack, clocks, electrical``. Its figures are in the next table.

==============================  ===============================================
Item                            Result
==============================  ===============================================
Setup, slow, func               -0.369 ns, 3 endpoints, TNS -0.819 ns
Hold, every corner and mode     +0.048 ns (fast)
Antenna                         0 nets (1 in route-2128)
Electrical                      12 SRAM inputs over 0.595 ns at slow, worst
                                ``u_row_degree`` A_BM[7] 0.648 ns and slice 1
                                B_DIN[11] 0.637 ns; no capacitance pin (13 in
                                route-2128)
Clocks                          port skew of ``clk_core`` 0.763 ns at slow and
                                0.573 ns at typical, against 0.5
DRC (main deck), LVS            pass
IR drop                         pass, 0.137% worst
Power (workload, typical)       99.19 mW
rtl, equiv, gatesim, crossings  pass (7 of 7, 6 of 6, 24 of 24, 11 of 11)
Size, goals                     51,972 logic cells; die 5,905,422 um2
Bench, coverage, mutants        pass; 97.76% and 95.39%; 27 of 30, 17 of 20
==============================  ===============================================

The ten worst setup endpoints at the slow corner in ``func`` mode, on the
sign-off's extraction, are::

    u_peel_sched.list_addr[8]$_DFF_P_/D                9.826   10.195   -0.369 (VIOLATED)
    u_peel_sched.list_addr[6]$_DFF_P_/D                9.783   10.145   -0.362 (VIOLATED)
    u_peel_sched.list_addr[0]$_DFF_P_/D                9.754    9.841   -0.088 (VIOLATED)
    u_peel_sched.u_front.fifo_op[7][4]$_DFFE_PP_/D    10.026    9.996    0.031 (MET)
    u_peel_sched.list_addr[2]$_DFF_P_/D                9.829    9.795    0.034 (MET)
    u_peel_sched.u_front.fifo_op[7][0]$_DFFE_PP_/D    10.033    9.985    0.048 (MET)
    u_peel_sched.u_front.fifo_op[7][1]$_DFFE_PP_/D    10.034    9.977    0.057 (MET)
    u_peel_sched.u_walk.slot_skip[1]$_DFFE_PN0P_/D     9.939    9.871    0.067 (MET)
    u_peel_sched.u_front.fifo_op[7][5]$_DFFE_PP_/D    10.019    9.950    0.069 (MET)
    u_peel_sched.list_addr[5]$_DFF_P_/D                9.814    9.740    0.074 (MET)

The ten worst hold endpoints at the fast corner in ``func`` mode are::

    u_peel_sched.u_row_degree.u_macro/B_DIN[4]                    1.270   1.317   0.048 (MET)
    u_sym_engine.g_slice[2].u_slice.acc[9]$_DFF_P_/SCD            1.018   1.068   0.050 (MET)
    u_sym_engine.g_slice[1].u_slice.u_bank_high.u_macro/B_DIN[22] 1.406   1.458   0.052 (MET)
    u_sym_engine.g_slice[2].u_slice.acc[5]$_DFF_P_/SCD            1.017   1.070   0.053 (MET)
    u_sym_engine.g_slice[2].u_slice.acc[6]$_DFF_P_/SCD            1.017   1.070   0.054 (MET)
    u_sym_engine.g_slice[2].u_slice.hold_data[30]$_DFF_P_/SCD     1.012   1.066   0.054 (MET)
    u_peel_sched.u_dense_solver.candidate[4]$_DFF_PN0_/SCD        0.965   1.020   0.054 (MET)
    u_sym_engine.g_slice[2].u_slice.acc[1]$_DFF_P_/SCD            1.017   1.072   0.055 (MET)
    u_peel_sched.u_walk.head_slot[0][6]$_DFFE_PP_/SCD             0.984   1.039   0.055 (MET)
    u_sym_engine.g_slice[1].u_slice.u_bank_high.u_macro/B_DIN[28] 1.386   1.442   0.056 (MET)

They were read with OpenSTA from the sign-off's own netlist, libraries, SDC
and per-corner SPEF, and the worst of each matches the sign-off's figure.

4 Project checks
================

The project's own checks gave the results in the next table.

=====================  ========  =============================================
Check                  Result    Figure
=====================  ========  =============================================
Feed points            pass      820 per rail, equal to the committed file
Clock tree report      FAIL      ``clk_core`` at slow 3.176 ns insertion and
                                 1.132 ns skew, typical skew 0.868 ns;
                                 ``clk_fab`` 1.993 ns and 0.043 ns
Leaf slots             pass      14 on ``clk_core``, 8 ungated and 25 gated on
                                 ``clk_fab``
Local density          FAIL      scheduler region 0.724, register block 0.902
SRAM flop distances    FAIL      capture 593 flops, worst 68.2 um; launch 206
                                 pairs over 100 um (worst 1,054.7 um); 7
                                 toggling inputs from gates
Floorplan and scan     pass      20 of 20, die 5,905,422 um2
Scan shift             pass      9 chains flushed on the routed netlist
Four-state check       pass      no unknown control output after reset
=====================  ========  =============================================

5 Diagnosis
===========

Setup. The three failing endpoints are launch flops of the column list's
address, held at the macro. Their cone starts at ``u_front.columns_left`` and
crosses the die twice through single-stage gates at slow edges (a
``nand3_1`` on 91 fF at 1.24 ns, another on 72 fF at 0.99 ns) before a
``buf_16`` drives 247 fF to the flop. The routing hook's sizing at a 0.5 ns
margin did not reach them. These flops feed the address of both adjacency
stores, so no one place beside a macro serves them.

Clock tree. The latest ``clk_core`` register (``u_sym_engine.send_lane[28]``)
spends 1.113 ns below a clock gate and 0.972 ns in balance pads, against
0 ns and 1.589 ns for the latest register of route-2128. The trim of the
balance pads, judged on placement estimates (2.898 ns latest after the trim),
left a padded branch above a gated subtree that grew after routing, and the
trim also leaves the ingress port registers about 0.75 ns earlier than the
egress ones, which the sign-off's port skew check fails.

The clock path of that register at the slow corner shows where the time
goes::

    0.184    9.959 ^ clk_gate_25_driver/X (sg13g2_buf_16)
    0.980   10.939 ^ clock_pad_6219881/X (sg13g2_buf_2)
    0.154   11.093 ^ clock_pad_6319882/X (sg13g2_buf_2)
    0.135   11.227 ^ clk_gate_25_tree_nw_1/X (sg13g2_buf_16)

Two ``buf_2`` balance pads stand at the input of ``clk_gate_25_tree_nw_1``
at (1,358, 1,486) um, while the gate's driver sits at (1,491, 1,005) um. The
driver's net therefore runs about 620 um to the first pad, whose slow input
edge gives it 0.980 ns, where a pad takes 0.11 to 0.15 ns elsewhere. The
``buf_16`` that the pads stand in front of had taken that edge at its own
strength before. A pad at the far end of a long clock wire, or a stronger
pad there, is the change that this calls for. The global-route estimate of
this run already gives the pad 1.053 ns, while the placement estimate that
the trim reads did not, so the trim can be judged at global route. On
global-route estimates the whole tree of this run reads 3.531 ns of insertion
and 1.265 ns of skew at slow. A trial that rebuilt the tree from this run's
placement with the first pad of each branch taking the branch cell's own
master (``buf_16`` here) read 3.470 ns and 1.219 ns, with 1.208 ns still below
the send gate, so the long wire from the gate's driver to its subtree is the
cause and not the pad's strength alone. That trial was not committed.

SRAM slew. The 12 pins are the row-degree store's bit mask (one flop drives
several mask pins) and data inputs of slices 1 and 2, 2 to 53 ps over.

6 Not run
=========

``make signoff-drc-extra`` ran the drc check with the kit's extra rules on
this run's GDS from 05:17 to 07:47 UTC (run drc-0517): PASS, 3 of 3 items, no
marker, 9,499 s, the latch-up deck the last to end. The ECO stage was not run
on this database.
