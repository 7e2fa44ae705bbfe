======================================================
Run eco-0346: ECO revision on the routed base database
======================================================

1 Run
=====

The ECO stage (``make eco``, eco/eco.mk) ran at three threads on a copy of
run route-2128's flow folder (``ECO_BASE_FLOW=build/base_flow``, holding that
run's 6_final.odb, 6_final.sdc, 1_synth.v and scan_chains.txt). The patched
tree was synthesized by ``make eco`` at 02:15 with the base's settings
(flow/config.mk, VERILOG_FILES of build/eco/tree, variant ``eco``, 68 s),
which gave 10,046 flops as in run synth-0048. The stage from the routed
database onward (``make eco-patch eco-finish eco-frozen``, commit 7236b64)
started at 03:46, ran the database edits, legalisation, incremental global
route, detailed route, diode rounds and fill until 04:15, and the stock
``do-6_report`` and ``do-gds`` targets until 04:21. Most of the sign-off then
ran on the result (section 6). Its equivalence failure led to the changes of
section 7, with which the stage ran again from 04:38 (run eco-0438, stopped
before its final report).

2 Changed registers
===================

eco/eco_cones.py simulates the patched netlist and the routed base netlist
on one set of 8,192-bit random words at every register output, macro output
and port, and compares them at every register, clock-gate and macro input and
every output port. The scan outputs are left out, since the RTL ties them
low and the chains drive them. A routed net is replaced where a net of the
patched netlist, with every new register at 0, equals it, and driving its
loads from a copy of that net mends changed endpoints and leaves every other
endpoint as it was. Other changed endpoints get a copy of their cone, down to
nets that the routed netlist holds. The results are given in the next table, with those of the
cone search of run eco-0438.

===================================  ==========  ==========
Item                                 eco-0346    eco-0438
===================================  ==========  ==========
Endpoints that differ                137         126
Registers new to the layout          28          28
Routed nets replaced                 7           6
Endpoints with a copied cone         0           0
Cone cells                           78          105
Registers whose clock differs        0           0
===================================  ==========  ==========

The 28 new registers are the 21 of the specification's table and the seven
bits of ``u_cdc.cmd_limit``, which the base synthesis keeps but the base flow
removed from the layout because nothing read them. The first replacement, a
net of the selector's issue gated anew by the stop, mended 113 endpoints
with two cells. A first try that copied the patched netlist's cones of every
changed endpoint needed 516 cells.

3 Cells and budget
==================

The stage reported the figures in the next table (eco.rpt in the flow's
reports). Fillers are not counted.

==================================  =====
Cells                               Count
==================================  =====
Added                               160
Moved                               0
Resized                             0
Removed                             24
Added plus moved, budget 400        160
==================================  =====

The added cells are the 28 flops (``sg13g2_sdfrbpq_1``), 78 cone cells, 25
buffers that take new loads off weak gates at their nearest pin, 4 buffers
that split nets at the fanout limit of 8, 3 input buffers (``sg13g2_buf_1``)
on the ports ``ahb_hwdata[16]`` to ``[18]``, which the base left unread, and
22 antenna diodes. The 24 removed cells are the gates behind the replaced
nets that nothing read any more. The frozen check passed with the 28 new
flops and the 24 removed cells as its exceptions.

4 Clock leaves and scan chains
==============================

Every new flop joined an existing leaf of its clock, or of its clock gate,
with a free slot, and no clock buffer was added. Each was chained ahead of a
scan flop on its own leaf, and the first stage of each new synchronizer
ahead of its second stage. The next table lists them, with
the load count of the leaf once the flop joined it, the chain and the flop
that it now stands ahead of.

