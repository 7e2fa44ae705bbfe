====================================================
Run synth-0037: flops without load left to synthesis
====================================================

1 Finding
=========

The synthesized netlist of run signoff-1951 holds 10,025 flops. Tracing every
cell back from the outputs, the macros and the clock gates leaves 52 flops
and 72 other cells (39 of them buffers) that reach none of them. Of these
flops, 38 have no load at all and 14 only feed their own hold loops. The
floorplan's dead-logic removal then took all 124 cells, so the routed block
held 9,973 flops, but the size check counts the synthesized netlist. The
keep attribute that holds each register under its RTL name
(runs/rtl-1936.rst) also stopped synthesis from dropping them.

The flops are listed in the next table by RTL register.

=====================================  =====  ==================================================================
RTL register                           Flops  Why it has no load
=====================================  =====  ==================================================================
``u_cdc.cmd_limit``                    7      Payload copy of CTRL.LIMIT, whose core copy has no load
``u_peel_sched.list_phase_n``          10     Phase copy for the list stores, whose logic reads two phases
``u_peel_sched.cols_phase_n``          4      Phase copy for the column logic, four phases unread
``u_peel_sched.port_phase``            1      Phase copy for the store ports, IDLE unread
``u_peel_sched.u_row_degree.b_rdata``  7      Port B read register of the row-degree store, bits 6 to 0 unread
``u_tuple_gen.h1_block``               4      Read only through ``member``, whose bits synthesis finds unread (not traced by hand)
``u_tuple_gen.m1_sum``                 5      Low bits of the sum, which synthesis finds unread in ``product`` (not traced by hand)
``u_tuple_gen.dense_low``              5      Bits 4 to 0, only read by their own hold loop
``u_sym_engine.last_start_row``        9      Read only by ``ax_req_row``, which the address service never reads
=====================================  =====  ==================================================================

The core copy of LIMIT (``u_ctrl.cfg_limit``) was already gone from that
netlist, although the specification (section 14) keeps it as the ECO's spare.
The register ``u_peel_sched.h`` has no reset and loads H, a constant, at
START. It is not among the flops without load, because ``first_received``
and ``last_received`` read it, and a start at zero makes it change once, so
synthesis keeps it as a flop. The RTL is unchanged.

2 Fix
=====

``flow/synth_names.tcl`` maps every flop to one cell per bit and keeps each
of them, as before. A trial synthesis without ABC on a saved copy of the
design then releases the keep, removes what nothing reads and notes which
flops are gone, tracked by an attribute, since the trial renames some flops.
Only those flops lose the keep in the real synthesis, so the keep still
holds identical flops apart. The seven flops of ``u_ctrl.cfg_limit`` are
marked as the ECO spare and keep it. ``flow/floorplan_outline.tcl`` holds
them through the dead-logic removal, and ``flow/scan_replace.tcl`` releases
them before the scan swap. The trial writes the flops that it released to
``1_1_yosys_unused_flops.txt`` in the results folder (281 of 10,264, most of
them constant bits that synthesis removed before as well).

3 Result
========

Run synth-0037 is ``make flow-synth`` and ``make flow-place`` at two threads
on commit 18b805a, in build/flow. Its figures are compared with run signoff-1951
in the next table.

=========================================  =============  ===========
Figure                                     signoff-1951   synth-0037
=========================================  =============  ===========
Logic cells (size check)                   52,569         51,972
Cells in the synthesized netlist           111,280        110,110
Flops in the synthesized netlist           10,025         9,988
Flops without a path to an output          52             14
Flops after the floorplan                  9,973          9,988
Core (um)                                  2,928.96 x     2,925.12 x
                                           1,954.26       1,950.48
=========================================  =============  ===========

The 14 flops left are the spare and the payload flops that it reads. The
flop count also gains ``u_peel_sched.h[3]``, which synthesis had merged with
``h[1]`` before. Of the flop names, 37 changed to another name of the same
net (for example ``u_peel_sched.s[5]`` became ``u_peel_sched.wide``, which the
RTL assigns from it). The sign-off's size check passes on the synthesized
netlist (51,972 logic cells, ``signoff run --only size``). The core is eight
sites narrower and one row lower, so the IR feed points were generated again
(signoff/power_sources.toml, the east strap moved).

4 Checks on the placed database
===============================

The sign-off ran with ``--only`` on the placed database of run synth-0037
(``3_4_place_resized.odb`` taken as the final database, each check in an out
folder of its own). The rtl check needs a database with the scan chains
stitched, which global placement does (runs/rtl-1936.rst), so it cannot run
on the synthesized netlist alone.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 293 s
           note: not a full proof: 1 of 34169 compare points rest on 20000 random cycles (u_peel_sched.u_service.slot_rest[0][63])
   PASS  structure    7 of 7 items passed, 13 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 37 s
   FAIL  crossings    9 of 11 items passed, 38 s
           fail unlisted/func: 7 crossings with no [[crossing]] entry: u_cdc.cmd_limit[6] (clk_fab) to u_ctrl.cfg_limit[6] (clk_core).

Gate simulation of the twelve bench runs on the synthesized and the placed
netlist passed as well (``PASS gatesim 24 of 24 items passed, 687 s``), and so
did ``make flow-early`` (sdc, constrained and exceptions) and ``make
flow-check`` (19 passed, 0 failed, 9 chains holding all 9,988 scan flops).

The kept spare makes the payload of CTRL.LIMIT cross into the core, so
``u_cdc.cmd_limit`` joined the qualified command payload in
signoff/nitratine_fcd.toml, and crossings then passed 11 of 11. The spare
check of the floorplan hook fails as it should on the synthesized database of
run signoff-1951, which lacks the spare (``[ERROR FLW-0911] 0 flops of
u_ctrl.cfg_limit found, 7 expected``).

The hook was changed after the run only to stop on a trial flop without an
index, a branch that the run did not take. A repeat of ``make flow-synth`` with
the committed hook, in a folder of its own, gave the same netlist (no
difference outside the source attributes).

Placement repair reached a clk_core slack of +0.002 ns (TNS 0) at the slow
corner, from -2.751 ns after repair_design, where run signoff-1951 started
from -1.618 ns and reached +0.020 ns. The placement gives 65,272 cells with
9,988 scan flops and 4,830 tie cells.

5 Not run
=========

Clock tree, routing and a whole sign-off on this netlist were not run, so
its routed timing, the leaf slots near the ECO sites and the IR drop with the
new feed points are not known. The bench, coverage and mutants were not run,
since the RTL is unchanged, and neither was the selector comparison.
