===================================================================
Run cts-1740: clock gates copied at their register groups
===================================================================

1 Runs
======

Every run rebuilt the clock tree from the placed database of whole run
signoff-1044 (commit bfe9b2f), copied into a flow folder of its own, with the
clock scripts of commit 998b3c1 and the edits of ``flow/clock_tree.tcl``
listed below. Each ran ``do-4_1_cts do-4_cts`` and then the flow's own
``do-5_1_grt`` with its repair, at ``FLOW_THREADS=4``. A control with the
unchanged scripts of 998b3c1 ran first in the same way from 15:52 UTC. The
runs are listed in the next table.

========  ==================================================================  ======
Run       Content                                                             Copies
========  ==================================================================  ======
cts-1612  Every core gate whose registers span more than one tap is copied    64
          once for each tap group, and the copies hang on the gates' H-tree
cts-1644  Only gates whose tap groups lie farther apart than the branch       24
          wire limit (1,120 um) are copied
cts-1711  As cts-1644, and the copied gates hang on the taps' H-tree          24
cts-1740  As cts-1711, and the scheduler's gates are not copied (commit       14
          bdab5b6)
========  ==================================================================  ======

The clock figures come from ``scripts/clock_tree_report.py --global-route``
on each ``5_1_grt.odb``. The port skew was read with the short OpenSTA script
of run cts-1427 on the same estimates at each corner's capacitance scale,
without the SDC's derates. Setup and hold are the final lines of the
global-route stage's repair.

2 Cause
=======

The control repeats the figures of run cts-1427 exactly at four threads. Its
latest register at slow is ``u_egress.skid_data[16]`` at 3.094 ns, of which
0.747 ns fall to the skid gate and its driver with the wire they drive, and
0.790 ns to balance pads. The gate stands near the core centre, and its
driver carries the first legs to registers in three quadrants (capture clock
path from the edge at 8.474 ns, slow, global route, no derates):

.. code-block:: text

   Fanout  Cap    Slew   Delay    Time
        1  0.031  0.208  0.268    9.961 ^ u_egress.u_skid_gate.u_cell/GCLK (sg13g2_slgcp_1)
        5  0.447  0.135  0.233   10.194 ^ clk_gate_4_driver/X (sg13g2_buf_16)
        2  0.059  0.063  0.465   10.658 ^ clk_gate_4_tree_nea_1/X (sg13g2_buf_16)

Five pads then follow on the north-east leg. Without its pads the skid gate's
latest register would read 2.789 ns, while every register outside that gate's
tree reads 2.62 ns at most without pads.

The tap groups of every core gate were measured on the control's tree. The
egress output and skid gates, the send gate and the scheduler's front gate
have groups 1,768 to 2,295 um apart, every other gate 1,072 um at most. A
gate copied for each group stands at the group's median, so its driver
carries no long leg.

The balance reads placement estimates. There the latest branch without pads
is the slice 2 accumulator gate's branch on the gates' H-tree (2.981 ns in the
control), and every branch is padded up to it, while global route reads that
branch at 2.616 ns. This target decides most of the insertion delay and was
not changed. It rose to 3.106 ns in run cts-1644, where the copies of the
egress and send gates joined the gates' H-tree in the north-east quadrant and
that branch's H-tree part grew from 1.226 to 1.349 ns on placement estimates.
Hung on the taps' H-tree instead (runs cts-1711 and cts-1740), the copies left
the target at 3.008 and 2.983 ns. All these targets are the first pass of the
trim.

The ECO revision's plan in run eco-1232 rewires the enable pin of
``u_peel_sched.u_front.u_gate.u_cell`` alone. A copy of that gate would keep
the old enable, and the ECO's cone comparison covers only endpoints that the
ECO netlist has, so it would not see the mismatch. Run cts-1711 copied that
gate ten times, so run cts-1740 keeps the scheduler's gates whole.

3 Change
========

In ``flow/clock_tree.tcl`` a core clock gate whose tap groups lie farther
apart than the branch wire limit is copied once for each group. A copy takes
every input of the original, the enable and the scan-mode enable too, and
clocks its group on a net of its own. The largest group keeps the original
instance, so the name that the ECO's plan uses still exists. The constraints,
the leaf-slot script and the scan scripts name no gate. Each
copy stands at its group's median with a ``sg13g2_buf_16`` driver beside it,
and hangs on the taps' H-tree without a tap of its own. Gates of the
scheduler region are not copied. In run cts-1740 this copied the egress output
and skid gates five times each and the send gate four times. The leaf size of
6, the fanout limit of 8 and the port-register trim are unchanged.

4 Results
=========