==================================  ================================================  =====  =====  ==================================================
Flop                                Leaf                                              Loads  Chain  Ahead of
==================================  ================================================  =====  =====  ==================================================
``u_peel_sched.limit_stop``         ``clk_core_tap_scheduler_11_leaf_611_net``        7      2      ``u_peel_sched.ldpc_pivot[4]``
``u_reg_ahb.ctrl_limit_ie``         ``clknet_4_1__leaf_clk_fab_tap_registers_regs``   8      8      ``u_reg_ahb.read_index[0]``
``u_reg_ahb.ctrl_limit_flag``       ``clknet_4_4__leaf_clk_fab_tap_registers_regs``   8      8      ``u_reg_ahb.response_state[0]``
``u_cdc.core_paused``               ``clknet_4_5__leaf_clk_fab_tap_registers_regs``   8      8      ``u_cdc.blocked_delay``
``u_reg_ahb.status_paused``         ``clknet_4_7__leaf_clk_fab_tap_registers_regs``   7      8      ``u_reg_ahb.reg_limit[6]``
``u_cdc.continue_seen``             ``clk_core_tap_scheduler_5_leaf_159_net``         7      5      ``u_peel_sched.u_service.entry_queue[0][4]``
``u_cdc.continue_delay``            ``clk_core_tap_scheduler_5_leaf_162_net``         6      5      ``u_peel_sched.u_service.entry_count[0]``
``u_ctrl.cfg_limit[2]``             ``clk_gate_1_tap_leaf_1347_net``                  7      6      ``u_ctrl.cfg_repair_first[11]``
``u_ctrl.cfg_limit[1]``             ``clk_gate_1_tap_leaf_1347_net``                  8      6      ``u_ctrl.cfg_repair_first[11]``
``u_ctrl.cfg_limit[6]``             ``clk_gate_1_tap_leaf_1348_net``                  7      6      ``u_ctrl.cfg_repair_first[1]``
``u_ctrl.cfg_limit[5]``             ``clk_gate_1_tap_leaf_1348_net``                  8      6      ``u_ctrl.cfg_repair_first[1]``
``u_ctrl.cfg_limit[3]``             ``clk_gate_1_tap_leaf_1346_net``                  7      6      ``u_ctrl.cfg_sym_beats[4]``
``u_peel_sched.limit_taken``        ``clk_core_tap_scheduler_11_leaf_626_net``        6      2      ``u_peel_sched.u_walk.ldpc_degree[136]``
``u_ctrl.cfg_limit[4]``             ``clk_gate_1_tap_leaf_1346_net``                  8      6      ``u_ctrl.cfg_sym_beats[4]``
``u_ctrl.cfg_limit[0]``             ``clk_gate_1_tap_leaf_1339_net``                  7      6      ``u_ctrl.cfg_k[0]``
``u_cdc.u_paused_sync.data_out``    ``clknet_4_15__leaf_clk_fab_tap_registers_regs``  7      8      ``u_reg_ahb.reg_repair_first[1]``
``u_cdc.u_continue_sync.data_out``  ``clk_core_tap_channel1_1_leaf_333_net``          7      5      ``u_sym_engine.g_slice[1].u_slice.ingress_row[4]``
``u_cdc.cmd_limit[2]``              ``clknet_3_5_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_repair_first[12]``
``u_cdc.cmd_limit[1]``              ``clknet_3_7_0_u_cdc.payload_clk``                7      8      ``u_cdc.cmd_repair_first[13]``
``u_cdc.cmd_limit[6]``              ``clknet_3_7_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_repair_first[13]``
``u_cdc.cmd_limit[5]``              ``clknet_3_4_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_repair_count[3]``
``u_cdc.cmd_limit[3]``              ``clknet_3_6_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_sym_beats[3]``
``u_cdc.cmd_limit[4]``              ``clknet_3_0_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_num_rx[8]``
``u_cdc.cmd_limit[0]``              ``clknet_3_1_0_u_cdc.payload_clk``                8      8      ``u_cdc.cmd_k[2]``
``u_cdc.u_paused_sync.stage1``      ``clknet_4_15__leaf_clk_fab_tap_registers_regs``  8      8      ``u_cdc.u_paused_sync.data_out``
``u_cdc.u_continue_sync.stage1``    ``clk_core_tap_channel1_1_leaf_333_net``          8      5      ``u_cdc.u_continue_sync.data_out``
``u_ctrl.paused``                   ``clk_core_tap_scheduler_6_leaf_266_net``         7      5      ``u_peel_sched.u_service.entry_tail[2]``
``u_cdc.continue_request``          ``clknet_4_0__leaf_clk_fab_tap_registers_regs``   8      8      ``u_reg_ahb.write_index[1]``
==================================  ================================================  =====  =====  ==================================================

The chain list of the variant (scan_chains.txt) was written with the new
flops by eco/scan_chains.py.

5 Routing
=========

The wires of 289 nets were removed: every net whose pins changed and the
clock leaves, scan links and enable nets that gained a pin. Legalisation
moved only new cells (1,843 um in all, 127 um at most), and the base cells
stayed locked. The detailed router, after an incremental global route, went
from 2,125 violations to 0 in four passes. The antenna check then found 11
nets, the diode round inserted 22 diodes, and the router ended at 0 again.
One net was left over the rule, ``net18650`` at
``u_peel_sched.u_column_list.rdata[25]``, which the base had already (ratio
211.43 against 200), so the rounds stopped there.

