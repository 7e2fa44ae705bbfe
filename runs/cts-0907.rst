=====================================================
Run cts-0907: balance trim on global-route estimates
=====================================================

1 Runs
======

Every run rebuilt the clock tree from the placed database of run
route-0350 (whole run signoff-0309) in a flow folder of its own, with
``do-4_1_cts do-4_cts`` at ``NUM_CORES=3``. The tree was then globally routed
by a short script that reads ``4_cts.odb``, sources ``flow/fastroute.tcl`` and
``flow/global_route_setup.tcl`` and runs the flow's ``global_route`` with
``-allow_congestion``, without the stage's repair. The clock figures come from
``scripts/clock_tree_report.py --global-route`` on that database, and the port
skew from the registers on paths of the core clock's ports against the mean
arrival of the core clock's registers, both at the corner's own capacitance
scale. The runs are listed in the next table.

========  ===========================================================  =========
Run       Content                                                      Commit
========  ===========================================================  =========
cts-0811  Clock scripts of 547290e                                      547290e
cts-0825  A second long run from one clock net starts with a buffer    547290e+
          beside the branch point (legs over 400 um)
cts-0849  Pads of a branch over 400 um from its driver stand beside    547290e+
          the driver, the last a buf_16 that drives the leg
cts-0907  Trim on global-route estimates, no pad surplus               this
cts-0930  As cts-0907, with a hub buffer for each quadrant below the   547290e+
          gated trees' drivers
========  ===========================================================  =========

Runs cts-0825, cts-0849 and cts-0930 were not committed. The same port skew reading on
route-0350's own databases gave 0.763 ns at slow on the sign-off's extraction,
as the sign-off did, and 1.017 ns on its global-route estimates.

2 Cause
=======

The latest register at global route lies below a clock gate of the egress
buffer in every run. The gate's driver carries the first leg of each of its
four quadrants, so its net holds about 2,400 um of wire (0.52 pF), and the
far end of that net sees a slow edge. In run cts-0811 the path reads:

.. code-block:: text

   Cap     Slew    Delay    Time
   0.479   0.071   0.194    1.856 ^ clk_gate_4_driver/X (sg13g2_buf_16)
           0.947   0.498    2.353 ^ clock_pad_4519864/A (sg13g2_buf_2)
   0.006   0.075   0.359    2.713 ^ clock_pad_4519864/X (sg13g2_buf_2)

The send gate's tree in route-0350 has the same shape (four legs of 616 to
886 um on ``clk_gate_25_driver``), and so does the egress output gate, whose
data registers set route-0350's port skew. A buf_2 balance pad at the far end
of such a leg takes the slow edge with its own weak input stage. The trim read
these pads on placement estimates and left them in.

Two changes to the legs made the tree worse at global route. In run cts-0825
the 27 new leg buffers moved the wire off the shared nets, but one 602 um leg
was routed round the congestion at 0.61 pF and gave 1.11 ns of wire delay.
In run cts-0849 a 500 um leg from a buf_16 pad beside the driver was routed
at 0.39 pF (0.52 ns). Both runs also left 14 and 16 overflows at global route,
against none for cts-0811 and cts-0907.

3 Fix
=====

In ``flow/clock_finish.tcl`` the balance trim now reads global-route
estimates. After the pads are legalized, each of at most two passes routes the
whole block globally with ``flow/fastroute.tcl``, trims the padded branches to
the latest branch without pads, and removes the marked pads. The pad surplus
of 5%, fitted on placement estimates, is dropped, because route-0350's slow
pad took 1.053 ns at global route against 0.980 ns extracted. The repair after
the trim still reads placement estimates.

4 Results
=========

The core clock's figures on global-route estimates are given in the next
table. Both modes read the same. Route-0350 is given on its own global-route
database.

============  ===========  ===========  ==========  ==========  ==========
Run           Slow         Slow skew    Typical     Fast        Port skew
              insertion                 skew        skew        slow / typ /
                                                                fast
============  ===========  ===========  ==========  ==========  ==========
route-0350    3.531        1.265        n/a         n/a         1.017 / n/a
                                                                / n/a
cts-0811      3.464        0.946        0.705       0.541       0.271 / 0.190
                                                                / 0.139
cts-0825      4.362        1.963        1.501       1.194       1.146 / 0.887
                                                                / 0.699
cts-0849      3.810        1.703        1.275       1.033       0.947 / 0.716
                                                                / 0.558
cts-0907      3.344        0.904        0.663       0.522       0.441 / 0.370
                                                                / 0.300
cts-0930      3.203        1.536        1.073       0.782       0.792 / 0.507
                                                                / 0.345
============  ===========  ===========  ==========  ==========  ==========

Run cts-0907 kept 476 of 508 pads. Its trim read the unpadded latest branch
at 3.143 ns in the first pass and 3.067 ns in the second, so on these
estimates no trim can bring the slow insertion under 3.0 ns. The tree stage
took 879 s against 374 s, and its report read setup +0.007 ns and hold
+0.050 ns after the repair (-0.412 ns and +0.050 ns in cts-0811). The fabric
clock read 1.973 ns and 0.062 ns at slow in both runs.

5 What failed or went unchecked
===============================

* Slow insertion (3.344 ns) and slow skew (0.904 ns) still miss 3.0 ns and
  0.7 ns on global-route estimates. The 2.85 ns target is missed by 0.49 ns.
  Typical and fast meet both limits, and the port skew is within 0.5 ns at
  every corner on these estimates.
* The gated trees' driver nets, the cause above, are unchanged. With a hub
  buffer for each quadrant (run cts-0930) the trim's first pass read the
  latest branch without pads at 2.661 ns and removed 186 pads, its second
  read 3.535 ns, and the routed tree came out at 3.203 ns with 1.536 ns of
  skew and 13 overflows.
* The second pass of the trim reads a flawed estimate. Its global route
  left routes missing on signal nets (``EST-0026 Missing route to pin``,
  over 1,000 warnings, none in the first pass), and it read the fabric clock
  0.8 ns later than the first pass. The pads that it removed were judged on
  that estimate, so the trim should stop after one pass or route
  incrementally between passes. Neither was run.
* The flow's own ``do-5_1_grt`` with its repair, detailed routing, extraction
  and sign-off were not run on any of these trees. The flow's global route
  stops on overflow, as runs cts-0825 and cts-0849 would have.
* Global-route estimates read route-0350 0.355 ns (insertion) and 0.254 ns
  (port skew) above its sign-off, so the figures above are not sign-off
  figures.

Whole run
=========

The trim of commit 4fd60dc ran in whole run signoff-1004 (commit b24c1a5).
Its first pass trimmed every branch to 2.563 ns, and its second pass, on a
global route with missing signal routes, read 3.101 ns without pads and
removed nothing more. The tree then left the column-list address flops
0.33 ns ahead of ``u_front.columns_left`` (setup -0.494 ns at global route
against -0.083 ns in run signoff-0810), so commit 9a7eec1 put the trim on
placement estimates back.
