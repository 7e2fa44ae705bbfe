=================================
First placements of the full RTL
=================================

1 Runs
======

Both runs used ``make flow-place`` (flow/flow.mk, four threads), which takes
the design from synthesis through global placement, repair_design and a capped
setup-repair pass, and reports the worst paths per unit. The first (place-0010)
read the RTL of about 00:10, the second (place-0150) the RTL of about 01:50,
with the pipelined address service.

2 Findings
==========

The block is about twice the planned size. The synthesized netlist holds
48,386 logic cells and 8,656 flops at eight banks, and the placed database
65,470 standard cells. Of these, 9,313 are tie cells, one for each tied pin
(about 6,900 hold the reset pin of flops without a reset, since every IHP flop
has one). The scheduler alone holds 4,849 of the flops.

Timing misses the trial target of -0.42 ns by a wide margin. After
repair_design only, clk_core stood at -14.65 ns. The worst paths were all inside
the scheduler::

    -3.233  u_peel_sched.u_select.count[47]   -> u_peel_sched.u_select.scan_degree[0]
    -3.100  u_peel_sched.phase[1]             -> u_peel_sched.cols_addr[4]
    -3.050  u_peel_sched.phase[1]             -> u_peel_sched.u_front.ctx_mask[1][15]

One such path ran through 45 cells: the phase decode, fanout trees to hundreds
of loads and the request arbitration of the column-list port. Pre-placement
timing with ideal wires had shown the same logic at +0.35 ns, so placement
across the 2.87 by 1.91 mm core added about 4.5 ns on deep paths. The worst
endpoints of the other units were -1.66 ns (egress, from m_axis_tready), -1.51 ns
(engine forward select), -0.76 ns (ingress, from s_axis_tvalid) and -0.15 ns
(sequencer cycle counter).

The following table gives the figures of both runs.

=======================  ==============  ==============
Figure                   place-0010      place-0150
=======================  ==============  ==============
Placed cells             63,487          65,470
Utilization              54%             54.3%
WNS clk_core (ns)        -6.189          -3.233
TNS (ns)                 -7,417          -1,618
WNS clk_fab (ns)         +1.559          +0.337
=======================  ==============  ==============

3 Follow-up
===========

The scheduler, datapath and sequencer are being restructured for placed timing:
registered and duplicated phase decodes, registered port requests, and
stream ports that enter a flop through at most one gate. Global placement
reports a routing-congestion figure of 1.13 with 25% of the tiles overflowed,
which must be cured before routing. Hold, clock trees and routing were not run.

.. image:: img/place-0150.png
   :width: 600
