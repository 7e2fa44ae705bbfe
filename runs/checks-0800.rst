==========================================
Scan shift simulation and four-state check
==========================================

1 Checks
========

Two project checks run after the sign-off command in ``make signoff``. The
scan shift simulation writes the netlist of the final layout from its
database with OpenROAD, traces every scan chain in it and shifts a pattern
through all nine chains in Icarus. The four-state check simulates the RTL in
Icarus from both resets with idle inputs and one short register sequence,
and requires every control output to be 0 or 1 throughout. Both fail on a
missing tool or input, a tool error, a time-out or a missing result line.
Their targets are given in the next table.

==============  ==============================================  ===============================================
Target          Command                                         Input
==============  ==============================================  ===============================================
``scan-shift``  ``scripts/scan_shift_sim.py --odb DB --out D``  ``SCAN_SHIFT_ODB``, default the 6_final.odb of
                                                                ``SIGNOFF_RESULTS``
``xcheck``      ``scripts/xcheck.py --out D``                   RTL files of design.json, bench and models in
                                                                tests/xcheck/
==============  ==============================================  ===============================================

1.1 Scan shift simulation
-------------------------

The trace starts at each ``scan_in`` bit and follows SCD and Q through
buffers, delay cells, inverters and assigns to ``scan_out``. Chains 0 to 7
must be on ``clk_core`` and chain 8 on ``clk_fab``, and each clock is traced
back through clock gates and buffers to its port. The trace fails on a chain
that breaks, forks, joins another or ends on the wrong output, on a chain that
mixes clocks or is on the wrong one, and on a chain whose last flop is a
synchronizer's first stage. A first stage is known by its name (``stage1`` of
``fcd_sync`` and ``fcd_reset_sync``) or by its shape, a flop whose data comes
from a flop on the other clock and whose only load is the data input of a
flop on its own clock. On the test database the shape rule finds exactly the
six data synchronizers. The trace also fails on a scan flop that is on no
chain (which is how a loop shows), a plain flop, an SCE pin that is not driven
from ``scan_en``, and a clock gate whose test enable is not driven from
``scan_mode``.

The simulation holds ``scan_mode``, ``scan_en`` and both resets at 1 and runs
both clocks at 40 ns. Every chain gets its own pseudo-random pattern for
2 L + 128 cycles, where L is the longest chain, and is compared from the cycle
at which its first bit leaves, so at least its length plus 128 bits are
compared at the traced length and polarity. The cells are modelled from the
kit's typical Liberty by Yosys ``read_liberty``, whose flops update Q in the
nonblocking region. The clock gates and the four SRAM types have their own
models in the bench, and the macros' read ports give X.

1.2 Four-state check
--------------------

Yosys (``read_slang``, ``proc``) elaborates the RTL and Icarus simulates the
elaborated Verilog with ``iverilog -g2012``, four-state and with no random
initialization, because Icarus rejects the whole-array assignments to
``lane_count`` in ``fcd_peel_front``. The four SRAM types and
``sg13g2_slgcp_1`` have own four-state models. A memory word reads X until it
is written, and an unknown enable or address gives X read data.

Both resets are asserted at 1 ns. ``rst_core_n`` is released after exactly
55 ns, the specification's minimum, and ``rst_fab_n`` just after the first
``clk_fab`` edge after that (60 ns low). The clocks run at 8.474 ns and
13.333 ns. The streams are idle (``s_axis_tvalid`` 0, data 0,
``m_axis_tready`` 1), the AHB bus is idle with ``ahb_hready`` tied to
``ahb_hreadyout``, and ``scan_mode`` and ``scan_en`` are 0. The outputs are
sampled on both edges of their clock from the assertion of the resets for 400
``clk_fab`` cycles, which include the register sequence below.

The outputs are judged as given in the next table.

