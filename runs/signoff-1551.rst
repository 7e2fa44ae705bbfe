====================================================
Run signoff-1551: whole run with the port trim
====================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
998b3c1 with an empty HOME from 15:51 UTC, at eight flow threads and four
sign-off jobs. The base revision went from synthesis to its sign-off and
project checks in one go. Synthesis started at 15:52, the clock tree ended
at 16:11, global route at 16:22, the routing stage with its hook at 17:59,
and the sign-off ran from 18:05 to 18:39. The views and project checks
ended at 18:52, and ``make signoff-eco`` followed on the same base.

The flow differs from run signoff-1044's only in the clock stage's
port-register trim (``flow/clock_finish.tcl``, run cts-1427), so synthesis
and placement repeat that run's, and the clock tree and global route repeat
run cts-1427's exactly (global route setup -0.154 ns, hold +0.050 ns, no
overflow).

2 Cause and fix
===============

Run signoff-1044 failed only the sign-off's port skew of 0.5 ns (0.746 ns
at slow). The balance padded every branch up to the clock's latest register,
and the egress data registers behind their clock gates ended 0.75 ns after
the mean of all the clock's registers, from which the port budgets count.
The clock stage now routes the design globally once after the balance and
trims the branches whose port registers end more than 0.4 ns from that mean.
It took three pads off the egress branches::

    Clock clk_core at global route, 9732 registers, mean 2.581 ns,
        185 port registers from 2.195 to 3.216 ns
    Clock port balance: 3 pads removed, 0 added

The rounds of the routing hook are given in the next table, on the flow's
extraction at the sign-off's corner scaling.

=========  ==========  ==========  ==========  ==================================
Round      Slow setup  Slow hold   Fast hold   Edits
=========  ==========  ==========  ==========  ==================================
1          -0.349 ns   -0.017 ns   -0.111 ns   330 cells (no path buffers)
2          -0.066 ns   +0.140 ns   +0.015 ns   36 cells (7 path buffers)
Report     +0.291 ns   +0.168 ns   +0.051 ns   none
=========  ==========  ==========  ==========  ==================================

In round 2 the column-list address path (``u_peel_sched.list_addr[0]``) was
the one endpoint under zero, and the path buffers after its ``o21ai_1``,
``a22oi_1`` and ``nand2b_2`` gates took it to +0.291 ns, as in run
signoff-1044.

3 Sign-off
==========

The verdict was::

    SIGNOFF PASS nitratine_fcd: 28 passed; not applicable: lock, frozen,
        rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, and CI runs it
on every commit. The port skew items read::

    pass port_skew/func/slow_1p08V_125C/clk_core: 0.27537 ns (at most 0.5),
         u_egress.skid_last$_DFFE_PN0P_/CLK at 2.534, mean 2.258;
         0 of 184 port registers over
    pass port_skew/func/typ_1p20V_25C/clk_core: 0.20086 ns (at most 0.5)
    pass port_skew/func/fast_1p32V_m40C/clk_core: 0.15126 ns (at most 0.5)

The run's figures are compared with those of run signoff-1044 in the next
table.

==============================  ==============  ==============
Item                            signoff-1044    signoff-1551
==============================  ==============  ==============
Verdict                         FAIL            PASS
Setup, slow, func               +0.310 ns       +0.291 ns
Hold, worst corner              +0.051 ns       +0.051 ns
Port skew of clk_core, slow     0.746 ns        0.275 ns
Port skew of clk_core, typical  0.556 ns        0.201 ns
Clock insertion, slow           3.305 ns        2.875 ns
Clock skew, slow                1.270 ns        0.833 ns
Electrical, antenna             pass            pass
DRC main deck, LVS              pass            pass
Power, workload                 99.49 mW        99.40 mW
IR drop, VDD and VSS            0.145%, 0.167%  0.139%, 0.155%
Coverage, lines and branches    97.76%, 95.39%  97.98%, 95.50%
Placed cells                    76,995          76,889
==============================  ==============  ==============