The next table gives the core clock on global-route estimates. The limits are
3.0 ns of insertion, 0.7 ns of skew and 0.5 ns of port skew.

==========  =========  ======  =============  ============  =====================
Run         Slow       Slow    Typical        Fast          Port skew
            insertion  skew    insertion,     insertion,    slow / typ / fast
                               skew           skew
==========  =========  ======  =============  ============  =====================
Control     3.094      0.807   2.137, 0.580   1.574, 0.446  0.394 / 0.263 / 0.185
cts-1612    2.990      0.654   2.045, 0.468   1.474, 0.336  0.368 / 0.259 / 0.187
cts-1644    3.082      0.641   2.047, 0.383   1.479, 0.277  0.282 / 0.188 / 0.137
cts-1711    2.986      0.608   2.085, 0.441   1.545, 0.362  0.267 / 0.232 / 0.199
cts-1740    2.973      0.631   1.993, 0.394   1.418, 0.264  0.264 / 0.170 / 0.118
==========  =========  ======  =============  ============  =====================

The shift mode reads the same as ``func`` in every run, and
``clock_tree_report`` passes for runs cts-1612, cts-1711 and cts-1740. The
fabric clock reads 2.029 to 2.171 ns and 0.055 to 0.059 ns at slow. Timing
after the stage's repair is given in the next table, with the report after
the incremental route.

==========  =======================================  ==========  ===============  ========
Run         Setup after repair (ns), endpoint        Hold (ns)   Report WNS, TNS  Overflow
==========  =======================================  ==========  ===============  ========
Control     -0.154 ``u_peel_sched.list_addr[6]``     +0.050      -0.17, -0.27     0
cts-1612    -0.257 ``u_peel_sched.list_addr[6]``     +0.050      -0.38, -0.75     0
cts-1644    -0.180 ``u_peel_sched.list_addr[6]``     +0.051      -0.28, -0.65     0
cts-1711    -0.085 ``u_front.flip_valid``            +0.050      -0.11, -0.11     0
cts-1740    +0.008 ``u_front.fifo_op[2][6]``         +0.050      -0.06, -0.18     0
==========  =======================================  ==========  ===============  ========

Before the repair every variant read better than the control (-1.078 to
-1.238 ns against -1.376 ns). Run cts-1612 lost 0.103 ns on the column-list
address path in the repair. Its launch and capture registers are both
ungated, their clock skew read as in the control (0.460 against 0.449 ns
with derates), and the repaired data path came out 0.19 ns longer, so that
loss is taken as the repair's scatter rather than the copies' effect. In run cts-1740 the latest register is
``u_sym_engine.g_slice[2].u_slice.hold_data[35]`` (2.973 ns: trunk 0.881,
H-tree 0.698, gates 0.441, padding 0.664 ns). The skid gate's latest register
now reads 2.862 ns and 2.246 ns without pads. Run cts-1740 beats the control
on insertion, skew, port skew and setup, so its edit was committed.

The enable pins of the copied gates keep their margin. The worst enable
setup of the gates at slow in ``func`` on global-route estimates is +0.34 ns
at ``u_egress.u_skid_gate.u_cell_copy_2`` in run cts-1740, against +0.23 ns
at the skid gate in the control. The leaf
slot script passes on every tree with 15 free slots on ``clk_core`` and 8 and
24 on ``clk_fab``. The scan shift simulation of ``scripts/scan_shift_sim.py``
passes all 9 chains on the ``5_1_grt.odb`` of every variant, with 92, 52, 52
and 42 clock gates forced on by ``scan_mode``.

5 What failed or went unchecked
===============================

* No detailed route, extraction or sign-off was run on any tree, so the
  sign-off's figures are not known. The margins on global-route estimates are
  small (27 ps of insertion and 69 ps of skew in run cts-1740).
* Equivalence and the ``rtl`` comparison of the sign-off were not run on a
  netlist with copied gates. The copies share the enable, clock and scan-mode
  nets of their original, but that register equivalence holds was not shown.
* The ECO revision was not built on a base with copied gates. Its plan of run
  eco-1232 rewires no enable of a copied gate. A later ECO that changes the
  enable of a copied gate would leave the copies on the old enable, and the
  ECO's cone comparison would not report it.
* The setup differences after the repair are of the size of the repair's own
  scatter (run cts-1427), and the worst endpoint moved between runs. The
  setup gain of run cts-1740 is not claimed as the change's effect.
* The balance target on placement estimates (2.983 ns in run cts-1740) still
  sets most of the insertion. In the control, global route read the branch
  that set it 0.37 ns earlier. Balancing on global-route estimates was not
  tried again.
* The port-skew reading and the per-gate readings are short scripts outside
  the repository.