6 Sign-off
==========

The layout checks of the sign-off ran at three jobs from 04:21
(``--only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,
macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,goals``, ``-D base=build/base_flow``).
It was stopped after 17 minutes to make room for run eco-0438, before macros,
rtl, drc, lvs and goals had ended, so the budget goal was not judged. The verdicts are given in the next table.

==============================  =========  ==================================================================
Check                           Verdict    Figure
==============================  =========  ==================================================================
design, size, structure         PASS
crossings                       PASS       11 of 11 items, with the new synchronizers
placement, grid, parasitics     PASS
frozen                          PASS       ports, pins, pin order, outline, placement, clock tree
corners, clocks, sdc            PASS
constrained, exceptions         PASS
routing                         PASS       6 of 6 items
antenna                         FAIL       net18650 only, ratio 211.43 as in the base
slack                           FAIL       setup -0.988 ns at the slow corner, 3 endpoints, from
                                           ``ahb_hwdata[17]`` to ``u_reg_ahb.irq``
electrical                      FAIL       the three new input buffers (``buf_1``) drive 381 to 444 fF
                                           against 300, ``input17936`` 306 fF, and 9 pins behind them are
                                           over the slew limit, besides the base's SRAM pins
equiv                           FAIL       830 of 10,001 registers differ, 775 of them in the front
macros, rtl, drc, lvs, goals    not ended
==============================  =========  ==================================================================

7 Cause of the equivalence failure
==================================

On random words a net behind a wide AND or OR reads all 0 or all 1, so the
simulation took three such nets of the patched netlist for constants, and
the copy drove them from tie cells through inverters. They lay in the cone
that replaced the front's net ``_079660_``, whose gated slot registers
(``fifo_op``, ``ctx_mask``, ``queue_row``, ``reduce_mask``, ``word_slot``)
make up most of the registers that differ. The same effect can hide a
change: an endpoint whose new term matters only when a dozen others are 0
reads equal on uniform random words. The stage now draws every
leaf with odds of its own in each of 16 segments of the word (from 1 in 32
to 31 in 32), never takes a net for a constant unless it is one in the
patched netlist, and drives the three new input buffers with ``buf_8``.
The simulation is still no proof. The sign-off's equivalence check is the
proof of the result.

On the same netlists the changed search then found 126 changed endpoints,
mended by 6 replacements with 105 cone cells (the front's replacement takes
41 cells instead of 13). The biased words show 11 fewer changed endpoints
than the uniform ones, so neither set of words is complete on its own. Run
eco-0438 added 187 cells (46 of them tap, split and port buffers), moved
none and removed 23, and after three diode rounds left only the base's
antenna net. It was stopped at 05:26 during the final report, before its
GDS, so no sign-off has judged it.

8 Earlier tries
===============

* The first try (01:00) copied the patched netlist's cones of every changed
  endpoint, 516 cells and 28 flops, and was stopped before detailed routing
  began.
* The second (01:06) gave each new cell and its output net one name, which
  the sign-off's Yosys refused when it read the netlist. It also spent two
  diode rounds on net18650, the base's own antenna net.
* The third and fourth (the ``make eco`` of 02:15 and a run at 02:56) added
  120 and 135 cells. The fourth's sign-off, stopped before equiv and rtl had
  ended, read 11 slew and 15 capacitance pins at the slow corner (against the
  base's 8 and 13), input ports ``rst_fab_n`` and ``scan_en`` feeding new
  flops without a buffer, and four resized base cells moved by legalisation.
  Its slack check passed 42 of 42 items. New loads on weak gates far from
  their pins now hang on a buffer at the nearest pin, and ports are read
  through their input buffers.

9 Not run
=========

* The sign-off's macros, rtl, drc, lvs and goals checks did not end, and
  bench, coverage, mutants, gatesim, power and ir, which need the ECO bench
  of another author, were not asked for. The frozen check's figures
  (cells_added and cells_moved) were therefore not judged against the goal.
* Run eco-0438 was stopped before its final report and GDS, and no
  sign-off ran on it.
* The project's scan shift simulation, leaf-slot count and local density
  were not run on the ECO database. The chains were checked only by the
  sign-off's crossing check and by the stage's own bookkeeping.
* The fixes of section 7 for the slack and electrical misses (a ``buf_8``
  on each newly read port) and for the equivalence failure had not been
  judged by the sign-off.
* The base is run route-2128's database, not the final base of this
  session's whole run.