The ten worst setup endpoints of ``clk_core`` at the slow corner in ``func``
mode, on the sign-off's extraction, are::

    u_peel_sched.list_addr[0]$_DFF_P_/D                       10.071    9.780    0.291 (MET)
    u_egress.u_skid_gate.u_cell/GATE (sg13g2_slgcp_1)          9.001    8.662    0.339 (MET)
    u_peel_sched.u_front.fifo_op[3][4]$_DFFE_PP_/D             9.763    9.408    0.355 (MET)
    u_peel_sched.list_addr[5]$_DFF_P_/D                        9.977    9.588    0.389 (MET)
    u_peel_sched.u_walk.queue_set[7][8]$_DFFE_PP_/D           10.066    9.674    0.392 (MET)
    u_peel_sched.u_walk.ldpc_rows[12]$_DFFE_PN0P_/D            9.985    9.592    0.392 (MET)
    u_peel_sched.u_front.fifo_op[32][5]$_DFFE_PP_/D            9.941    9.539    0.402 (MET)
    u_peel_sched.u_front.fifo_op[32][4]$_DFFE_PP_/D            9.949    9.545    0.403 (MET)
    u_peel_sched.u_walk.ldpc_index[1]$_DFFE_PN0P_/D            9.971    9.567    0.403 (MET)
    u_peel_sched.u_front.fifo_op[32][2]$_DFFE_PP_/D            9.948    9.545    0.403 (MET)

The ten worst hold endpoints of ``clk_core`` at the fast corner in ``func``
mode are::

    u_peel_sched.u_front.ctx_mask[1][25]$_SDFF_PN0_/SCD        1.033    1.083    0.051 (MET)
    u_sym_engine.g_slice[2].u_slice.u_bank_low.u_macro/B_ADDR[8]   1.378    1.429    0.051 (MET)
    u_sym_engine.g_slice[1].u_slice.hold_data[57]$_DFF_P_/SCD  1.081    1.133    0.052 (MET)
    u_sym_engine.g_slice[2].u_slice.u_bank_high.u_macro/B_ADDR[8]  1.376    1.428    0.052 (MET)
    u_sym_engine.g_slice[3].u_slice.hold_data[29]$_DFF_P_/SCD  1.049    1.104    0.054 (MET)
    u_peel_sched.u_front.word_slot[3][8]$_DFFE_PP_/SCD         1.035    1.089    0.054 (MET)
    u_sym_engine.g_slice[2].u_slice.u_bank_low.u_macro/B_ADDR[5]   1.378    1.433    0.055 (MET)
    u_sym_engine.send_left[9]$_DFFE_PN0P_/SCD                  1.166    1.221    0.055 (MET)
    u_sym_engine.g_slice[3].u_slice.u_bank_low.u_macro/B_ADDR[6]   1.357    1.412    0.055 (MET)
    u_sym_engine.g_slice[3].u_slice.u_bank_high.u_macro/B_ADDR[6]  1.357    1.413    0.056 (MET)

They were read with OpenSTA from the sign-off's own netlist, libraries, SDC
and per-corner SPEF, and the worst of each matches the sign-off's figure.

4 Project checks
================

=====================  ========  =============================================
Check                  Result    Figure
=====================  ========  =============================================
Feed points            pass      820 per rail, equal to the committed file
Hand-off views         written   Liberty per corner on the sign-off's SPEF
Clock tree report      FAIL      ``clk_core`` at slow 2.875 ns and 0.833 ns;
                                 typical 1.905 ns and 0.533 ns, fast 1.341 ns
                                 and 0.384 ns pass; ``clk_fab`` 2.021 ns and
                                 0.051 ns
Leaf slots             pass      15 on ``clk_core``, 8 and 24 on ``clk_fab``
Local density          FAIL      0.738 scheduler region, 0.893 register block
SRAM flop distances    FAIL      capture worst 58.8 um; 203 launch pairs over
                                 100 um (worst 1,054.7 um); 7 read enables
                                 from gates
Floorplan and scan     pass      9 chains, die 5,905,422 um2
Scan shift             pass      9 chains
Four-state check       pass      no unknown control output
=====================  ========  =============================================

