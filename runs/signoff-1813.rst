==================================================
Run signoff-1813: whole run with clock-gate copies
==================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
c7dfe73 with an empty HOME from 18:13 UTC, at eight flow threads and four
sign-off jobs, beside run signoff-1551 and its DRC and release runs. Commit
c7dfe73 is commit 998b3c1 (run signoff-1551) with the clock-gate copies of
run cts-1740 in ``flow/clock_tree.tcl``, merged with records only. The clock
tree ended at 18:38, global route at 18:48, the routing stage at 20:08, the
sign-off ran from 20:14 to about 20:45, and the base's project checks ended
at 20:52 (``make signoff-base: FAIL, eco-density sram-flops``). Global
route repeated run cts-1740's figures exactly (setup +0.008 ns after repair,
hold +0.050 ns, no overflow, 14 gate copies).

2 Cause and fix
===============

In run signoff-1551 the slow skew of ``clk_core`` was 0.833 ns against
0.7 ns. The send gate and the two egress gates spread their registers over
the whole core, so their drivers stood near the core centre and drove the
first legs of all four quadrants on one net. Each such gate now gets one
copy for each group of its registers that lies farther than the branch wire
limit from the others. The copy stands at its group's median with its own
``sg13g2_buf_16`` driver, takes the enable, clock and test enable of the
original, and hangs on the taps' H-tree. The scheduler's gates are left
whole, because the ECO rewires the front gate's enable by name (run
cts-1740).

The rounds of the routing hook are given in the next table.

=========  ==========  ==========  ==========  ==================================
Round      Slow setup  Slow hold   Fast hold   Edits
=========  ==========  ==========  ==========  ==================================
1          -0.271 ns   +0.027 ns   -0.033 ns   432 cells
2          +0.238 ns   +0.165 ns   +0.032 ns   14 cells
Report     +0.302 ns   +0.165 ns   +0.050 ns   none
=========  ==========  ==========  ==========  ==================================

3 Sign-off and project checks of the base
=========================================

The verdict was::

    SIGNOFF PASS nitratine_fcd: 28 passed; not applicable: lock, frozen,
        rebuilt, levels, faults, record

The clock tree report passed at every corner and in both modes::

    func   slow_1p08V_125C  clk_core  9755  2.699  0.675  1.831  +0.151  pass
    func   typ_1p20V_25C    clk_core  9755  1.732  0.387  1.217  +1.118  pass
    func   fast_1p32V_m40C  clk_core  9755  1.211  0.266  0.855  +1.639  pass

The run's figures are compared with those of run signoff-1551 in the next
table.

==============================  ==============  ==============
Item                            signoff-1551    signoff-1813
==============================  ==============  ==============
Verdict                         PASS            PASS
Setup, slow, func               +0.291 ns       +0.302 ns
Hold, worst corner              +0.051 ns       +0.050 ns
Port skew of clk_core, slow     0.275 ns        0.256 ns
Clock insertion, slow           2.875 ns        2.699 ns
Clock skew, slow                0.833 ns        0.675 ns
Clock skew, typical and fast    0.533, 0.384    0.387, 0.266
Clock tree report               FAIL            pass
Leaf slots                      pass            pass (15; 8 and 24)
Local density                   0.738, 0.893    0.734, 0.893
SRAM flop distances             FAIL            FAIL, as signoff-1551
Scan shift, four-state check    pass            pass
IR drop, VDD and VSS            0.139%, 0.155%  0.112%, 0.153%
Power, workload                 99.40 mW        99.39 mW
Placed cells                    76,889          76,722
==============================  ==============  ==============

The latest register is now ``u_sym_engine.g_slice[0].u_slice.acc[0]``
(0.437 ns below its gate, 0.716 ns in pads) and the earliest
``u_peel_sched.u_ripple.queue_valid[1]`` at 1.831 ns. The worst setup path
runs from the column list's read data to ``u_peel_sched.u_front.flip_valid``.

4 ECO revision
==============

``make signoff-eco`` stopped in the ECO stage. The change search compares
every endpoint of the routed base, clock pins included, with the resynthesized
patched netlist, in which every register of a copied gate still hangs on the
original gate. Each of the eight plans differed at the clock pins of those
registers::

    eco_cones: plan 8 differ at endpoint u_sym_engine.send_lane[9] CLK
    eco_cones: no plan proved equal to the ECO netlist
    make signoff-eco: FAIL, eco signoff-run-eco signoff-views-eco ...

The ECO sign-off then failed for want of the ECO database. The gate copies
were taken out of the flow again after this run, since the ECO revision
must be built from the base. The ECO stage would have to map each copy's
clock net to its original gate before the copies can return.

5 Not run
=========

The extra DRC rules and the release bars were not run on this run's GDS,
and the ten worst paths were not extracted for this record.
