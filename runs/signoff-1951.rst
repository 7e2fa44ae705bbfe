==========================================================
Run signoff-1951: whole make signoff with the kept names
==========================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` ran on a clean clone
of commit f1bdf44, in the same way as run signoff-1825. The commit differs from
that run's in synthesis only, which now keeps the registers' RTL names
(runs/rtl-1936.rst). The run started at 19:51, wrote the GDS at 21:12, ended
its sign-off after 2,118 s, and ended all its steps at 22:00. ``make signoff``
ended with exit status 1, and every step ran.

The larger netlist (9,973 scan flops instead of 9,616) gave a larger core at
the same starting utilization, 2,928.96 x 1,954.26 um against 2,909.76 x
1,939.14 um. The grid moved with it, so the committed IR feed points no longer
matched. The power-sources step failed its comparison as intended, and the
sign-off's ir check stopped on the VSS rail:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 1358 s
           error drop/VSS: power.sources: ['TopMetal1', 2934.52, 75.0] lies on no wire of VSS

The feed points were regenerated from this run's floorplan in commit a24acf7
(820 on each rail).

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL nitratine_fcd (not signed off): 23 passed; failed: ir; open:
   size, antenna, slack, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The rtl check passed 7 of 7 items, with one of 34,169 compare points
(``u_peel_sched.u_service.slot_rest[0][63]``) resting on 20,000 random
cycles. The open checks and their figures are listed in the following table.

============  ===============================================================================
Check         Figure
============  ===============================================================================
slack         setup -1.282 ns at the slow corner in func mode, 87 of 21,039 endpoints, 28.65 ns
              in all; worst u_walk.v4 to flag_count[2]. Hold +0.025 ns
electrical    240 pins over the slew limit and 84 over the capacitance limit at the slow corner
              (12 and 38 at typical, 0 and 12 at fast); fanout met
antenna       2 nets on Metal2 (ratios 260.01 and 254.84 against 200) after the hook's diode
              rounds
size          52,569 logic cells against 46,500
ir            VDD 0.2075%; VSS not judged (stale feed points)
============  ===============================================================================

The worst path has the cause found in runs signoff-1825 and eco-2013: a
``nor2_1`` drives 219 fF with a slew of 2.76 ns. The checks design,
structure, placement, crossings, equiv, parasitics, corners, grid, coverage,
bench, power (98.24 mW on the workload at the typical corner), clocks,
exceptions, constrained, sdc, routing, macros, drc (main deck), gatesim, lvs,
rtl, mutants and goals passed.

3 Flow and project checks
=========================

The flow's figures at each stage are given in the next table.

=========================  =================================================================
Stage                      Figures
=========================  =================================================================
Clock tree                 setup -0.238 ns after post-tree repair
Global route               0 overflow, setup -0.239 ns (TNS -1.41 ns), hold -0.031 ns
Detailed route             0 violations
Routing hook, extracted    before: setup -0.73 ns, hold -0.07 ns, TNS -3.82 ns; 2 hold buffers
Final report               setup -0.641 ns, hold +0.030 ns
=========================  =================================================================

The clock tree report gave clk_core an insertion of 2.986 ns and a skew of
0.609 ns at the slow corner (1.953 and 0.377 ns at typical, 1.381 and 0.289 ns
at fast), and clk_fab 1.770 and 0.166 ns, in both modes. The insertion is
within 14 ps of its 3.0 ns limit. The leaf-slot count found 17 free slots on
clk_core and 17 on clk_fab (8 ungated and 9 gated) near the ECO sites. The
floorplan check passed 19 of 19 items at 52.88% starting utilization, the
scan shift simulation passed on all nine chains (1,215 to 1,217 flops on
clk_core, 249 on clk_fab), the four-state check passed, and the hand-off
views were written. The routed block holds 70,548 standard cells without
fillers and antenna cells.

4 What failed or went unchecked
===============================

* The feed points were stale, so the VSS drop was not judged in this run.
* The routing hook was the hold-only hook of run signoff-1825. The hook in
  rounds (runs/eco-2013.rst) came later.
* The kit's extra DRC rules ran on this run's GDS in a separate run
  (drc-2116), whose state the README gives.
* The clock insertion delay at the slow corner has 14 ps left.

The routed layout is shown below (flow picture of the final stage).

.. image:: img/signoff-1951.png
   :width: 600