=================================================  ======================================================
Output                                             Rule
=================================================  ======================================================
``s_axis_tready``, ``m_axis_tvalid``,               0 or 1 at every sample, in reset too
``m_axis_tlast``, ``ahb_hreadyout``,
``ahb_hresp``, ``irq``, ``scan_out[8:0]``
``m_axis_tdata``, ``m_axis_tkeep``,                 Known whenever ``m_axis_tvalid`` is 1, X allowed
``m_axis_tuser``                                    otherwise (AXI4-Stream payload)
``ahb_hrdata``                                      Known and as expected when a read completes, X allowed
                                                    outside a read data phase (AHB-Lite)
=================================================  ======================================================

The register sequence reads ID, writes CTRL with 0x506 (DONE_IE, ERROR_IE,
LIMIT 5) and reads it back, reads STATUS (FLUSHING, 0x8), writes FLUSH_DONE
to CMD, which waits for the core, and reads STATUS (0x0) and IRQ_STATUS (0x0).
Every transfer must end OKAY within 200 wait states.

2 Results
=========

2.1 Scan shift simulation
-------------------------

The run scan-0733 (``make scan-shift SCAN_SHIFT_ODB=...``) read the placed
database of timing_sched/flow_r14 (3_4_place_resized.odb, chains stitched by
flow/scan_stitch.tcl, no clock tree). It passed, and the traced order equals
the hook's own scan_chains.txt line for line. The chains are given in the
next table.

=====  ========  ======  ========  ==========  ==================================================
Chain  Clock     Length  Compared  Mismatches  Last flop
=====  ========  ======  ========  ==========  ==================================================
0      clk_core  1,150   1,284     0           ``u_peel_sched.u_select.probe_live[1]``
1      clk_core  1,150   1,284     0           ``u_peel_sched.u_front.fifo_op[14][2]``
2      clk_core  1,150   1,284     0           ``u_peel_sched.u_front.fifo_op[0][7]``
3      clk_core  1,150   1,284     0           ``u_tuple_gen.m1_carry[7]``
4      clk_core  1,150   1,284     0           ``u_tuple_gen.taken[0][2]``
5      clk_core  1,150   1,284     0           ``u_peel_sched.u_writer.sw_data[26]``
6      clk_core  1,153   1,281     0           ``u_sym_engine.word_buffer[1][13]``
7      clk_core  1,150   1,284     0           ``u_sym_engine.u_store_low.rdata[56]``
8      clk_fab   251     2,183     0           ``u_reg_ahb.response_state[2]``
=====  ========  ======  ========  ==========  ==================================================

All 9,454 scan flops are on a chain, no chain inverts, and all 28 clock gates
take their test enable from ``scan_mode``. The run took 145 s on one thread
(netlist and trace 3 s, compile 20 s, 2,434 shift cycles in 122 s) and
820 MB. An earlier run of the same script on the same database took 135 s.

The run scan-0741 read a newer database with a clock tree, backend_s2/r1
(4_cts.odb, after the tree and its hold repair, not routed). It passed with
the same nine chains and lengths, the same order and no mismatch, in 124 s
and 850 MB. In that netlist the clock reaches the scan flops through 8 to 22
buffers and gates, and the scan data paths hold 1,039 delay cells and 417
buffers.

A copy of the test database's netlist with three buffers in the clock of
every other scan flop (4,727 flops, 14,181 buffers) also passed (138 s). The
same netlist with the kit's own Verilog cell models failed on every chain
(622 to 1,108 mismatches a chain), and the 4_cts.odb netlist with them failed
on seven of the nine chains (609 to 681 mismatches). This is why the kit's
models are not used.

2.2 Four-state check
--------------------

