=====================================================
Run eco-2013: repair in rounds after detailed routing
=====================================================

1 Cause
=======

On the extracted database before the routing hook, which is the same in runs
signoff-1825 and signoff-1518 (the files compare equal), the flow read setup
-0.593 ns and TNS -7.094 ns at the slow corner, hold -0.010 ns at the fast
corner, 141 pins over the slew limit and 46 over the capacitance limit. Every
one of the 69 nets behind those pins has a weak driver on a long net:
``o21ai_1`` and ``a22oi_1`` gates driving 350 to 1,000 um of wire to registers
(``u_peel_sched.cols_data``), ``buf_1`` port buffers 1.3 to 1.7 mm from their
ports, registers driving about 1 mm, ``buf_1`` cells into SRAM inputs, and
SRAM data outputs. The worst setup paths have the same cause. The fanout of 24
that the flow reported on ``gain13773/X`` counts antenna diodes, and no net
has more than eight loads without them. The last antenna net of run
signoff-1428 (``hold_data[31]``) ends in a 521 um run of Metal2 whose diode is
joined only through Metal3, so the Metal2 piece never sees it.

2 Fix
=====

The routing hook now works in rounds (flow/route_eco.tcl with
flow/eco_plan.tcl). Each round writes a copy of the database, extracts it in
a session of its own, and plans the edits in another session on that SPEF:
sizing-only setup repair, which keeps every extracted wire exact, a
``buf_4`` or ``buf_8`` after each driver whose net breaks tightened limits
(2.15 ns slew and 0.26 pF, against the Liberty's 2.507 ns and 0.30 pF), the
same for SRAM input nets over 400 um from a weak driver, and a ``buf_8`` ahead
of a gate that still breaks the antenna rule after the diode rounds. The hook
replays the plan between ``global_route -start_incremental`` and
``-end_incremental``, repairs hold, legalizes only the new and resized
cells, removes the wires of the changed nets and routes them again, then runs
up to three rounds of diodes. Two such rounds are followed by a third
extraction that only reports.

Two crashes were met and avoided. In a fresh session on the routed database,
repair_timing stops with signal 11 in the router's dirty-net update unless
``global_route -start_incremental`` comes first, and insert_buffer stops with
signal 11 in its name maker unless it is given a buffer and a net name.

3 Result
========

The hook ran at four threads on a copy of the database from 20:13 to 21:15,
in a harness that repeats the detailed-route stage's steps. Each row below is
measured on a fresh extraction with the flow's rules and SDC.

=================  =================  =========  ================  ========  ==============
State              Setup slow (ns)    Hold fast  Slew / cap pins   Antenna   Router
                   WNS / TNS          (ns)                         nets      violations
=================  =================  =========  ================  ========  ==============
Before the hook    -0.593 / -7.094    -0.010     141 / 46          46        0
After round 1      +0.151 / 0         +0.008     2 / 2             0         9,359 to 0
After round 2      +0.213 / 0         +0.048     0 / 0             0         1,470 to 0
=================  =================  =========  ================  ========  ==============

Round 1 added 167 buffers, 44 hold buffers and 189 diodes and resized 189
cells, and round 2 added 13 buffers, 15 hold buffers and 5 diodes. The
sign-off then ran ``--only parasitics,slack,electrical,antenna,routing`` on
the result, without the finishing stages and without a GDS:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 66 s
   OPEN  electrical   13 of 19 items passed, 236 s
   OPEN  slack        41 of 42 items passed, 236 s
           fail setup/func/slow_1p08V_125C: -0.29131 ns (at least 0), ... 23 of 20328
                endpoints miss, by 1.535 ns in all
   PASS  routing      6 of 6 items passed, 318 s

Hold was met (+0.046 ns). The electrical misses left are SRAM pins only, 11
address pins over their slew limit (worst 0.633 ns against 0.595 ns) and 10
data outputs over their capacitance limit (worst 71.7 fF against 64 fF) at
the slow corner. On the worst path the flow read +0.213 ns where the sign-off
read -0.291 ns, every weak stage being 8 to 10% slower in the sign-off, whose
slow corner takes the extraction's capacitance times 1.12. The committed hook
therefore plans with a setup margin of 0.5 ns instead of 0.2 ns. That setting
and the hook inside the flow's own routing stage had not been run when this
record was written. The hook took 62 minutes at four threads.
