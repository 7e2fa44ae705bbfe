=========================================================
Run signoff-1443: base revision with spare cells, routed
=========================================================

1 Run
=====

Run signoff-1443 is ``make signoff-base`` of a clean clone of commit 8a73c69
with an empty HOME, from 14:43 to 17:29 UTC on a machine shared with other
runs. The commit holds the register block in its box at the north edge (box
fill 0.32, keep-out 50 um below it) and the spare islands of the base flow,
with the scan checks that leave the listed spare flops out. It lacks the
later fabric clock buffers and box fill of 0.28 of runs grt-1502 and
route-1536, so its register block density is that of run grt-1426. It does
not run the ECO or the metal-only revision.

.. image:: img/signoff-1443.png
   :width: 100%

2 Sign-off
==========

The sign-off passed every check that applies::

    SIGNOFF PASS nitratine_fcd: 28 passed; not applicable: lock, frozen,
        rebuilt, levels, faults, record

Its figures are compared with those of run signoff-2325 (release 1.1) in
the next table.

==============================  ==============  ==============
Figure                          signoff-2325    signoff-1443
==============================  ==============  ==============
Setup, slow, func               +0.302 ns       +0.121 ns
Hold, fast                      +0.050 ns       +0.050 ns
Port skew, clk_core             0.256 ns        0.363 ns
IR drop, worst rail             0.153%          0.123%
Workload power, typical         99.39 mW        99.77 mW
Placed cells                    76,722          77,931
Logic cells, flops              51,972, 9,988   51,972, 9,988
Mutants, all / control          28/30, 18/20    28/30, 18/20
==============================  ==============  ==============

3 Project checks
================

The clock tree report passed at every corner and in both modes::

    func   slow_1p08V_125C  clk_core  9755  2.818  0.691  1.925  +0.032  pass
    func   slow_1p08V_125C  clk_fab    256  1.392  0.080  1.187  +1.458  pass
    func   typ_1p20V_25C    clk_core  9755  1.787  0.405  1.250  +1.063  pass
    func   fast_1p32V_m40C  clk_core  9755  1.215  0.256  0.868  +1.635  pass

The ``clk_core`` skew at slow is 0.691 ns against 0.7 ns (0.675 ns in
signoff-2325), and the insertion 2.818 ns against the design target of
2.85 ns, so both margins are thin. The ``clk_fab`` insertion fell from
1.844 ns to 1.392 ns with the register block beside its clock pin.

The spare check, the leaf slots, the floorplan and scan check (22 items,
9,988 scan flops and 108 spare flops), the scan shift simulation (9 chains,
no mismatch) and the four-state check passed::

    Spare cells 1080 and 378 tie cells of 77931 placed cells (1.39% spares,
        1.87% with ties), 0 spare cells off the list (used)
    i00 at (978.3, 1897.6) um: register 50.8 um, leaf 38.2 um
    i03 at (1328.2, 1899.0) um: register 4.5 um, leaf 7.4 um
    clk_fab  site u_reg_ahb.reg_limit*  ... free slots 7 ungated, 21 gated
        need 4  pass

The local density at the ECO sites and the SRAM flop distances failed, as
in signoff-2325::

    scheduler ... highest 0.744, 7147 over 0.60  FAIL
    registers ... highest 0.638, 76 over 0.60  FAIL
    FAIL  launch   1062 flop-to-pin pairs, 705 flops, worst 1031.3 um,
        201 over 100 um

The register block's densest window, 0.638 at the box's west end, is the one
that run grt-1502 traced to the fabric tree's sg13g2_buf_16 leaves and
removed (0.522 in route-1536, commit 7ac321e).

4 Not run
=========

The ECO and metal-only revisions, the release bars, the extra DRC rules and
the views check were not run on this build, and the ten worst paths were
not extracted. The setup margin is 0.18 ns below release 1.1's; its paths
were not read.
