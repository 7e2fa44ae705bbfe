=====================================================
Run cts-0131: balance trim and a three-stage trunk
=====================================================

1 Runs
======

Every run starts from the placed database of run signoff-1951, the placement
that run route-2128 routed, in a copy of its flow folder with the ``4_*``,
``5_*`` and ``6_*`` results removed. The clock tree stage and global route ran
with ``do-4_1_cts do-4_cts do-5_1_grt`` at ``NUM_CORES=4``. The runs are
listed in the next table.

========  =====================================================  =========
Run       Content                                                Commit
========  =====================================================  =========
cts-0032  Flow files of signoff-1951, again at four threads       47addf2
cts-0051  Balance trim                                            2a7f838
cts-0108  Balance trim and the trunk at 800 um                    2a7f838+
cts-0131  As cts-0108, trim to the unpadded latest less 5% of     72e41d0
          the pads' delay
========  =====================================================  =========

Run cts-0032 gave global-route timing equal to signoff-1951's to the
picosecond. The clock figures come from ``scripts/clock_tree_report.py`` with
``--placement`` on ``4_cts.odb`` and ``--global-route`` on ``5_1_grt.odb``.
Those of route-2128 come from its final database and its sign-off's SPEF.
Detailed routing, extraction and sign-off were not run on the new tree.

2 Cause
=======

On route-2128's extraction the latest register at the slow corner
(``u_sym_engine.g_slice[0].u_slice.ingress_row[5]``, 2.988 ns) spent 0.681 ns
in the trunk, 0.446 ns in the H-tree, 0.145 ns in its tap, 0.127 ns in its
leaf and 1.589 ns in 12 pads. The latest register without pads, on the hold
gate's tree of slice 3, arrived at 2.607 ns, so the padding ran 0.38 ns past
the branch that it balances to.

The balance was run again on signoff-1951's ``4_cts.odb`` after its 493 pads
were taken out, on placement estimates at the slow corner:

.. code-block:: text

   without pads           latest 3.210 ns, skew 1.351 ns
   after the balance      latest 3.087 ns, skew 0.256 ns
   after legalizing       latest 3.232 ns, skew 0.376 ns

The pads are inserted on their branch's own site, and legalizing the stacks
added up to 0.15 ns to the padded branches. The pads also lighten the nets
above them, so the unpadded branch that set the 3.210 ns target ended near
2.93 ns. The rest of the overshoot comes from routing. Below the trunk, the
pads of the latest register took 1.589 ns extracted against 1.511 ns
estimated, while the unpadded gated branch came out as estimated (1.922 ns
against 1.932 ns). The trunk is common to every register, and the estimates
time its long nets on the resistance of the lower layers (0.993 ns placed and
0.908 ns globally routed, against 0.681 ns extracted).

3 Fix
=====

The changes are listed by file in the next table.

=====================  =============================================================
File                   Change
=====================  =============================================================
flow/clock_finish.tcl  After the balance the pads are legalized, and each padded
                       branch gives back pads from the top of its chain while it
                       stands later than the latest branch without pads, less 5%
                       of the pads' delay on its path, by more than three quarters
                       of the least pad delay of its chain. Up to three passes.
flow/clock_tree.tcl,   Trunk spacing 800 um (``CLOCK_TRUNK_SPACING``), three stages
flow/cts.mk            of 816 um instead of four of 612 um. The H-tree keeps 700 um
                       (``CLOCK_BRANCH_SPACING``).
scripts/               Insertion by part for the latest register and as a mean, the
clock_tree_report.py,  margin to the 2.85 ns target, ``--global-route``. Arrivals
clock_arrivals.tcl     whose parts do not add up fail.
=====================  =============================================================

The trim removed 25 of 507 pads in cts-0131 (18 of 493 in cts-0051). On a
wire resistance and capacitance of 0.9 ohm/um and 0.12 fF/um, which give
route-2128's trunk 0.673 ns against 0.681 ns extracted, the three-stage trunk
takes 0.596 ns. The global-route estimate, which reads the guides' lower
layers, gave the three stages of cts-0108 0.025 ns more than the four of
cts-0051.

4 Results
=========

The clock figures of ``clk_core`` at the slow corner are given in the next
table. Both modes give the same figures.

=================  ================  ================  ================  ================
Run                Placed insertion  Placed skew       Global insertion  Global skew
=================  ================  ================  ================  ================
signoff-1951       3.227             0.364             3.250             0.724
cts-0051           3.011             0.348             2.976             0.599
cts-0108           3.029             0.349             3.044             0.612
cts-0131           3.014             0.336             2.947             0.617
=================  ================  ================  ================  ================

The latest register of cts-0131 on global-route estimates is the unpadded
``u_sym_engine.g_slice[3].u_slice.hold_data[48]``. Its split and the mean over
all registers are given in the specification (clock tree). Every corner and
mode met 3.0 ns and 0.7 ns on global-route estimates, with ``clk_fab`` at
1.753 ns and 0.176 ns at slow.

Against route-2128's extraction the estimates of signoff-1951 read 0.239 ns
(placed) and 0.262 ns (global) high. Taken as offsets, these put cts-0131 at
2.78 ns and 2.68 ns extracted. Taken register by register below the trunk,
with the trunk at its extraction-matched 0.596 ns, they put it at 2.87 ns
and 2.79 ns, with a skew of at most 0.65 ns at any corner. The second
reading carries the routing's scatter on single branches (up to +0.27 ns
below the trunk in route-2128) twice, once from each run.

Timing at global route, at the worst corner on the flow's constraints, is
given in the next table.

============  ==========  ==========  =========  =========
Run           Setup WNS   Setup TNS   Hold WS    Hold TNS
============  ==========  ==========  =========  =========
cts-0032      -0.239      -1.407      -0.031     -0.271
cts-0051      -0.005      -0.005      -0.061     -0.282
cts-0108      +0.003      0.000       -0.040     -0.320
cts-0131      -0.052      -0.060      -0.026     -0.045
============  ==========  ==========  =========  =========

The clock is earlier in cts-0131 on most registers, and the setup and hold
repair at global route ended closer to zero in both. The hold figures of
cts-0051 and cts-0108 were worse by up to 0.03 ns (worst) and 0.05 ns
(total), and their endpoints were not traced, since neither tree is kept.

5 What failed or went unchecked
===============================

* The new tree was not routed, extracted or signed off, so the 2.85 ns target
  is met only on the estimates above, by 0.07 to 0.17 ns on the offsets and
  missed by up to 0.02 ns on the register-by-register reading.
* The 5% pad surplus and the trunk's wire values were fitted on one run
  (route-2128) and are not checked on another extraction.
* On placement estimates the slow insertion stays over 3.0 ns (3.014 ns), so
  ``clock_tree_report.py --placement`` on ``4_cts.odb`` fails as before.
* The ECO revision's flops were not added to the leaves in these runs.
