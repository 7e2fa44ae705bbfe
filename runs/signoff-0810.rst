=====================================================================
Run signoff-0810: whole run with capacitance scaled by corner
=====================================================================

1 Run
=====

``make signoff`` ran on a clean clone of commit 547290e with an empty HOME
from 08:10 to 10:50 UTC at eight flow threads and four sign-off jobs, and
every step ended. The commit's only flow change from run route-0350's is the
corner scaling of capacitance (``flow/layer_rc.tcl``, the routing hook's
per-corner SPEF copies and its setup margin of 0.3 ns).

2 Cause and fix
===============

The sign-off extracts the slow corner with the rules' capacitance times 1.12
and the fast corner times 0.88 (the ``C_UNIT`` line of its SPEF files), while
the flow's estimates and the hook's extraction used the nominal figure at
every corner. The flow therefore read +0.100 ns of setup on route-0350's
routed database where the sign-off read -0.369 ns, and the hook did not see
the SRAM inputs over their slew limit. With the scaling, the hook's last
report and the sign-off agree to the picosecond, as the next table shows.

==============================  ====================  ====================
Item                            route-0350            signoff-0810
==============================  ====================  ====================
Hook's last report, slow setup  +0.100 ns             -0.095 ns
Sign-off setup, slow, func      -0.369 ns, 3 ends     -0.095 ns, 1 end
Hold, worst corner              +0.048 ns             +0.050 ns
Electrical                      12 SRAM slew pins     pass
Antenna, DRC main deck, LVS     pass                  pass
Port skew of clk_core, slow     0.763 ns              0.752 ns
Clock insertion, slow           3.176 ns              3.315 ns
Clock skew, slow                1.132 ns              1.270 ns
Local density, scheduler        0.724                 0.747
Local density, register block   0.902                 0.893
Power, workload                 99.19 mW              99.50 mW
IR drop, worst rail             0.137%                0.168%
Placed cells                    76,586                77,030
==============================  ====================  ====================

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL nitratine_fcd (not signed off): 25 passed;
failed: electrical; open: slack, clocks``. Electrical failed only through its
pending row, since nothing under it failed any more (the row is removed).
The open items are::

    fail setup/func/slow_1p08V_125C: -0.094575 ns (at least 0),
         u_peel_sched.u_front.columns_left$_DFF_PN0_/Q to
         u_peel_sched.list_addr[6]$_DFF_P_/D; 1 of 21068 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.75184 ns (at most 0.5),
         u_egress.m_axis_tdata[35]$_DFF_P_/CLK at 3.012, mean 2.26;
         34 of 184 port registers over
    fail port_skew/func/typ_1p20V_25C/clk_core: 0.56011 ns (at most 0.5)

4 Project checks
================

=====================  ========  =============================================
Check                  Result    Figure
=====================  ========  =============================================
Clock tree report      FAIL      ``clk_core`` at slow 3.315 ns and 1.270 ns,
                                 typical skew 0.938 ns, fast 0.722 ns;
                                 ``clk_fab`` 1.996 ns and 0.059 ns
Leaf slots             pass      15 on ``clk_core``, 8 and 24 on ``clk_fab``
Local density          FAIL      0.747 and 0.893
SRAM flop distances    FAIL      capture worst 58.8 um; 203 launch pairs over
                                 100 um; 7 read enables from gates
Floorplan and scan     pass      9 chains, die 5,905,422 um2
Scan shift             pass      9 chains
Four-state check       pass      no unknown control output
=====================  ========  =============================================

5 Diagnosis
===========

The setup miss is the column-list address path of route-0350 again, now
alone. At global route it read -0.083 ns, and its placement estimate was
+0.414 ns. Along it, ``o21ai_1``, ``a22oi_1`` and ``nand2b_2`` gates drive
routed wires to distant buffers at edges of 0.4 to 0.65 ns, and the capture
flop at the macro is clocked 0.35 ns before the launch flop. The hook's sizing
changed one cell, since those gates have no stronger variant. Commit 21ed340
lets the hook's plan buffer such nets on paths within 0.1 ns of setup. Run on
this run's last hook database, the plan picked exactly the six nets of this
path.

The clock misses have one cause, traced in run cts-0907. The driver after
each clock gate feeds the first legs of all four quadrants on one net of
about 2,400 um, and a balance pad at a far end takes up to 1 ns. The latest
register (``u_sym_engine.send_lane[15]``) spends 1.161 ns in gates and
1.066 ns in pads at slow, and the egress gate sets the port skew the same way.

6 Later runs
============

Whole run signoff-1004 (commit b24c1a5, with the balance trim judged at global
route of run cts-0907 and the ECO room of run grt-0814) read setup -0.494 ns
at global route on the same path. Its trim's first pass trimmed every branch
to 2.563 ns, and its second pass, on a global route with missing signal
routes (EST-0026), read 3.101 ns, so the capture branch stayed 0.33 ns early.
The data part of the path was also 0.36 ns longer through the padded region.
The run was stopped in routing, and both changes were taken out (commits
9a7eec1 and bfe9b2f).

7 Not run
=========

The extra DRC rules were not run on this GDS. The ECO stage was not run on
this database.
