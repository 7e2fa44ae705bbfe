====================================================================
Run eco-0843: ECO revision on route-0350, changed registers by proof
====================================================================

1 Run
=====

The ECO stage ran at three threads on a copy of run route-0350's flow folder
(``ECO_BASE_FLOW=build/base_flow``, holding that run's 6_final.odb,
6_final.sdc, 1_synth.v, 6_final.v and scan_chains.txt). The patched tree was
synthesized by ``make eco-tree eco-synth`` at 08:09 with the base's settings
(68 s). ``make eco-patch eco-finish eco-frozen`` started at 08:43 at commit
e670871 with the tap buffers of section 5 removed (committed as dfa98af) and
ended at 09:23 with the final report, GDS and the frozen except list. The
sign-off then ran on the result (section 7). A whole ``make eco`` at commit
c7fc4f1 into a second flow folder (build/eco_flow_check, 10:32 to 11:20)
gave the same eco.rpt, line for line, and the same frozen except list. No
sign-off ran on that second database.

2 Cause of the equivalence failure
==================================

Run eco-0346 found the changed registers by simulating both netlists on
random words, and took a routed net for an ECO net wherever their words were
equal. On the netlists of this run that search found 150 changed endpoints,
while the proof below finds 307. The 157 that it missed are registers of the
scheduler (``u_select.count``, ``u_ripple.ldpc_left``, ``walk_count``,
``u_front.link_row`` and others) whose new term matters only when several
rare conditions meet, so no random word showed them. Nets matched by their
words had the same weakness. In a trial on the same netlists, a plan made
wholly from simulated matches, as in run eco-0346, failed the proof of
section 3 at 56 endpoints and 14 offered nets.

3 Fix: change search and plan by proof
======================================

eco/eco_proof.py builds one and-inverter graph of both netlists from the
cells' Liberty functions, with register, clock-gate and macro outputs and
ports as shared inputs matched by name. Structural hashing settles most
endpoints. The rest go into one miter, which ABC sweeps with ``&fraig -x``.
An output that the sweep reduces to constant 0 is equal, one whose
counterexample (from ABC, from biased random words or from ABC's ``sat`` on
that output alone) makes the two sides differ in the graph is changed, and
any other counts as changed. eco/eco_cones.py compares every register,
clock-gate and macro input and every output port this way.

The copy of the changed logic still draws its candidates from the simulation,
but keeps only what is proved: a routed net offered for an ECO net or for its
complement, and the root of a replacement (equal to the ECO net with the new
registers held at 0). The routed netlist as the plan leaves it is then proved
equal to the patched netlist at every endpoint, and every offered net equal
to the ECO net that it stands for. Rejected endpoints get a copied cone, and
a replacement that breaks more endpoints than it mends is dropped. The stage
stops if no plan passes within eight attempts. The figures of this run are
given in the next table (5_eco_cones.log).

========================================  ===========
Item                                      eco-0843
========================================  ===========
Endpoints compared                        34,268
Equal, changed, undecided                 33,961, 307, 0
Time of the endpoint proof                3 s
Candidate nets proved                     31,971 in 15 s
Plan attempts, checks of the last         2, 36,185 equal of 36,185
Replaced nets                             7
Endpoints with a copied cone              57
New flops, cone cells                     14, 232
Whole script                              about 40 s
========================================  ===========

The check was seen to fail on a bad input. In a copy of the patched netlist
one ``sg13g2_nor3_1`` (``_168555_``, behind ``u_ctrl.block_cycles[3]``) was
made a ``sg13g2_nand3_1``. The search then gave 308 changed endpoints, the
307 above and ``u_ctrl.block_cycles[3] D``, and the plan copied that cone
(233 cells). The first plan of this run, with proved offers but the
replacements that the simulation scored, was rejected at 54 endpoints, and
the second passed.

The route-0350 base already holds the ``cfg_limit`` and ``cmd_limit`` flops,
so 14 flops are new: the seven of ``clk_fab`` and seven of ``clk_core`` of
the specification's table, without ``cfg_limit``.

4 Cells and budget
==================

The stage reported the figures in the next table (eco.rpt). Fillers are not
counted.

