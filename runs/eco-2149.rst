===================================================
Run eco-2149: ECO stage on a base with gate copies
===================================================

1 Cause
=======

In run signoff-1813 the ECO stage stopped on the base of commit c7dfe73,
whose clock stage copies each far-spread clock gate of ``clk_core`` once per
register group (``<gate>_copy_<n>``, GCLK nets ``<net>_copy_<n>``). The
change search compares every endpoint of the routed base, register clock
pins included, with the resynthesized patched netlist. Register outputs and
gate outputs are leaves of that comparison, matched by instance name, so a
register below a copy read the copy's GCLK while the same register in the
patched netlist read the original's, and no plan could be proved::

    eco_cones: plan 8 differ at endpoint u_sym_engine.send_lane[9] CLK
    eco_cones: no plan proved equal to the ECO netlist

2 Fix
=====

``eco/eco_cones.py`` now pairs each clock gate named ``<gate>_copy_<n>``
with the clock gate ``<gate>``. Every input of the copy (clock, enable, test
enable) must be driven from the same net as the original's once buffers and
assigns are passed, and the cell must have the original's function. The
copies of run signoff-1813 read their enable and test enable through repair
buffers and their clock from other taps of the H-tree, so the pins are on
other nets but on the same sources. A copy that fails the test stops the
search with the pin and both sources named. A copy that passes is taken as
its original wherever a gate output is a leaf, so its registers compare
equal at their clock pins.

The pairing must still hold once the plan is applied. A changed input of a
copied gate is rewired on every copy to the same new net, and the proof of
the plan checks every input of every copy against the original's input in
the patched netlist. A failed check stops the search. ``eco/eco_apply.tcl``
also lets a new flop on a copied gate join a leaf below any of the copies.
That change was committed after this run and was not exercised by it, since
every new flop of this ECO hangs on a clock port. The other checks of the
stage (new flops on existing leaves, frozen clock tree, the cell budget) are
unchanged.

3 Run
=====

The routed base of run signoff-1813 (``6_final.odb``, ``6_final.sdc`` and
``scan_chains.txt``) was copied into a base folder of this build, and
``make eco`` ran from 21:49 to 22:21 UTC on commit dd8b41a with
``ECO_BASE_FLOW`` on that copy, the ECO flow folder in the same build and
``ECO_THREADS=4``. Synthesis ended at 21:51, the change search took 43 s,
and the patch, placement and routing ended at 22:15. The stage ended
without error. The change search gave::

    eco_cones: 34268 endpoints compared by proof in 3 s, 33961 equal, 307 differ, 0 undecided
    eco_cones: plan 2 proved in 5 s, 36244 of 36244 endpoints and offered nets equal
    eco_cones: 14 new flops, 307 changed endpoints, 232 cone cells, 0 clock changes,
        14 clock gate copies taken as their originals

The second plan's 36,244 checks include the 42 inputs of the 14 copies. The
first plan missed 54 endpoints of the scheduler and the front gate's enable,
which the second plan copies, as in the stage's usual two rounds. The
stage's report read::

    Cells added                 336
    Cells moved                   0
    Cells removed               148
    Added plus moved            336 of 400  within budget
    Antenna nets                  0 (base 0)
    SRAM nets over the slew limit: 0 after 0 rounds of buffering

The ECO's figures are compared with those of the ECO of run signoff-1551
(base without copies) in the next table.

==============================  ==============  ==============
Item                            signoff-1551    eco-2149
==============================  ==============  ==============
Changed endpoints               307             307
Undecided                       0               0
New flops                       14              14
Cells added (stage report)      337             336
Cells removed                   149             148
Cells moved                     0               0
Setup, slow, func (sign-off)    +0.117 ns       +0.265 ns
Hold, worst corner (sign-off)   +0.051 ns       +0.050 ns
==============================  ==============  ==============

4 Sign-off
==========

``signoff run signoff/nitratine_fcd_eco.toml`` ran from 22:21 to 22:25
with the ECO flow and the base copy, four jobs and ``--only
slack,electrical,frozen,equiv,goals``. The frozen table of the configuration
was first written again by ``make eco`` for this base (148 base cells
removed or moved)::

    PASS  frozen       7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 201 s
    PASS  slack        42 of 42 items passed, 202 s
    ERROR goals        1 of 3 items passed, 0 s
    figures: period_ns=8.474 setup_slack_ns=0.26464 hold_slack_ns=0.050137
        eco_cells_added_moved=331

The budget goal passed (331 of 400). The goals on the workload cycles and
the die area had no figure, because the bench and the size checks were not
part of this run, so its verdict was ``SIGNOFF FAIL``.

The whole sign-off of the ECO revision then ran on the same folders from
22:29 to 23:02 UTC at four jobs, with its own output folder. Every check
that applies passed (DRC, LVS, gate simulation, bench, mutants and IR drop
included)::

    figures: bench_decode_cycles=55006 power_mw=99.476 period_ns=8.474
        setup_slack_ns=0.26464 hold_slack_ns=0.050137 eco_cells_added_moved=331
    SIGNOFF PASS nitratine_fcd_eco: 30 passed; not applicable: lock, rebuilt,
        levels, faults

5 Check of the pairing
======================

The pairing was seen to fail on bad inputs, with the change search run on
its own on the netlists of run signoff-1813. With the enable of
``u_egress.u_output_gate.u_cell_copy_2`` moved to the buffered enable net of
the skid gate, the search stopped at once::

    eco_cones: clock gate copy u_egress.u_output_gate.u_cell_copy_2 reads GATE
        from _058998_, its original u_egress.u_output_gate.u_cell from _058988_

With a copy of the front gate added to the routed netlist, whose enable the
ECO changes, the plan rewired the enable of the gate and of its copy to the
same net and was proved (36,247 of 36,247). With the rewiring of copies left
out of the search, the proof of the plan caught the copy::

    eco_cones: plan 2 differ at copy u_peel_sched.u_front.u_gate.u_cell_copy_1 GATE
    eco_cones: a clock gate copy reads other inputs than its original in the patched netlist

6 Not run
=========

The stage's project checks (clock tree report, leaf slots, SRAM flops, scan
shift, four-state check) and the ECO views were not run on this database.
The regenerated frozen table was not committed, because the main flow builds
its base without gate copies. The clock-gate copies are not in
``flow/clock_tree.tcl``, so ``make signoff-eco`` as a whole has not yet run
on a base with copies.
