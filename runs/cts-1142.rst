=============================================================
Run cts-1142: quadrant hubs and run-start buffers in the tree
=============================================================

1 Runs
======

Both trials rebuilt the clock tree from the placed database of whole run
signoff-0810 (commit 547290e) in a flow folder of their own, with the clock
scripts of bfe9b2f and the edits below, and ran ``do-4_1_cts do-4_cts`` and
then the flow's own ``do-5_1_grt`` with its repair, at ``NUM_CORES=3``. The
clock, routing and constraint files of bfe9b2f equal those of 547290e. Each
tree was also routed globally by a short script that reads ``4_cts.odb``,
sources ``flow/fastroute.tcl`` and ``flow/global_route_setup.tcl`` and runs
``global_route -allow_congestion`` without repair, and signoff-0810's own
``4_cts.odb`` was routed the same way. The clock figures come from
``scripts/clock_tree_report.py --global-route``. The port skew is the largest
distance of a port register of ``clk_core`` from the mean latency of all its
registers, as the sign-off's clocks check takes it. On signoff-0810's routed
database and its slow extraction this reading gave 0.752 ns, the
``u_egress.m_axis_tdata[35]`` register at 3.012 ns, a mean of 2.260 ns and 34 of
184 port registers over 0.5 ns, as the sign-off did. The trials are listed in
the next table.

========  ==============================================================  ==========
Run       Content                                                         Commit
========  ==============================================================  ==========
cts-1049  A hub buffer for each quadrant below the driver of every        bfe9b2f+
          gated tree whose taps lie in more than one quadrant
cts-1142  As cts-1049, and a run that would take its parent net over      bfe9b2f+
          the branch wire limit (1,120 um) starts with a buffer beside
          the branch point (34 buffers)
========  ==============================================================  ==========

Neither edit was committed.

2 Cause
=======

A core clock gate whose registers spread over more than one tap is placed at
the point of their inner box nearest the core centre, and its tree is grown
from a buffer beside it. In signoff-0810 the egress and send gates stand at
the core centre, about (1,490, 1,000) um, while their registers spread over
boxes of about 1,000 by 1,060 um around them in three quadrants. The driver's
net then holds the first piece of each quadrant's run. The next lines give
the summed Manhattan distance from each driver to its loads on
signoff-0810's ``4_cts.odb``:

.. code-block:: text

   clk_gate_25_driver_net   4 loads   2,876 um                        (send gate)
   clk_gate_4_driver_net    4 loads   2,579 um                        (egress skid gate)
   clk_gate_3_driver_net    4 loads   2,422 um                        (egress output gate)

The tree script does not do what its comment on ``branch_run`` says. A run
that would take its parent over the branch wire limit gets a buffer of its
own, but ``buffer_run`` puts the buffers of a run at its far end and at steps
along it, so the first piece of wire stays on the parent net in any case. The
wire limit therefore bounds nothing. A branch point less than 350 um from its
parent also gets no buffer, so the runs below it start on the parent's net
too. The balance pads then go in at the far end of such a leg, where a
``buf_2`` takes the slow edge with its weak input stage.

3 Trials
========

A hub for each quadrant (run cts-1049) moved the long wire one level down
rather than removing it. Each quadrant's group still splits into two runs at
its first branch point, and both runs start on the hub's net. On the short
script's global route the hub nets of the send and egress gates reached 1,177
to 1,584 um from hub to loads over two legs, and the pads at their far ends read as before (fast
corner, flow constraints):

.. code-block:: text

   Cap     Slew    Delay    Time
   0.40    0.02    0.06    0.86 ^ clk_gate_3_tree_ne_hub/X (sg13g2_buf_16)
   0.00    0.04    0.55    1.41 ^ clock_pad_3220268/X (sg13g2_buf_2)

