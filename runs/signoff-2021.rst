===================================================================
Run signoff-2021: base revision with spares, and the ECO revision
===================================================================

1 Runs
======

Run signoff-2021 is a whole ``make signoff SIGNOFF_RECORD=--record`` of a
clean clone of commit 6775be5 with an empty HOME, started at 20:21 UTC. It
carries the useful skew at the SRAM launch flops, the routing hook's diode
names and the ECO stage's load isolation (record eco-2019). The base part
gave SIGNOFF PASS. The ECO part then missed setup at its sign-off, and the
run was stopped before the metal-only part. Commit 07c9b88 fixed the ECO
stage, and run signoff-2313 (``make signoff-eco`` of a clean clone of
07c9b88, started at 23:13 UTC) rebuilt the ECO revision on the same build
folder. The base stage's digest matched, so the base database of
signoff-2021 was the ECO's start, and the ECO stage ran again because its
own inputs had changed. The runs are listed in the next table.

=============  ========  ===============================================  ==========================================
Run            Commit    Command                                          Result
=============  ========  ===============================================  ==========================================
signoff-2021   6775be5   ``make signoff SIGNOFF_RECORD=--record``         base SIGNOFF PASS, 28 checks; ECO slack
                                                                          -0.643 ns; stopped before signoff-meco
signoff-2313   07c9b88   ``make signoff-eco`` on the same build           ECO SIGNOFF PASS, 29 checks
drc-2209       6775be5   ``make signoff-drc-extra`` on the base GDS       PASS, 862 rules, no marker, 7,700 s
drc-0026       07c9b88   ``make signoff-drc-extra-eco`` on the ECO GDS    PASS, 862 rules, no marker, 7,438 s
=============  ========  ===============================================  ==========================================

The base flow took 1 hour 44 minutes at eight threads (placement 9 minutes,
clock stage 6, global route 6, the routing stage with its hook 61), and the
base sign-off 29 minutes at four jobs.

2 Base revision
===============

The base's figures are compared with run signoff-1443 (the last base with
spares, before the fabric tree's ``sg13g2_buf_8`` leaves, the useful skew and
the diode names) and with release 1.1 (run signoff-2325, no spares) in the
next table.

==================================  ============  ============  ============
Item                                signoff-2325  signoff-1443  signoff-2021
==================================  ============  ============  ============
Verdict                             PASS, 28      PASS, 28      PASS, 28
Setup, slow (ns)                    +0.302        +0.121        +0.212
Hold, fast (ns)                     +0.050        +0.050        +0.052
Port skew (ns)                      0.256         0.363         0.324
IR drop (%)                         0.112         0.123         0.123
Power (mW)                          99.39         99.77         99.29
Placed cells                        76,722        77,931        77,829
clk_core insertion / skew, slow     2.699/0.675   2.818/0.691   2.708/0.584
clk_fab insertion, slow (ns)        1.844         1.392         1.334
Register block local density        0.893         0.638         0.522
Scheduler region local density      0.734         0.744         0.736
Spare cells (% of placed cells)     none          1.39          1.36
==================================  ============  ============  ============

The clock stage delayed 17 SRAM launch flops by 0.11 to 0.31 ns with 13
pads::

    Useful skew clk_core_tap_scheduler_49_leaf_140_net        4 flops from 2.925 ns, +0.231 ns of +0.300
    Useful skew: 17 flops, 13 pads, clk_core latest 3.101 ns

The worst endpoint is still ``list_addr[8]`` (+0.212 ns from
``u_select.state[2]``). The skew of ``clk_core`` at slow is 0.584 ns against
0.691 ns in signoff-1443. The cause of that change was not analysed.

The project's checks on the base: clock tree report, leaf slots, spares
(53 islands, 1,060 spares and 371 ties, 1.36% of placed cells, 1.84% with
ties, the register block's islands 2.5 to 17.8 um from a block register and
11.0 to 36.0 um from a free ``clk_fab`` leaf), floorplan and scan check, scan
shift (9 chains, no mismatch) and four-state check pass. ``make eco-density``
fails on the scheduler region (0.736) and passes on the register block
(0.522), and ``make sram-flops`` fails as before (206 launch pairs over
100 um, 7 read enables from gates). Both stay in signoff/pending.

3 ECO revision
==============

In signoff-2021 the ECO stage isolated the new loads of 24 base nets, added
355 cells, moved none and left every spare in place, but its sign-off missed
setup by 0.643 ns on 12 endpoints. The worst path ran through 20
``sg13g2_buf_1`` (``rebuffer22639`` to ``rebuffer22672``, 2.2 ns) that the
stage's own setup repair had strung ahead of the base gate ``_099899_``::

    0.0417    2.7780 v _099822_/Y (sg13g2_inv_4)
    0.1015    2.8795 v rebuffer22672/X (sg13g2_buf_1)
    ...
    0.1130    4.9796 v rebuffer22639/X (sg13g2_buf_1)
    0.5573    5.5369 ^ _099899_/Y (sg13g2_nor2_1)
   -0.643   slack (VIOLATED)

