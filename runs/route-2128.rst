=====================================================
Run route-2128: routing again with the hook in rounds
=====================================================

1 Run
=====

The routing stage of run signoff-1951 was run again from its global-routed
database with the hook in rounds of commit fa922de (setup margin 0.5 ns), in a
clean clone of that commit with a copy of run signoff-1951's flow folder.
Between f1bdf44 and fa922de only the routing hook, the documents and the
records changed, so every stage up to global route is the same as in a
``make signoff`` of fa922de. The detailed-route stage started at 21:28 and the
GDS was written at 22:48. A first try at the finishing stages with ``make
finish`` began synthesis again, because the clone's sources were newer than
the copied results. It was stopped within a minute, before any result but the
canonicalized RTLIL was rewritten, and the finishing stages then ran one by
one. The clone was brought forward to commit c7d97c2 (feed points of the new
floorplan and the pending rows, no flow input) before the sign-off, which ran
with ``--record``, and the project's checks ran from that clone.

2 Routing hook
==============

Each row below is measured by the hook on a fresh extraction with the flow's
rules and SDC.

=================  ================  =========  ===============  ===============  ===========================
Round              Setup slow (ns)   Hold fast  Slew / cap pins  Antenna nets     Edits
                   WNS / TNS         (ns)                        after diodes
=================  ================  =========  ===============  ===============  ===========================
Before the hook    -0.728 / -3.825   -0.074     152 / 39         n/a              n/a
After round 1      +0.074 / 0        +0.035     9 / 2            111, 21, 5, 3    105 resized, 400 nets
                                                                                  buffered or sized,
                                                                                  122 hold buffers
After round 2      +0.308 / 0        +0.044     1 / 2            2, 1, 1, 1       36 resized, 24 nets, 3
                                                                                  antenna gates split,
                                                                                  17 hold buffers
=================  ================  =========  ===============  ===============  ===========================

The router ended every pass with 0 violations (17,771 after the first edits).
The pins left over the limits on the flow's extraction are SRAM pins of the
row list (``A_ADDR[3]`` at 0.68 ns against 0.60 ns, two ``A_DOUT`` pins at
about 70 fF against 64 fF). The hook took 3,148 s at eight threads, and the
routing stage 73 minutes. The final report read setup +0.308 ns and hold
+0.044 ns. The routed block holds 70,771 standard cells without fillers and
antenna cells (70,548 in run signoff-1951).

3 Sign-off
==========

The verdict line read:

.. code-block:: text

   SIGNOFF FAIL nitratine_fcd (not signed off): 24 passed; failed: slack; open:
   size, antenna, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

Every setup, hold, recovery, removal and pulse-width item passed in both
modes at every corner. The slack check failed only on its pending row, which
was written before the sign-off from the flow's figures and is now removed.
The figures are compared with run signoff-1951 (the same database up to
global route, with the hold-only hook) in the next table.

==========================  ===========================  ===========================
Item                        signoff-1951                 route-2128
==========================  ===========================  ===========================
Setup, slow, func           -1.282 ns, 87 endpoints      +0.068 ns
Hold, worst corner          +0.025 ns                    +0.039 ns
Slew pins, slow             240                          8 (SRAM inputs only)
Capacitance pins, slow      84                           13 (SRAM outputs only)
Antenna nets                2                            1 (ratio 211.43 on Metal3)
Static IR drop VDD / VSS    0.2075% / not judged         0.207% / 0.126%
Workload power, typical     98.24 mW                     98.35 mW
==========================  ===========================  ===========================

The worst setup path now runs from ``u_ripple.queue_count[2]`` to
``flag_count[2]``, and the worst hold path ends at an SRAM write address.
The SRAM pins over their limits belong to the row list, the row-degree
store, the high store and the banks of slices 0 and 1. Their slew limit
(0.595 ns) and capacitance limit (64 fF) lie below the tightened limits that
the planner applies to other pins, and the planner buffers only SRAM input
nets over 400 um from a weak driver. The last antenna net runs on Metal3 to
the data pin of ``u_column_list.rdata[25]``. The checks design, structure,
placement, crossings, equiv, parasitics, corners, grid, coverage, bench,
power, clocks, exceptions, constrained, sdc, routing, drc (main deck), lvs,
macros, gatesim, ir, rtl, mutants and goals passed. The record check wrote
runs/signoff.csv.

4 Project checks
================

The clock tree report gave clk_core an insertion of 2.988 ns and a skew of
0.617 ns at the slow corner (1.951 and 0.363 ns at typical, 1.381 and 0.276 ns
at fast), and clk_fab 1.770 and 0.166 ns, in both modes. The leaf-slot count
found 17 free slots on clk_core and 17 on clk_fab, the feed points matched the
grid, the floorplan check passed 19 of 19 items, the scan shift simulation
passed on all nine chains, the four-state check passed, and the hand-off
views were written.

5 What failed or went unchecked
===============================

* The run is not one whole ``make signoff``. Its stages up to global route
  are those of run signoff-1951, whose commit differs from fa922de in no
  flow input.
* One antenna net and 21 SRAM pins stay open (signoff/pending).
* The clock insertion delay at the slow corner has 12 ps left to its 3.0 ns
  limit.
* The kit's extra DRC rules were not run on this GDS. On the GDS of run
  signoff-1951 they passed with the main deck in run drc-2116 (``make
  signoff-drc-extra``, 9,747 s, latch-up deck 9,330 s).

The routed layout is shown below (flow picture of the final stage).

.. image:: img/route-2128.png
   :width: 600