The slow insertion now meets its limit of 3.0 ns, 25 ps over the design
target of 2.85 ns, which the report does not judge. The skew misses at slow
only. The latest register (``u_egress.skid_data[16]``) spends 0.600 ns in
the trunk, 0.526 ns in the H-tree, 0.160 ns in taps, 0.794 ns below its gate
and 0.795 ns in pads, and the earliest (``u_peel_sched.u_select.count[52]``)
arrives at 1.847 ns. The cause is still the gate drivers' four-quadrant nets
(specification section 10.6). One copy of each such gate per register group
(run cts-1740) read 2.973 ns and 0.631 ns at global route, and whole run
signoff-1813 takes it through routing.

5 ECO revision
==============

``make signoff-eco`` followed in the same run on this base. The ECO stage
ran from 18:52 to 19:31 UTC and its sign-off from 19:31 to 20:05. The change
search by proof found 307 changed endpoints of 34,268, none undecided, and
14 new flops. The stage's figures are::

    Cells added                 337
    Cells moved                   0
    Cells removed               149
    Added plus moved            337 of 400  within budget
    Antenna nets                  0 (base 0)
    SRAM nets over the slew limit: 0 after 0 rounds of buffering

The verdict was::

    SIGNOFF PASS nitratine_fcd_eco: 29 passed; not applicable: lock,
        rebuilt, levels, faults, record

The sign-off's goal counts 327 cells added or moved (at most 400). The ECO
revision's figures are compared with the base's in the next table.

==============================  ==============  ==============
Item                            Base            ECO
==============================  ==============  ==============
Setup, slow, func               +0.291 ns       +0.117 ns
Hold, worst corner              +0.051 ns       +0.051 ns
Port skew of clk_core, slow     0.275 ns        0.277 ns
Clock insertion, slow           2.875 ns        2.871 ns
Clock skew, slow                0.833 ns        0.845 ns
Frozen layout                   n/a             7 of 7, no change
Equivalence                     6 of 6          6 of 6
Power, workload                 99.40 mW        99.49 mW
IR drop, VDD and VSS            0.139%, 0.155%  0.140%, 0.155%
Registers                       9,988           10,002
Workload cycles                 55,006          55,006
==============================  ==============  ==============

The ECO's worst setup path ends at ``u_peel_sched.list_addr[0]`` from the
selector's state register (+0.117 ns). The project checks on the ECO
database give the same results as the base's: the clock tree report fails on
the slow skew (0.845 ns), the SRAM flop distances are the base's, and the
leaf slots, scan shift (9 chains) and four-state check pass.

``make signoff`` ended ``FAIL`` only through the project checks of the clock
tree, the local density and the SRAM flops, which are listed in
signoff/pending.

6 Release bars and extra DRC rules
==================================

``make signoff-release`` ran on this run's build from 20:13 UTC (run
release-2013). Its base part was ended by the machine's out-of-memory handler
after its timing checks, while run signoff-1813 and both extra-rule DRC runs
shared the memory (``Killed`` in the log), and the target ended ``FAIL``. Its
ECO part passed::

    SIGNOFF PASS nitratine_fcd_eco: 30 passed; not applicable: lock, rebuilt,
        levels, faults

The base's release bars then ran on their own with the target's command line,
``signoff run signoff/nitratine_fcd.toml --release -D flow=build/signoff_flow
-j 4 --out build/signoff/release/nitratine_fcd``, from 20:53 to 21:26 (run
release-2053)::

    SIGNOFF PASS nitratine_fcd: 29 passed; not applicable: lock, frozen,
        rebuilt, levels, faults

Both note that the kit's extra DRC rules are left out at a release of over
10,000 cells and that density was not checked. ``make signoff-drc-extra`` ran
them on the base GDS from 18:05 to 20:47 (run drc-1805)::

    PASS  drc          3 of 3 items passed, 9689 s

``make signoff-drc-extra-eco`` ran them on the ECO GDS from 19:31 to 22:11
(run drc-1931)::

    PASS  drc          3 of 3 items passed, 9622 s
