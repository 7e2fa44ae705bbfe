===================================================================
Run eco-2019: ECO revision on the base with spare islands
===================================================================

1 Diode names
=============

Run eco-1731 (``make signoff-eco`` of commit 67ab706 on the base of run
signoff-1443) stopped with signal 11 in the ECO stage's antenna repair, after
its first detailed route had left 5 antenna nets::

    grt::RepairAntennas::setDiodeLoc -> odb::dbInst::getBBox

``repair_antennas`` names its diodes ``ANTENNA_1``, ``ANTENNA_2`` and so on
afresh in every session, and the instance it creates is null when the name
exists. The base of signoff-1443 holds ``ANTENNA_1`` to ``ANTENNA_453`` from
the routing hook's rounds. On the ECO database saved before the antenna loop,
with those names moved aside first, ``repair_antennas`` inserted 6 diodes and
left no antenna net (run ant-1837). Renaming them aside and back inside the
ECO session made the next detailed route stop with DRT-1231 on the renamed
diodes, so the routing hook now renames its numbered diodes
``route_antenna_<n>`` at its end, before fill (``flow/route_eco.tcl``).

2 Setup of the ECO revision
===========================

With the diodes renamed at the start of the stage (a trial edit, not
committed), the ECO revision was made on the base of signoff-1443 and its
sign-off failed on setup at slow: -0.413 ns from
``u_peel_sched.u_select.state[2]`` to ``u_peel_sched.list_addr[8]``, 5 of
21,116 endpoints. The base had +0.121 ns and release 1.1's ECO +0.265 ns.
The same path was timed in OpenSTA on both databases with the sign-off's
slow extraction (run pathcmp-2017). The cells are the same, and the ECO's
new loads on the selector's state decode make up the loss, as the next
table shows.

============  ================  ================  =====================================
Cell          Base (ns)         ECO (ns)          Load in the ECO
============  ================  ================  =====================================
state[2]/Q    0.328             0.345             fanout 1 to 2
_099822_      0.084             0.129             fanout 2 to 3
_099825_      0.140             0.210             fanout 1 to 2
_099888_      0.104             0.326             8 fF to 53 fF, fanout 2 to 4
gain12330     0.226             0.356             slew 0.075 to 0.339 ns at its input
_139036_      0.539             0.597             rerouted net
Slack         +0.208            -0.411
============  ================  ================  =====================================

The stage's repair could not take this back, since it restores the base
cells' sizes after repair. The list address flops also lost 0.5 ns in the
base itself against release 1.1 (+0.625 ns in signoff-2325), because the
scheduler's logic now lies farther south, about 1 mm from the flops at the
column list's pins.

Two changes were made:

- ECO stage: the new loads of a base net go behind a ``sg13g2_buf_2`` beside
  its driver wherever the net's base loads have less than 0.3 ns of setup
  on placement estimates (``eco/eco_apply.tcl``).
- Clock stage: the flops that launch SRAM inputs and whose inputs have less
  than 0.6 ns of setup get a later clock from pads on their own clock pins,
  at most 0.30 ns (``flow/clock_finish.tcl``). Their outputs reach the
  SRAM pins with about 6.6 ns to spare.

3 Runs
======

Run skew-2016 loaded the clock stage's database of signoff-1443 and ran the
useful-skew step alone on placement estimates::

    Useful skew clk_core_tap_scheduler_50_leaf_139_net   4 flops from 2.912 ns, +0.232 ns of +0.300
    Useful skew clk_core_tap_scheduler_50_leaf_140_net   2 flops from 2.917 ns, +0.322 ns of +0.300
    Useful skew: 16 flops, 14 pads, clk_core latest 3.109 ns
    after list_addr\[8\]$_DFF_P_ 0.391673 6.660564

``list_addr[8]`` went from +0.101 ns to +0.392 ns, ``a_addr[5]`` from
+0.305 ns to +0.591 ns, and the outputs kept 6.65 ns.

Run eco-2019 ran ``make eco`` of commit 962cc0e on the base of
signoff-1443 (with the diode renaming at the start of the stage as in
section 2, since that base predates the hook's renaming), then the ECO
sign-off's timing group. The figures are compared in the next table.

=============================  ======================  ======================
Item                           Trial before the fix    eco-2019
=============================  ======================  ======================
Base nets isolated             0                       22
Setup before repair, estimate  -0.796 ns               -0.411 ns
Cells added / moved / removed  325 / 0 / 141           333 / 0 / 141
Antenna nets                   0                       0
Spares kept                    pass                    pass
Setup at sign-off, slow        -0.413 ns (5 ends)      -0.044 ns (1 end)
Hold at sign-off, fast         +0.050 ns               +0.050 ns
=============================  ======================  ======================

The remaining miss is the same path. Its last three nets (``_139036_`` to
``_139047_``) were rerouted by the ECO and came out 13 fF heavier. The base
of this run has no useful skew, which the whole run of the commit after
these changes adds.

4 Not checked
=============

Only the timing group of the ECO sign-off was run on eco-2019. The other
checks, the ECO revision's views and the metal-only stage were not run on
it.