==================================  =====
Cells                               Count
==================================  =====
Added                               333
Moved                               0
Resized                             0
Removed                             140
Added plus moved, budget 400        333
==================================  =====

The added cells are the 14 flops (``sg13g2_sdfrbpq_1``), 232 cone cells, 7
buffers that split nets at the fanout limit of 8, 3 input buffers
(``sg13g2_buf_8``) on ``ahb_hwdata[16]`` to ``[18]``, 68 buffers of the
timing repair of section 5 and 9 antenna diodes. The 140 removed cells are
the gates behind the replaced nets and rewired endpoints that nothing read
any more. Every new flop joined an existing leaf of its clock with a free
slot, and the chain of that leaf. The first attempt of the stage stopped with
FLW-0947, because a flop of ``clk_fab`` took the slot that a synchronizer's
first stage needed on the leaf of its second stage. The second stage now
reserves both slots.

5 Timing repair
===============

The stage now repairs the new logic before routing, on placement estimates
whose capacitance is scaled as the sign-off's extraction scales it (1.12 at
the slow corner, 0.88 at the fast one). Only new cells and nets whose pins
changed may change: every other net, and every base cell without a pin on
such a net, is dont_touch, and buffer removal and pin swaps are off. A base
cell that repair resized gets its master back, so that it keeps its place.
The repair lines of 5_eco.log were:

::

  [INFO RSZ-0034] Found 43 slew violations.
  [INFO RSZ-0038] Inserted 49 buffers in 33 nets.
  0* | ... | -1.127 | -131.8 | -10.8 | 196 | u_peel_sched.list_addr\[6\]$_DFF_P_/D
  final | ... | -0.286 | -127.7 | -6.0 | 181 | u_peel_sched.u_walk.slot_skip\[0\]$_DFFE_PN0P_/D
  [INFO RSZ-0040] Inserted 19 buffers.

Eighteen base cells that repair had resized were put back. The first try of
this run, which still hung a ``sg13g2_buf_2`` on every new load more than
10 um from a weak base gate, had 92 such buffers, and would have gone over
the budget with the repair buffers. That rule was dropped, and the repair
buffers only the nets over a limit.

6 Routing
=========

The wires of 612 nets were removed. After an incremental global route, the
detailed router went from 3,351 violations to 0 in five passes. The antenna
check then found 3 nets, the diode round inserted 9 diodes, and the router
ended at 0 again with no antenna net (the base has none).

7 Sign-off
==========

The sign-off ran at three jobs from 09:23 (``signoff run
signoff/nitratine_fcd_eco.toml -D flow=build/eco_flow -D base=build/base_flow
-j 3 --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,
macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,goals``, folder
build/signoff/eco_0843). The verdicts are given in the next table against
run eco-0346.

==============================  ============================  ==================================================
Check                           eco-0346                      eco-0843
==============================  ============================  ==================================================
equiv                           FAIL, 830 registers differ    PASS
rtl                             not ended                     PASS, 34,248 of 34,249 points by proof, one
                                                              (``u_service.slot_rest[0][63]``) on 20,000
                                                              random cycles
