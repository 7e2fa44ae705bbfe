==============================================================
Run cts-1427: port registers balanced toward the mean arrival
==============================================================

1 Runs
======

The trial rebuilt the clock tree from the placed database of whole run
signoff-1044 (commit bfe9b2f) in a flow folder of its own, with
``flow/clock_finish.tcl`` edited as described below, and ran ``do-4_1_cts
do-4_cts`` and then the flow's own ``do-5_1_grt`` with its repair, at
``NUM_CORES=3``, from 14:27 UTC. Because signoff-1044 ran global route at
eight threads, its own ``4_cts.odb`` was also routed by ``do-5_1_grt`` at
three threads in a second folder (control). The clock figures come from
``scripts/clock_tree_report.py --global-route`` on each ``5_1_grt.odb``.

The port skew was read by a short OpenSTA script that takes the port
registers of ``clk_core`` (registers whose data or scan-data pin is in the
fanout of an input, or whose clock pin is in the fanin of an output) and
their distance from the mean clock arrival of all 9,732 registers of the
clock, without the SDC's 5% derates. On signoff-1044's ``6_final.odb`` with
the sign-off's slow SPEF it gave 0.746 ns, the ``u_egress.m_axis_tdata[35]``
register at 3.000 ns against a mean of 2.254 ns and 34 of 184 port registers
over 0.5 ns, as the sign-off did. The mean is that of all the clock's
registers. Against the mean of the port registers alone (2.419 ns) the same
reading gives 0.581 ns and 9 over.

2 Cause
=======

The balance in ``flow/clock_finish.tcl`` pads every branch up to the clock's
latest arrival, which is set by the send gate's registers. The egress output
gate's registers spread over four quadrants, and the driver after the gate
carries the first leg of each. The pads of three legs stand at the far ends
of those legs, where the slow edge of the long wire makes each first pad take
0.36 to 0.42 ns on the global-route estimates of signoff-1044. On placement
estimates such pads take a fraction of that (run cts-0907), so neither the
balance nor the trim sees that the egress registers end up late after
routing.

3 Rule
======

After the trim, the block is routed globally once with ``flow/fastroute.tcl``
and timed on those estimates. Every branch that holds port registers is
brought toward the mean arrival of all the clock's registers, within a
window of 0.4 ns. A late branch loses pads from the top of its chain while
its port registers are late and the earliest of them stays in the window,
and an early branch is padded at its input on the same terms. The routes
serve only as estimates, and the repair that follows reads placement
estimates as before.

The trial's log reads::

    Clock clk_core at global route, 9732 registers, mean 2.581 ns, 185 port registers from 2.195 to 3.216 ns
    Clock clk_fab at global route, 256 registers, mean 2.072 ns, 179 port registers from 2.053 to 2.094 ns
    Clock port balance: 3 pads removed, 0 added
    Clock clk_core on placement estimates, latest 3.037 ns, port registers from 2.583 to 3.004 ns

The three pads were the one above ``u_egress.u_output_gate`` and the first
pads of the north-east and north-west legs of its driver. The count of 185
port registers in the flow differs by one from the reading's 184 (not
traced).

4 Results
=========

The next table compares the trial with signoff-1044's ``5_1_grt.odb`` (eight
threads) and with the control, all read on global-route estimates. The
limits are 0.5 ns of port skew, 3.0 ns of insertion and 0.7 ns of skew.
Setup and hold are the final lines of the global-route stage's repair.

==============================  =====================  ==========  ==========  ==========  ==========  ========
Tree, reading                   Port skew              Insertion   Skew        Setup       Hold        Overflow
                                slow / typ / fast      slow        slow
==============================  =====================  ==========  ==========  ==========  ==========  ========
signoff-1044, 8 threads         0.968 / 0.754 / 0.593  3.781       1.473       -0.083      +0.027      0
signoff-1044, control           0.968 / 0.754 / 0.593  3.781       1.473       -0.083      +0.027      0
cts-1427                        0.394 / 0.263 / 0.185  3.094       0.807       -0.154      +0.050      0
==============================  =====================  ==========  ==========  ==========  ==========  ========

In the trial the latest register of ``clk_core`` at slow is
``u_egress.skid_data[16]`` (3.094 ns) and the earliest port register is
``u_ingress.port_data[17]`` at 0.394 ns below the mean. At typical the tree
reads 2.137 ns and 0.580 ns, at fast 1.574 ns and 0.446 ns. The fabric clock
reads 2.171 ns and 0.059 ns at slow (2.165 ns and 0.057 ns in signoff-1044).
After the stage's incremental route the report reads setup -0.170 ns (TNS
-0.27 ns) against -0.114 ns (TNS -0.14 ns) in signoff-1044, and hold
-0.038 ns against -0.502 ns. The setup repair
started from -1.376 ns in both and ended on
``u_peel_sched.list_addr[6]``.

The control repeats signoff-1044's global route exactly, so the thread
count does not explain the difference. The trial is much better on port
skew, insertion and skew, equal on overflow and better on hold, but its
setup after the repair is 0.071 ns worse. The edit of
``flow/clock_finish.tcl`` was therefore not committed.

The whole tree moved more than the three pads can account for. In the trial
the send gate's registers are no longer the latest, and the gated part of
the latest register's arrival reads 0.747 ns against 1.226 ns in the control
(slow, global route), while only egress pads were removed. Whether the
global route inside the clock stage, the detailed placement after it or a
different route of the send gate's legs in the stage after causes this was
not traced, so part of the gain may not come from the rule.

5 What failed or went unchecked
===============================

* Setup after the global-route repair is 0.071 ns worse than signoff-1044's
  (-0.154 against -0.083 ns). The worst endpoint is the column-list address
  register in both, not an egress register, and whether the difference is
  the rule's or the repair's own scatter was not traced.
* Two earlier starts of this trial were stopped. In the first the port
  registers were matched by names that differ in their escapes between the
  timer and the database, so only 10 were found, and on placement estimates
  nothing was moved. The second trimmed a pad only where the lag exceeded
  three quarters of the pad's delay, and removed two pads.
* The global route inside the clock stage reads the egress registers 0.56 ns
  earlier than the flow's own ``5_1_grt.odb`` of signoff-1044 does (3.216
  against 3.777 ns, derated, slow). On that database the same rule would
  remove 10 pads. The window was therefore applied to a milder estimate than
  the one in the table.
* No detailed route, extraction or sign-off was run on the trial's tree, so
  the port skew on the sign-off's extraction is not known. Global-route
  estimates read signoff-1044's port skew 0.22 ns above its sign-off
  (0.968 against 0.746 ns at slow).
* No branch was early enough to be padded, so the padding side of the rule
  did not run. Its pads would be timed on routes that do not include them.
* The shift mode was read only by the clock tree report. The port-skew
  script is not part of the repository.