The base flow already removes such chains after the clock stage's repair.
Commit 07c9b88 does the same in the ECO stage for the buffers that its own
repair added, and repairs once more. In signoff-2313 it removed 19 chained
buffers in the first pass and found none in the second. The ECO figures are
given in the next table, beside release 1.1's ECO.

==================================  ==================  ============
Item                                signoff-2325 (1.1)  signoff-2313
==================================  ==================  ============
Verdict                             PASS, 29            PASS, 29
Setup, slow (ns)                    +0.265              +0.232
Hold, fast (ns)                     +0.050              +0.053
Cells added / moved (goal 400)      331                 327
Cells removed                       148                 139
Nets rerouted                       n/a                 1,143
Base nets with isolated new loads   0                   24
clk_core insertion / skew, slow     2.710 / 0.671       2.711 / 0.584
Spares kept                         none                1,431 of 1,431
==================================  ==================  ============

On the ECO database the clock tree report, leaf slots, spares, scan shift and
four-state check pass, and ``make sram-flops-eco`` fails as in the base.
The ECO's ``list_addr[8]`` path has +0.252 ns, above the base's +0.212 ns.

4 Worst endpoints
=================

The ten worst setup endpoints at slow and hold endpoints at fast in the
``func`` mode are given below for each revision (``scripts/worst_endpoints.py``
on the sign-off's timing folder).

Base revision, run signoff-2021:

Setup, slow_1p08V_125C, func

=========  ==============================================  =================================================
Slack ns   Endpoint                                        Startpoint
=========  ==============================================  =================================================
   +0.212  u_peel_sched.list_addr[8]$_DFF_P_/D             u_peel_sched.u_select.state[2]$_DFFE_PN0P_/Q
   +0.254  u_peel_sched.list_addr[5]$_DFF_P_/D             u_peel_sched.u_select.state[2]$_DFFE_PN0P_/Q
   +0.273  u_peel_sched.u_walk.ldpc_left[0]$_DFFE_PN0P_/D  u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.302  u_peel_sched.u_front.fifo_op[7][1]$_DFFE_PP_/D  u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
   +0.307  u_peel_sched.raw_phase$_DFF_PN0_/D              u_peel_sched.order_count[8]$_DFFE_PN0P_/Q
   +0.311  u_egress.u_skid_gate.u_cell_copy_5/GATE         m_axis_tready
   +0.311  u_peel_sched.u_front.fifo_op[7][4]$_DFFE_PP_/D  u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
   +0.313  u_peel_sched.u_walk.link[2]$_DFFE_PN1P_/D       u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.317  u_peel_sched.u_front.fifo_op[7][5]$_DFFE_PP_/D  u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
   +0.317  u_egress.u_skid_gate.u_cell_copy_4/GATE         m_axis_tready
=========  ==============================================  =================================================

Hold, fast_1p32V_m40C, func

=========  =============================================================  ===========================================================
Slack ns   Endpoint                                                       Startpoint
=========  =============================================================  ===========================================================
   +0.052  u_peel_sched.u_front.fifo_op[25][3]$_DFFE_PP_/SCD              u_peel_sched.u_walk.queue_row[0][6]$_DFFE_PP_/Q
   +0.055  u_sym_engine.g_slice[0].u_slice.u_bank_high.u_macro/B_ADDR[7]  u_sym_engine.g_slice[0].u_slice.write_addr[7]$_DFFE_PN0P_/Q
   +0.056  u_peel_sched.u_front.ctx_mask[0][60]$_SDFF_PN0_/SCD            u_peel_sched.u_service.entry_index[5]$_DFF_P_/Q
   +0.056  u_peel_sched.u_front.fifo_op[26][4]$_DFFE_PP_/SCD              u_peel_sched.u_walk.queue_row[3][8]$_DFFE_PP_/Q
   +0.057  u_peel_sched.u_front.fifo_op[15][2]$_DFFE_PP_/SCD              u_peel_sched.u_front.log_valid[1]$_DFF_PN0_/Q
   +0.057  u_sym_engine.issue_left[8]$_DFFE_PN0P_/SCD                     u_sym_engine.send_left[7]$_DFFE_PN0P_/Q
   +0.058  u_sym_engine.out_data[1][47]$_DFFE_PP_/SCD                     u_egress.m_axis_tdata[47]$_DFF_P_/Q
   +0.059  u_sym_engine.out_data[0][47]$_DFFE_PP_/SCD                     u_egress.m_axis_tdata[40]$_DFF_P_/Q
   +0.060  u_egress.m_axis_tvalid$_DFFE_PN0P_/SCD                         u_sym_engine.regen_done$_DFF_PN0_/Q
   +0.061  u_peel_sched.u_front.ctx_mask[1][44]$_SDFF_PN0_/SCD            u_peel_sched.u_front.flip_ctx$_DFFE_PN0P_/Q
=========  =============================================================  ===========================================================

ECO revision, run signoff-2313:

Setup, slow_1p08V_125C, func

=========  ===============================================  =================================================
Slack ns   Endpoint                                         Startpoint
=========  ===============================================  =================================================
   +0.232  u_peel_sched.u_walk.ldpc_left[0]$_DFFE_PN0P_/D   u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.252  u_peel_sched.list_addr[8]$_DFF_P_/D              u_peel_sched.u_select.state[2]$_DFFE_PN0P_/Q
   +0.282  u_peel_sched.u_walk.link[2]$_DFFE_PN1P_/D        u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.292  u_peel_sched.list_en$_DFF_PN0_/D                 u_peel_sched.phase[2]$_DFF_PN0_/Q
   +0.294  u_peel_sched.u_walk.ldpc_left[1]$_DFFE_PN0P_/D   u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.295  u_peel_sched.u_front.fifo_op[7][1]$_DFFE_PP_/D   u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
   +0.304  u_peel_sched.u_walk.queue_listed[5]$_DFFE_PP_/D  u_peel_sched.u_column_list.rdata[29]$_DFF_P_/Q
   +0.304  u_peel_sched.u_front.fifo_op[7][4]$_DFFE_PP_/D   u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
   +0.308  u_egress.u_skid_gate.u_cell_copy_5/GATE          m_axis_tready
   +0.310  u_peel_sched.u_front.fifo_op[7][5]$_DFFE_PP_/D   u_peel_sched.u_front.stage_column[4][7]$_DFF_P_/Q
=========  ===============================================  =================================================

Hold, fast_1p32V_m40C, func

=========  =============================================================  ===========================================================
Slack ns   Endpoint                                                       Startpoint
=========  =============================================================  ===========================================================
   +0.053  u_peel_sched.u_front.fifo_op[25][3]$_DFFE_PP_/SCD              u_peel_sched.u_walk.queue_row[0][6]$_DFFE_PP_/Q
   +0.055  u_sym_engine.g_slice[0].u_slice.u_bank_high.u_macro/B_ADDR[7]  u_sym_engine.g_slice[0].u_slice.write_addr[7]$_DFFE_PN0P_/Q
   +0.056  u_peel_sched.u_front.fifo_op[26][4]$_DFFE_PP_/SCD              u_peel_sched.u_walk.queue_row[3][8]$_DFFE_PP_/Q
   +0.057  u_peel_sched.u_front.fifo_op[15][2]$_DFFE_PP_/SCD              u_peel_sched.u_front.log_valid[1]$_DFF_PN0_/Q
   +0.057  u_sym_engine.issue_left[8]$_DFFE_PN0P_/SCD                     u_sym_engine.send_left[7]$_DFFE_PN0P_/Q
   +0.058  u_sym_engine.out_data[1][47]$_DFFE_PP_/SCD                     u_egress.m_axis_tdata[47]$_DFF_P_/Q
   +0.059  u_sym_engine.out_data[0][47]$_DFFE_PP_/SCD                     u_egress.m_axis_tdata[40]$_DFF_P_/Q
   +0.060  u_peel_sched.u_front.ctx_mask[0][60]$_SDFF_PN0_/SCD            u_peel_sched.u_service.entry_index[5]$_DFF_P_/Q
   +0.061  u_sym_engine.g_slice[2].u_slice.u_bank_high.u_macro/B_ADDR[7]  u_sym_engine.g_slice[2].u_slice.write_addr[7]$_DFFE_PN0P_/Q
   +0.061  u_peel_sched.u_front.ctx_mask[1][44]$_SDFF_PN0_/SCD            u_peel_sched.u_front.flip_ctx$_DFFE_PN0P_/Q
=========  =============================================================  ===========================================================

5 Pictures
==========

The base's final database without its fill cells, and the register block's
box at the north edge with its four spare islands marked, are shown below
(``flow/layout_image.tcl``).

.. image:: img/signoff-2021.png

.. image:: img/signoff-2021-registers.png

6 Open and unchecked
====================

The metal-only revision was not built in these runs. The release bars were
not run. The extra DRC rules passed on the base GDS (drc-2209) and on the
ECO GDS of signoff-2313 (drc-0026, 862 rules, no marker, 7,438 s; it ended
after the first version of this record was written). The scheduler half of the local density target and the
SRAM launch flops stay open, as listed.
