=====================================================================
Run signoff-0343: the three revisions from one commit
=====================================================================

1 Runs
======

Run signoff-0343 is a whole ``make signoff SIGNOFF_RECORD=--record`` of a
clean clone of commit 0200136 with an empty HOME, started at 03:43 UTC and
ended at 05:01 UTC. The clone lay beside the project's lock folder, so the
lock check compared the limits in every revision. The build folder was the
one of runs signoff-2021 and signoff-2313. The content digests of the base
and ECO stages matched, so both layouts were kept, and the metal-only stage
ran anew. From this commit ``make signoff`` runs the base sign-off beside
the ECO sign-off and the metal-only revision, which took the run to 1 hour
18 minutes.

The runs of this record are listed in the next table.

============  ========  =================================================================  ==================================================
Run           Commit    Command                                                            Result
============  ========  =================================================================  ==================================================
route-0311    0fe3c43+  ``make meco-route`` and the rest of ``make meco``                  routed after 3 passes, no marker
mecoq-0355    0fe3c43+  ``signoff run --only drc,frozen,routing,goals,antenna,lvs`` on it  pass but goals (they need figures of other checks)
signoff-0343  0200136   ``make signoff SIGNOFF_RECORD=--record``                           SIGNOFF PASS for all three revisions
xcheck-0504   7efb248   ``make xcheck-meco xcheck`` on the same build                      both pass
ci-0427       7e19943   ``.ci/run`` on a clean clone, empty HOME                           pass, 571 s
============  ========  =================================================================  ==================================================

Route-0311 ran the routing step of commit b9d6c39, before it was
committed, on the spare binding of run meco-0043 over the same ECO
database.

The release bars ran in the clone of signoff-0343 on its build, as the
command lines of ``make signoff-release``. Release-0504 ran the base line
and then, as release-0533, the metal-only line, beside the ECO line. Each
gave SIGNOFF PASS, with 30, 31 and 31 checks. Run drc-0426
(``make signoff-drc-extra-meco`` of 0200136 on the same build) ran the
kit's extra DRC rules with the main deck on the metal-only GDS: PASS, 862
rules, no marker, 7,405 s. The base and ECO GDS files are those on which
drc-2209 and drc-0026 passed, with the same SHA-256 in the reports' inputs.

2 Metal-only layout stage
=========================

In run signoff-0043 the routing of the change stopped with markers beside
held nets that run above Metal3. Two had one cause. ``_056915_`` and
``_059558_`` ran over a used spare's pin and were trimmed there. Each kept
a group of its wire (a Metal4 trunk with a Via3 at each end) that still
reached one of its pins, and that group had no Metal2 or Metal3 segment of
2 um or more. It was therefore anchored on that pin, and the router had to
reach the pin through the group's own held via stack. This gave a Metal1
short with VSS and a Via1 cut spacing to the net's own held wire. The third
marker, a Metal2 spacing of the new net ``meco_42_net`` at the D pin of
``u_reg_ahb.ahb_hresp``, lay beside the scan-enable net ``net16378``,
whose Metal2 wire runs 216 um along that flop's pins and which could not be
released, since it also runs on Metal4 and Metal5.

Commit b9d6c39 changes both steps (specification section 15.6). A group is
now joined at the Metal2 or Metal3 segment nearest to each pin that its
branch must reach, shorter segments included, and the anchors of a group
form one pin of the scratch session. A pin that the group already reaches is
left alone. A held net above Metal3 beside a marker loses its low pieces
within 1.5 um of the marker, and a Metal2 segment through that box is cut
short. The passes of the metal-only stage of signoff-0343 are given in the
next table. Route-0311 gave the same passes, since its inputs were the same.

======  =======  =========================================================================
Pass    Markers  Released for the next pass
======  =======  =========================================================================
1       2        ``_086757_``, ``net11694`` whole; ``net16378`` around the marker (3 pieces off)
2       3        ``_063630_``, ``_086790_`` whole; ``_086488_`` around the marker (3 pieces off)
3       0        none
======  =======  =========================================================================

In a trial with the release step but the anchors of signoff-0043 (run
route-0252, stopped after its first pass), the first pass left 9 markers.
The stage's figures are given in the next table.

==============================================  ==============================================
Item                                            signoff-0343
==============================================  ==============================================
Plan                                            2 registers, 55 gates, 6 changed endpoints,
                                                2 replaced nets
Existing nets listed before the change          2,108 (851 on Via3 or above)
Spares used                                     58 of 1,060, all in the register block's four
                                                islands (2 flops, 16 NAND2, 16 NOR2, 8 AOI21,
                                                5 OAI21, 2 MUX2, 1 XOR2, 8 inverters)
