==========================================
Placement after the first timing rounds
==========================================

1 Run
=====

``make flow-place`` with the setup-repair pass, four threads, on commit
2625f73 (run place-0320). The RTL carried the first timing rounds of the
scheduler (one-hot phase flops, registered handshakes and port requests,
registered decodes in the walk, front and dense solver, a split LDPC scan in
the selector) and of the datapath (registered stream ports with beat buffers, a
write stage at each bank pair, a two-entry engine output buffer).

2 Result
========

The slack after setup repair improved from -3.233 ns to -0.941 ns, and the
total from -1,618 ns to -391 ns. The following table compares the run with
place-0150.

=============================  ==============  ==============
Figure                         place-0150      place-0320
=============================  ==============  ==============
WNS after repair_design (ns)   -14.65          -12.497
WNS after setup repair (ns)    -3.233          -0.941
TNS (ns)                       -1,618          -391
WNS clk_fab (ns)               +0.337          +1.351
Placed cells                   65,470          68,871
Scan flops                     8,656           9,240
Core (um)                      2,868.96 x      2,899.20 x
                               1,912.68        1,931.58
Utilization at the floorplan   53.01%          53.02%
=============================  ==============  ==============

The worst paths remain in the scheduler's build and walk, and in the egress
output mux::

    -0.941  u_peel_sched.append_column[0][35]   -> u_peel_sched.cols_queue[0][21]
    -0.932  u_peel_sched.u_walk.queue_head[0]   -> u_peel_sched.cols_addr[0]
    -0.922  u_sym_engine.send_lane[3]           -> u_sym_engine.out_data[0][56]
    -0.833  u_egress.entry_valid[0]             -> m_axis_tvalid
    -0.436  scan_en                             -> u_egress.entry_data[0][123] (SCE)

The trial target of -0.42 ns is still missed by 0.52 ns. The path from
scan_en is timed because the flow's SDC leaves scan_en free for repair of its
fanout; sign-off's func mode holds it at 0. Global placement still reports a
routing overflow of 977 on 24% of the tiles, and the extra flops of the timing
rounds added 584 scan flops and about 3,400 cells. The repair-design slack is
far from closure, so the setup pass still carries most of the gain.

.. image:: img/place-0320.png
   :width: 600