The run xcheck-0733 (``make xcheck``) read the working tree's RTL (commit
01e7248 with uncommitted edits in 13 RTL files). It passed, as did the RTL of
01e7248 itself. Its lines are::

    RESET asserted at 1.000 ns, core released at 56.000 ns, fabric at 61.003 ns
    ACCESS read  0x00 data 4e460100 response 0 wait 0
    ACCESS write 0x04 data 00000506 response 0 wait 0
    ACCESS read  0x04 data 00000506 response 0 wait 0
    ACCESS read  0x0c data 00000008 response 0 wait 0
    ACCESS write 0x08 data 00000002 response 0 wait 10
    ACCESS read  0x0c data 00000000 response 0 wait 0
    ACCESS read  0x10 data 00000000 response 0 wait 0
    SAMPLES core 1260 fabric 800
    CONTROL UNKNOWN 0
    EGRESS PAYLOAD UNKNOWN 3 of 1260 samples
    XCHECK PASS

The egress payload is X in the first three core samples, while
``m_axis_tvalid`` is 0. The run takes 7 s (elaboration 2 s, simulation 2 s).

2.3 Final RTL of commit 3a37ee7
-------------------------------

Both checks were repeated on the RTL of commit 3a37ee7. The run scan-1058
read the placed database of run place-0927, whose reset ties are shared among
up to eight flops. It passed in 193 s with nine chains of 1,170 or 1,171
flops on ``clk_core`` and 251 on ``clk_fab`` (9,616 scan flops), and no
mismatch. The run xcheck-1056 passed in 10 s with no unknown control output
and 3 unknown egress payload samples of 1,260, all while ``m_axis_tvalid``
was 0.

3 Seen to fail
==============

Each check was run on bad inputs made in the build folder. The cases and
their outcome are given in the next table, beside the good input.

====================================================  ==========  ===============================================
Input                                                 Verdict     Lines
====================================================  ==========  ===============================================
scan-shift, test database                             PASS        ``SCAN SHIFT PASS (9 chains)``
Netlist copy, SCD of chain 3's flop 500               FAIL        ``chain 3 is broken after ...ctx_mask[1][48]``,
(``u_peel_sched.u_front.ctx_mask[0][43]``) on a                   ``651 scan flops are on no chain``
tie-low net
Netlist copy, RESET_B of chain 5's flop 700           FAIL        chain 5, 652 mismatches from cycle 1,150
(``u_sym_engine.g_slice[2].u_slice.write_addr[1]``)
on a tie-low net
Netlist copy, ``scan_out[6]`` taken from              FAIL        chain 6, ``ends on the synchronizer``
``u_cdc.u_request_sync.stage1``                                   ``first stage``
Netlist copy, one chain 8 flop clocked by             FAIL        ``chain 8 mixes clocks ['clk_core', 'clk_fab']``
``clk_core``
``make scan-shift`` with no 6_final.odb               FAIL        ``missing input ...6_final.odb``
xcheck, RTL                                           PASS        ``CONTROL UNKNOWN 0``
fcd_egress.sv copy, reset of ``m_axis_tvalid``        FAIL        ``UNKNOWN m_axis_tvalid = x at 4.237 ns``,
removed                                                           19 unknown samples, until the core leaves reset
fcd_reg_ahb.sv copy, reset of ``irq_done`` removed    FAIL        ``UNKNOWN irq = x at 920.046 ns`` once DONE_IE
                                                                  is written, IRQ_STATUS reads ``0000000X``,
                                                                  664 unknown samples
====================================================  ==========  ===============================================

The cut chain and the clock and synchronizer cases stop in the trace, within
2 s. The held reset passes the trace and is caught by the simulation, which
shows that the shift itself is judged and not only the connections.

4 Not run or not checked
========================

No routed database existed during these runs, so the scan shift simulation
has run on the placed test database, on one database after the clock tree
and on the netlist copies above, but not on a 6_final.odb. ``make
scan-shift`` with its default fails until ``make signoff`` has written it. The simulation covers shift only,
not capture, and the SRAM and clock-gate models are the bench's own, not the
kit's. The four-state check runs Yosys's elaboration of the RTL, not the RTL
source itself, and was not run on a netlist. Neither check was run inside a
full ``make signoff``.