antenna                         FAIL, net18650 (base's)       PASS, no net
slack                           FAIL, -0.988 ns at            OPEN, setup -0.103 ns at the slow corner, 2
                                ``ahb_hwdata[17]``            endpoints, u_front.columns_left to
                                                              ``u_peel_sched.list_addr[6]``, the base's path
electrical                      FAIL, three buf_1 port        OPEN, the base's 12 SRAM input pins over the
                                buffers over 300 fF           slew limit, worst A_BM[7] 0.661 ns against 0.595
clocks                          PASS                          FAIL, port skew of clk_core 0.775 ns at slow and
                                                              0.583 ns at typical against 0.5 (the base's tree)
frozen                          PASS                          PASS, 140 placement and 14 clock-tree exceptions
goals                           not ended                     ERROR, 2 of 3 items: cells added plus moved 324
                                                              (diodes not counted) within 400, but
                                                              ``bench_decode_cycles`` needs the bench in the
                                                              same run (see below)
drc, lvs, macros                not ended                     PASS (main deck, no extra rules)
design, size, structure,        PASS                          PASS, hold +0.047 ns
crossings, placement, grid,
parasitics, corners, sdc,
constrained, exceptions,
routing
==============================  ============================  ==================================================

Lines of the report:

::

  FAIL  equiv        6 of 7 items passed, 193 s
          fail pending/*: nothing fails under the pending row nitratine_fcd_eco:equiv: remove the row
  PASS  rtl          7 of 7 items passed, 1444 s
  PASS  drc          3 of 3 items passed, 1600 s
  OPEN  slack        41 of 42 items passed, 300 s
          fail setup/func/slow_1p08V_125C: -0.10274 ns (at least 0), u_peel_sched.u_front.columns_left$_DFF_PN0_/Q
          to u_peel_sched.list_addr[6]$_DFF_P_/D; 2 of 21096 endpoints miss, by 0.1152 ns in all
  FAIL  clocks       14 of 16 items passed, 665 s
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.7749 ns (at most 0.5), u_egress.m_axis_tdata[43]$_DFF_P_/CLK
          at 2.969, mean 2.194; 34 of 184 port registers over

The run ended at 09:51 with ``SIGNOFF FAIL`` (17 passed; failed: equiv,
antenna, clocks, goals; open: slack, electrical). The equiv and antenna
checks failed only on their stale pending rows, which this change removes.
The setup miss is the base's path, which read -0.369 ns on three address
flops in route-0350's sign-off. It runs through base cells only and reads
0.266 ns better here, which was not traced further. The twelve slew pins
are route-0350's own, each 0.1 to 13 ps worse (A_BM[7] 0.661 ns against
0.648 ns, with the same cells and connections on its net). The port skew is
the base's frozen tree (0.763 ns in route-0350), which the ECO's new loads on
its leaves moved by 12 ps. The pending rows of the ECO revision now hold
these three figures.

A second run from 09:51 (``--only design,bench,gatesim,power,ir,frozen,goals``,
folder build/signoff/eco_0843_function) judged the ECO database against the
patched bench:

::

  PASS  bench        16 of 16 items passed, 286 s
  PASS  power        4 of 4 items passed, 427 s
  PASS  gatesim      24 of 24 items passed, 727 s
  PASS  ir           2 of 2 items passed, 878 s
  figures: bench_decode_cycles=55006 power_mw=99.275 eco_cells_added_moved=324

The static IR drop was 1.64 mV (0.137%). Its goals check lacked the die area,
which only the placement check measures, as the first run lacked the bench's
figure. A third run from 10:06 (``--only design,bench,placement,frozen,goals``,
folder build/signoff/eco_0843_goals) passed all three goals (``SIGNOFF
PARTIAL``, 5 passed).

With the pending rows of this change, a fourth run from 10:17 (``--only
equiv,antenna,slack,electrical,clocks``, folder build/signoff/eco_0843_pending)
passed equiv (6 of 6) and antenna and left slack, electrical and clocks open
on their rows (``SIGNOFF PARTIAL``).

The project's scan shift simulation (``make scan-shift`` on the ECO
database, 10:12) traced 10,002 scan flops in 9 chains and passed, with no
mismatch in any chain (``SCAN SHIFT PASS (9 chains)``, 173 s).

8 Before and after
==================

The next table compares the two ECO runs. Run eco-0346 was on route-2128's
database, so its base figures differ.

===============================  =================  =================
Figure                           eco-0346           eco-0843
===============================  =================  =================
Base database                    route-2128         route-0350
Changed endpoints found          137 (simulated)    307 (proved)
New flops                        28                 14
Cells added, moved               160, 0             333 (324 counted), 0
Registers that differ (equiv)    830                0
RTL comparison                   not ended          7 of 7
DRC, LVS                         not ended          pass, pass
Setup at slow (ns)               -0.988             -0.103
Antenna nets                     1 (base's)         0
===============================  =================  =================

9 Not run
=========

* Coverage and mutants of the ECO bench were not run here (run bench-0238
  judged them on the patched tree). No single sign-off run covered every
  check, so the verdict stands as the union of the runs above.
* The project's leaf-slot count, local density and four-state check were not
  run on the ECO database.
* The proof of section 3 covers the plan against the patched netlist, with
  scan held off. The timing repair's buffers and the diodes are not in the
  plan. The sign-off's equivalence check judged the final netlist.
* The base is run route-0350's database, not the final base of this
  session's whole run.
