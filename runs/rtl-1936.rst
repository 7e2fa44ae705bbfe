================================================================
Run rtl-1936: register names for the comparison with the RTL
================================================================

1 Miss
======

In run signoff-1428 the rtl check, which compares the final netlist with the
RTL register by register, left 2,378 of 9,511 registers with next states that
differ, 686 RTL registers and 299 netlist registers without a partner. The
equiv check (synthesized against final netlist) and gate simulation of all
twelve bench runs on the final netlist passed. The check's report read:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 4588 s
           fail registers: 2378 of 9511 registers' next states differ from the RTL:
                u_ctrl.config_ok, u_ctrl.constraint_rows[5], u_peel_sched.build_row[5], ...
           note: 686 registers of the RTL have no partner: u_peel_sched.path_first[4][0], ...
           note: 299 registers of the final netlist have no partner: _195493_, ..., u_ingress.beat[0], ...

2 Cause
=======

The RTL of run signoff-1428 equals the current RTL, and no define or
parameter differs between the check and synthesis. Every unpartnered
register was classified by name and by its fan-in in the synthesized netlist
of that run. The causes lie in synthesis, which the check could not follow.

The following table lists the classes of the 686 RTL registers without a
partner.

======  ================================================================  ==========================================================
Count   Synthesis step                                                    Largest groups
======  ================================================================  ==========================================================
311     Register arrays folded into one wide word (opt_mem_widen), whose  u_front.ctx_mask, u_service.slot_rest, path_first,
        bits carry flat indices (``path_first[0][10..49]``)               path_second, u_tuple_gen.p_candidate, append_row
287     Identical flops merged after the names were set, so that an       ingress_data and ingress_row of slices 1 to 3 (merged into
        instance and its output net name different RTL registers          slice 0), u_ingress.beat_last[2] and [3], ldpc_mask[4] and
                                                                          s_rows[5]
79      Name present, but the bits belong to another register             u_dense_solver.state, u_peel_sched.phase, port_phase
8       Flop without reset that only loads one constant, replaced by      u_peel_sched.h[1], h[3], first_received[1], [3]
        that constant from its undefined start
1       State machine recoded                                             u_walk.last_step
======  ================================================================  ==========================================================

The state register ``u_dense_solver.state`` (four bits, binary) became a
ten-bit one-hot register that kept the name ``state[0..9]``, and four flops
from the same source line lost their names (``_195493_`` to ``_195496_``).
Each of the three differing registers named in the report has one of these
registers in its fan-in (``config_ok`` and ``constraint_rows[5]`` read the
merged ``ldpc_mask[4]`` flop). No difference in function was found, and none
that the bench misses.

3 Fix
=====

Synthesis now keeps the registers as the RTL names them
(flow/synth_names.tcl, called as the canonicalize hook, with
``SYNTH_ARGS = -nofsm`` in flow/config.mk). Register arrays are mapped to
flops word by word ahead of the widening, flops without reset start at zero
as the comparison takes them, state machines keep their encoding, and
identical flops are kept apart. Four synthesis variants were placed through
``3_4_place_resized`` in snapshots of the checkout, and the rtl check ran on
each placed database with ``--only rtl`` in a folder of its own.

=====================================  =====================  ==================  ============
Synthesis                              Registers that differ  Without partner     rtl item
                                                              (RTL / netlist)
=====================================  =====================  ==================  ============
Flow default (signoff-1428, routed)    2,378 of 9,511         686 / 299           open
memory_map and ``-nofsm`` (rtl-1917)   1,685 of 9,745         400 / 84            open
and keep on flops (rtl-1901)           386 of 10,003          49 / 33             open
and zero start, adopted (rtl-1936)     none                   none counted        passes
=====================================  =====================  ==================  ============

In run rtl-1936 the check took 254 s. One of 34,169 compare points
(``slot_rest[0][63]``) rests on random cycles, and its points file still names
``u_tuple_gen.m1_sum[0..4]`` as RTL registers without partner, although the
item passed. On the same netlist equiv (6 of 6), structure (7 of 7) and gate
simulation (24 of 24) passed. A first attempt on a floorplan database (run
rtl-1849, 9,724 differing registers) is not counted, since scan inputs are
open before stitching.

4 Cost and what was not run
===========================

The synthesized netlist grows from 9,616 to 10,025 flops and from 107,726 to
111,280 cells, and the size check's logic cells from 50,991 to 52,569 (the
size miss was already open). About 38 of the kept flops have no load (for
example ``u_cdc.cmd_limit``, written but never read in the RTL). Placement
repair reached TNS 0 on the placed database. Clock tree, routing and a whole
sign-off on this netlist were not part of these runs. They follow in the next
whole ``make signoff`` run. Listing the merged registers under
``[[retimed]]`` was not tried, since what they feed would then rest on random
cycles instead of a proof.
