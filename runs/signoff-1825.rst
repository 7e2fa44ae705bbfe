============================================================
Run signoff-1825: whole make signoff with the hold-only hook
============================================================

1 Run
=====

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` ran on a clean clone
of commit 6d4f595, with ``env -i``, an empty HOME and ``PDK_ROOT`` only. The
flow ran at eight threads and the sign-off at four jobs. It was the first
whole run whose every step ended. The sign-off ran without the kit's extra
DRC rules (``decks.extra_rules = false``, as at a release of over 10,000
cells), since in run signoff-1428 their latch-up deck had not ended after more
than two hours. The run took 124 minutes, as the following table shows.

=========================================  ========  ===========================================
Step                                       Minutes   Result
=========================================  ========  ===========================================
Synthesis to detailed placement            11        53.02% at the floorplan, placed TNS 0
Clock tree and post-tree repair            4         insertion and skew below
Global route and repair                    7         0 overflow, setup -0.309 ns, hold +0.038 ns
Detailed route and the routing hook        54        0 violations; hook 31 minutes
Fill, final report, GDS                    5         finish report setup -0.607 ns, hold +0.043 ns
Sign-off run                               32        FAIL (section 2)
Hand-off views and project checks          11        every step passed (section 3)
=========================================  ========  ===========================================

``make signoff`` ended with exit status 1, because the sign-off failed. Every
later step ran, as the target intends.

2 Sign-off
==========

The verdict line read:

.. code-block:: text

   SIGNOFF FAIL nitratine_fcd (not signed off): 23 passed; failed: antenna;
   open: size, rtl, slack, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The antenna check found no net over the rule. It failed only because its
pending row was still in the file, which the sign-off reports as "nothing
fails under the pending row". The open checks and their figures are listed
in the following table.

============  ===============================================================================
Check         Figure
============  ===============================================================================
slack         setup -1.203 ns at the slow corner in func mode, 243 of 20,328 endpoints, 95.16 ns
              in all; worst u_column_list.rdata[20] to u_front.fifo_op[2][3]. Hold +0.042 ns
electrical    221 pins over the slew limit and 95 over the capacitance limit at the slow corner
              (13 and 41 at typical, 5 and 15 at fast); fanout met
size          50,991 logic cells against 46,500
rtl           2,377 of 9,514 registers' next states differ (cause and fix in rtl-1936)
============  ===============================================================================

The checks design, structure, placement, crossings, equiv, parasitics,
corners, grid, coverage, power (94.71 mW on the workload at the typical
corner), clocks, exceptions, constrained, sdc, routing, drc (590 rules of the
main deck, 0 markers), bench, lvs, macros, ir (VDD 0.211%, VSS 0.164%),
gatesim, mutants and goals passed. The record check wrote 14 figures to
runs/signoff.csv and compared none. The lock check found no locked folder
beside the clone and compared nothing.

3 Project checks
================

The clock tree report on the sign-off's SPEF gave the following figures at
each corner. Both modes gave the same figures.

=================  ===========================  ======================
Corner             clk_core insertion / skew    clk_fab insertion / skew
=================  ===========================  ======================
slow_1p08V_125C    2.744 / 0.572 ns             1.761 / 0.021 ns
typ_1p20V_25C      1.796 / 0.368 ns             1.171 / 0.021 ns
fast_1p32V_m40C    1.269 / 0.275 ns             0.829 / 0.015 ns
=================  ===========================  ======================

The leaf-slot count found 39 free slots on clk_core and 12 on clk_fab near the
ECO sites (12 and 4 needed). The floorplan check passed 19 of 19 items. The
scan shift simulation passed on all nine chains (1,170 to 1,172 flops on
clk_core, 251 on clk_fab), and the four-state check passed with no unknown
control output. The hand-off views were written: Liberty at slow, typical and
fast, each in a session of its own, the abstract LEF, GDS, netlist, SDC and
the sign-off's SPEF for each corner.

4 Causes of the misses
======================

The worst setup path starts at an SRAM read-data capture flop
(``sg13g2_sdfrbpq_1``) that drives 338 fF at a fanout of 10, with a slew of
2.12 ns. Further on, an ``a22oi_1`` and a ``nand3_1`` each drive a single load
over about 75 fF, and the slew of 1.02 ns at the endpoint raises its setup
time to 0.59 ns:

.. code-block:: text

     10  337.6744    2.1202    1.7519    4.2812 ^ u_peel_sched.u_column_list.rdata[20]$_DFF_P_/Q
      1   79.2691    1.1781    0.7326    8.9967 v _191347_/Y (sg13g2_a22oi_1)
      1   74.1928    1.0174    0.8833   10.9813 v _191511_/Y (sg13g2_nand3_1)
                                        -0.5865    9.7927   library setup time
                                                   -1.2028   slack (VIOLATED)

The slew and capacitance misses are of the same kind: flops and port buffers
that drive long routed nets (``output17534/X`` 441 fF, ``u_ctrl.zero_seen`` Q
417 fF, ``u_peel_sched.cols_data[27]`` D 5.02 ns). The hook repairs only hold
after routing, so nothing mends the drivers once the wires are known. The
flow's own extraction read -0.590 ns before the hook and -0.607 ns after it,
and the sign-off, whose maximum RC is 1.12 times nominal, read -1.203 ns.

5 What failed or went unchecked
===============================

* Setup, slew and capacitance after routing stay open (signoff/pending).
* The kit's extra DRC rules were not part of the run. On the GDS of run
  signoff-1428 they ran with the main deck in run drc-1823 (``signoff run
  --only drc`` with the extra rules), which found no marker in 9,604 s; its
  latch-up deck alone took 9,189 s on one thread. They were not run on the
  GDS of this run.
* The sign-off did not check metal density (``decks.density`` is not set).
* The Liberty views were timed on the flow's nominal extraction
  (6_final.spef), not on the sign-off's SPEF of each corner.
* The routing hook reported "wires of 0 nets removed" although it inserted
  three hold buffers, as in run eco-1645. The router rerouted the changed
  nets and ended with 0 violations, and LVS passed, but the cause was not
  traced.
* The RTL comparison ran on the synthesis of this commit, before the change
  of rtl-1936.

The routed layout is shown below (flow picture of the final stage).

.. image:: img/signoff-1825.png
   :width: 600