The flow's global route of cts-1049 had no overflow, and its repair reached
setup -0.063 ns and hold +0.027 ns, but hold started from -0.684 ns at 886
endpoints (signoff-0810: -0.350 ns at 262), mostly at scan-data pins of
engine and egress registers. The incremental route after the repair then stopped with
``GRT-0232`` on two gcells at (2,066, 936) and (2,066, 1,066) um, in the
channel between the two banks of slice 1 (a clock leaf among the sources).

Run cts-1142 made the comment true, so that no net takes more than 1,120 um
of runs. On placement estimates its tree read 3.175 ns after the trim against
3.043 ns (cts-1049) and 3.036 ns (signoff-0810), since every start buffer is
one more stage. Its first global route stopped with 21 overflows, all in the
same channel, x 2,066 to 2,110 um and y 929 to 1,095 um, where start and
H-tree buffers of the core tree and of several gated trees stand among the
repair buffers. The short script's route of it left 8 overflows, and the
fabric clock's trunk read 0.41 ns later than in signoff-0810's tree there.

4 Results
=========

The next table gives the core clock on the short script's global route for
all three trees, and signoff-0810 also on the flow's own ``5_1_grt.odb``.
Port skew is given at slow, typical and fast, against the limit of 0.5 ns.

==========================  =========  =========  =======  =======  =====================  ========
Tree, reading               Slow       Slow       Typical  Fast     Port skew              Overflow
                            insertion  skew       skew     skew     slow / typ / fast
==========================  =========  =========  =======  =======  =====================  ========
signoff-0810, flow 5_1_grt  3.781      1.473      1.145    0.909    0.968 / 0.754 / 0.593  0
signoff-0810, short route   3.130      1.011      0.727    0.537    0.530 / 0.390 / 0.293  0
cts-1049, short route       3.449      1.059      0.784    0.610    0.576 / 0.441 / 0.350  0
cts-1142, short route       3.796      1.419      1.011    0.761    0.648 / 0.486 / 0.380  8
==========================  =========  =========  =======  =======  =====================  ========

Setup and hold after the repair of the flow's global-route stage are given
in the next table.

============  ============  ==========  ==================================
Tree          Setup (ns)    Hold (ns)   Global route
============  ============  ==========  ==================================
signoff-0810  -0.083        +0.027      0 overflow
cts-1049      -0.063        +0.027      stopped after repair (GRT-0232)
cts-1142      n/a           n/a         stopped, 21 overflows
============  ============  ==========  ==================================

Both trees are worse than signoff-0810's on the same reading, and neither
passes the flow's global route, so the clock scripts are unchanged.

5 What failed or went unchecked
===============================

* The cause above stands. The two fixes of the gated legs that were tried
  either left the long wire one level down or crowded the bank channel of
  slice 1 until global routing overflowed there. Moving the gates off the
  core centre, splitting a gate's registers into clusters with a driver at
  each, and building each gated subtree as its own H-tree at its registers'
  centroid were not run, and nor was a change to the balance of the ingress
  and egress port registers.
* The short script's global route reads signoff-0810's tree 0.65 ns earlier
  at its latest register than the flow's own ``5_1_grt.odb`` does (3.130
  against 3.781 ns; ``u_sym_engine.send_lane[15]`` 2.685 against 3.781 ns,
  its trunk part 0.772 against 0.955 ns), and below the sign-off's extraction
  (3.315 ns). The figures of runs cts-0811 to cts-0930 came from the same kind
  of route. Where the difference arises (pin access, timing-driven routing,
  or the repair's legalization and incremental route) was not traced.
* The flow's global route of cts-1049 stopped before it wrote a database, so
  that tree has no reading on the flow's own route.
* No detailed route, extraction or sign-off was run on either tree.
* The port-skew reading takes port registers from the fanout of every input
  (data and scan-data pins only) and the fanin of every output. It matches the
  sign-off's count for ``clk_core`` (184) but finds 178 against 195 for
  ``clk_fab``, which was not traced.