Nets touched                                    184: 180 of the change (100 whole, 78 with
                                                branches, 2 trimmed; 24 on Via3 or above) and
                                                4 held nets released by the passes
New wires                                       Metal1 to Metal3 (Via1 and Via2 only)
Via3 and Metal4 opened                          no
Used flops                                      ``spare_i03_dff_0`` holds ``u_reg_ahb.irq_bus_error``,
                                                ``spare_i03_dff_1`` holds ``u_reg_ahb.ctrl_bus_error_ie``,
                                                on ``clk_fab`` leaves 29.0 and 58.6 um away,
                                                in chain 8
==============================================  ==============================================

The used flops keep their spare names (specification section 15.6), and
``register_map.txt`` beside the results lists the register each one holds.

3 Sign-off
==========

Every revision gave SIGNOFF PASS. The figures are compared in the next
table. The base and ECO figures equal those of signoff-2021 and
signoff-2313, since their databases were kept.

==================================  ==============  ==============  ==============
Item                                nitratine_fcd   ECO             metal-only
==================================  ==============  ==============  ==============
Verdict                             PASS, 29        PASS, 30        PASS, 30
Setup, slow (ns)                    +0.212          +0.232          +0.232
Hold, fast (ns)                     +0.052          +0.053          +0.053
Port skew (ns)                      0.324           0.324           0.324
IR drop (%)                         0.123           0.123           0.123
Power (mW)                          99.29           99.36           99.38
Placed cells                        77,829          78,026          78,026
Cells added / moved / removed       n/a             327 / 0 / 139   0 / 0 / 0
Nets rerouted                       n/a             1,143           183
Frozen check                        n/a             7 of 7          15 of 15
DRC, LVS, antenna, routing          pass            pass            pass
Lines / branches covered (%)        97.98 / 95.50   96.22 / 91.18   96.22 / 91.19
Mutants, all / control (%)          93.3 / 90.0     90.0 / 90.0     90.0 / 90.0
==================================  ==============  ==============  ==============

The base now passes 29 checks where signoff-2021 passed 28, because its lock
check compared the limits. In the metal-only revision the changed endpoints
on ``clk_fab`` keep +1.634 ns at slow (``ahb_haddr[3]`` to
``u_reg_ahb.ahb_hreadyout``; +4.961 ns in the ECO revision).

The project's checks are listed in the next table.

===================================  ==================  ==================  ==================
Check                                nitratine_fcd       ECO                 metal-only
===================================  ==================  ==================  ==================
clk_core insertion / skew, slow      2.708 / 0.584       2.711 / 0.584       2.711 / 0.584
clk_fab insertion / skew, slow       1.334 / 0.038       1.337 / 0.037       1.363 / 0.039
Clock tree report                    pass                pass                pass
Leaf slots                           pass                pass                n/a
Spares                               pass, 0 used        pass, 0 used        pass, 58 used
Scan shift                           pass, 9 chains      pass, 9 chains      pass, 9 chains
Four-state check                     pass                pass                fail, then pass
Floorplan and scan check             pass                n/a                 n/a
Local density at the ECO sites       fail (0.736)        n/a                 n/a
SRAM flops                           fail                fail                n/a
===================================  ==================  ==================  ==================

The four-state check of the metal-only revision failed in signoff-0343 on
its ID read alone (``READ 0x00 gave 4e460101, expected 4e460100``), since
the check's bench expected the base's ID. Commit 7efb248 gives the expected
ID to the bench, and xcheck-0504 passed on the same build with 0x4E46_0101
and on the base with 0x4E46_0100. The local density and the SRAM flops stay
in signoff/pending. The metal-only revision has neither step, because its
cells and places are those of the ECO revision.

4 Worst endpoints
=================

The ten worst setup and hold endpoints of the base are listed below
(``scripts/worst_endpoints.py`` on the sign-off's timing).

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

The same script gave identical lists for the ECO and metal-only revisions,
compared line by line. They are listed below.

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

The base database of this run is the one of signoff-2021, whose picture is
``img/signoff-2021.png``. The close view below shows the register block's
box in the metal-only database, with the 58 used spares in green
(``make meco-image``).

.. image:: img/signoff-0343-meco-registers.png

6 Open and unchecked
====================

The used spare flops keep their spare names, where the RTL's names were
asked for, because the sign-off counts a renamed instance as one cell
removed and one added. The nets released for the router (four here) are
rerouted without being part of the change, and ``nets_rerouted`` counts
them. The local density of the scheduler region and the SRAM launch flops
stay open. The make target failed as a whole on those two project checks
and on the metal-only four-state check above.
