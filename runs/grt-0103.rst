===============================================
Run grt-0103: SRAM flops placed at their pins
===============================================

1 Runs
======

Both runs started from a clean synthesis and floorplan of the working tree
on top of commit 2b20533 (fixed outline), at four threads, and went through
placement, the clock tree and global route (``make flow-place``, ``make
flow-step-cts``, ``make flow-step-grt``). Detailed routing was not run. The
runs are compared with the global-routed database of run signoff-1951, whose
netlist, floorplan and flow up to placement are the same.

=========  ==================================================================
Run        Content
=========  ==================================================================
grt-0028   SRAM flops fixed at their pins before the second global placement
           (3_3), after the scan chains were stitched
grt-0103   The same step before the first global placement (3_1), so that
           the chains are stitched with the flops in place
=========  ==================================================================

2 Cause
=======

In run route-2128 the sign-off found 8 SRAM inputs over the slew limit and
13 SRAM data outputs over 64 fF. On the global-routed database of run
signoff-1951, 296 of the 593 read-data capture flops lay more than 100 um
from their data pin (at most 980 um), and 377 of the 705 flops that launch a
toggling SRAM input more than 100 um from a pin that they drive (at most
1,226 um, ``g_slice[2].c_read`` to the upper bank of its pair). The read
data and the input nets ran across the block from weak drivers, and the
placer had no reason to keep the flops at the macros.

3 Change
========

``flow/sram_flops.tcl`` finds every capture flop by tracing the macros'
data outputs forward and every launch flop by tracing their other inputs
back, through buffers and inverters. It puts each on the free site nearest
the middle of its pins and fixes it before global placement, so that the
placer draws the flops' logic toward the macros. ``flow/density_release.tcl``
releases them after the second global placement, and from then on they move
only by legalization. A flop whose pins lie more than 260 um apart is left to
the placer. Of 1,298 flops, 1,226 are fixed, at most 43 um from the middle of
their pins. ``scripts/sram_flops.py`` (``make sram-flops``) lists the ten
worst flop-to-pin distances of a database and fails above 100 um.

4 Results
=========

Global-route figures are on the stage's global-route parasitics, setup at
the slow and hold at the fast corner. The SRAM pin figures are at the slow
corner. The figures of the three runs are given in the next table.

=============================================  ==================  ==================  ==================
Figure                                         signoff-1951        grt-0028            grt-0103
=============================================  ==================  ==================  ==================
Capture flops over 100 um, worst               296, 980 um         0, 60 um            0, 52 um
Launch flops over 100 um of a pin              377 of 705          77 of 705           76 of 705
SRAM inputs over 0.595 ns                      6, worst 1.049 ns   4, worst 0.680 ns   6, worst 0.756 ns
SRAM outputs over 64 fF                        3, worst 65.7 fF    0, worst 25.1 fF    0, worst 25.2 fF
Setup WNS after placement (ns)                 +0.020              +0.015              +0.023
Setup, hold after the clock tree (ns)          -0.238, +0.050      +0.018, +0.051      +0.001, +0.050
Global route overflow                          0                   0                   0
Extra iterations of global route               11                  13                  17
Global route wirelength (um)                   8,198,906           8,448,652           8,393,227
Setup WNS, TNS at global route (ns)            -0.239, -1.407      -0.494, -81.82      -0.181, -0.489
Hold WNS, TNS at global route (ns)             -0.031, -0.271      -0.676, -91.55      -0.275, -24.40
Setup, hold after one more repair (ns)         +0.001, +0.050      +0.037, -0.520      +0.002, -0.251
=============================================  ==================  ==================  ==================

The stage's own repair ended at setup +0.005 ns and hold +0.047 ns in
grt-0028, and at -0.030 ns and +0.050 ns in grt-0103. The stage's last
steps (legalization, incremental reroute, antenna jumpers and diodes) then
lowered both, as they did in run signoff-1951 by less. The last row is one
``repair_timing -setup -hold`` on the stage's final database and parasitics,
without rerouting, as a measure of what is left to repair.

In grt-0028 all 310 setup violators started at the column list's capture
flops, which now drive the walk logic 1,100 um away through buffers sized
before placement, such as a ``buf_2`` on 0.43 pF::

     6    0.429    1.013    0.497    3.348 v gain15753/X (sg13g2_buf_2)
     8    0.151    0.497    1.269    4.617 ^ _126908_/Y (sg13g2_inv_8)
                                    -0.494   slack (VIOLATED)

Ten sizing and buffering moves met them again on the same parasitics. Its
worst hold paths were scan shifts from bank capture flops into egress flops
on the egress gate's branch, which arrives 0.9 ns later at the fast corner.
The chains had been stitched at the flops' places before the move, so
grt-0103 moved the step ahead of the first global placement, where the
stitching sees the flops at the macros. Its setup at global route (-0.181 ns,
TNS -0.489 ns) is better than that of run signoff-1951. The wirelength is
2.4% longer, overflow stays at zero, and the most used layer, Metal3, went
from 43.8% to 44.9%.

The SRAM inputs still over the slew limit in grt-0103 are driven from flops
beside the macro. The three paths traced end in ``buf_1`` cells placed before
global placement or by repair: ``B_DIN[2]`` of the upper bank of slice 1,
from ``acc[34]`` through a hold delay cell and a gain buffer, ``A_BM[4]`` of
the row list through the fanout tree of ``list_rest``, and the read enables
of slice 0 through a fanout buffer of eight loads:

.. code-block:: text

     1    0.010    0.099    0.645    3.710 ^ hold19810/X (sg13g2_dlygate4sd3_1)
     6    0.090    0.567    0.524    4.234 ^ gain13421/X (sg13g2_buf_1)
                   0.756    0.002    4.236 ^ u_sym_engine.g_slice[1].u_slice.u_bank_high.u_macro/B_DIN[2]

5 What failed or went unchecked
===============================

* ``make sram-flops`` fails on grt-0103: 76 launch flops are over 100 um
  (70 shared by both schedule stores, ``list_rest`` and five mask flops,
  specification section 10.3), and 7 read enables come from a gate. On the
  global-routed database of run signoff-1951 it fails with 296 capture and
  377 launch flops over 100 um.
* Hold at global route is worse than in run signoff-1951. After one more
  repair, grt-0103 keeps -0.251 ns over 7 endpoints, scheduler paths
  (``path_second``, ``u_front.read_hot``) and scan shifts from the high
  schedule store's capture flops, which repair_timing could not meet within
  its margin. Their clock branches were not traced further.
* Six SRAM inputs are over the slew limit on global-route parasitics, the
  same count as in run signoff-1951. Three of them were traced to ``buf_1``
  drivers, ``B_DIN[6]`` of slice 1 was not. Sizing these drivers was not
  tried.
* Detailed routing, the routing hook and the sign-off were not run, so the
  effect on the sign-off's slew and capacitance pins is not measured.
* The runs used four threads, run signoff-1951 eight. Its placement
  therefore differs in more than the SRAM flops.
