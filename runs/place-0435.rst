=======================================
Placement after the later timing rounds
=======================================

1 Run
=====

``make flow-place`` with the setup-repair pass, four threads, on commit
6de6adb (run place-0435). The same commit passed a clean-clone run of the CI
script in 13 minutes 48 seconds (bench, mutants 26 of 30 and 15 of 20, the
flow, the early check and the floorplan check).

2 Result
========

The following table compares the run with place-0320.

=============================  ==============  ==============
Figure                         place-0320      place-0435
=============================  ==============  ==============
WNS after repair_design (ns)   -12.497         -8.956
WNS after setup repair (ns)    -0.941          -0.855
TNS (ns)                       -391            -174
WNS clk_fab (ns)               +1.351          +1.701
Placed cells                   68,871          67,376
Scan flops                     9,240           9,303
Utilization at the floorplan   53.02%          53.04%
Routing overflow at placement  977 (24.1%)     996 (24.9%)
=============================  ==============  ==============

The worst paths now lie in the scheduler's front and dense solver and in the
ingress ID tap::

    -0.855  u_peel_sched.u_front.fifo_read[2]          -> u_peel_sched.b_addr[8]
    -0.855  u_peel_sched.u_dense_solver.used[0]         -> u_peel_sched.u_dense_solver.used_single
    -0.842  u_ingress.tap_full                          -> u_ingress.entry_user[0][15]
    -0.366  scan_en                                     -> u_egress.skid_data[27] (SCE)

The trial target of -0.42 ns is missed by 0.44 ns. The stream ports and the
engine's bank-pair paths are met apart from the scan-enable pins, which the
flow's SDC leaves free and sign-off's func mode holds at 0. Congestion at
global placement has not been addressed and must be before routing.

.. image:: img/place-0435.png
   :width: 600
