==================================================================
Runs signoff-1242 to signoff-1518: routing and whole sign-off runs
==================================================================

1 Runs
======

Each ``make signoff`` run started from a fresh clone of the commit named
below, with an empty home folder and a cleared environment, at the flow's
fixed eight threads. The other runs started from the databases of earlier
runs, as the next table gives.

==============  =========  ==================================================================
Run             Commit     Content
==============  =========  ==================================================================
grt-1228        c8a1247    Run t3's clock tree database (record grt-1151), global route with
                           repair on global-route parasitics, four threads
signoff-1242    3a33866    ``make signoff``, first whole pass, old clock tree
route1          162258d+   Detailed routing and the first routing hook, from the global-route
                           database of signoff-1242
signoff-1400    fcd129e    ``make signoff`` with the new clock tree; the clone was brought to
                           3bd8973 during detailed routing, before the hook was read, and the
                           run was stopped during DRC once signoff-1428 had the same DEF
signoff-1428    3bd8973    ``make signoff`` from a clean clone, the recorded whole run
signoff-1518    a293df2    ``make signoff`` with the hook without repair_design, stopped by a
                           crash in the hook
eco-1645        a293df2+   Hook with hold repair only, on the routed database of signoff-1518
==============  =========  ==================================================================

2 Global route
==============

With the stage's own repair on global-route parasitics, run t3's tree went
from setup -0.806 ns and hold -0.588 ns to +0.001 ns and +0.016 ns in 184 s
(grt-1228). Antenna diodes then left 8 setup and 8 hold misses, the worst a
removal check at the fast corner (-0.31 ns). With the new clock tree of
run cts-1323, global route of signoff-1428 ends with::

    global route report_wns                  wns max -0.31
    global route report_tns                  tns max -0.46
    global route setup_violation_count       setup violation count 5
    global route hold_violation_count        hold violation count 0
    Total          3222094        873421           27.11%             0 /  0 /  0

The run at eight threads gave the same global route as grt-1228 at four
(signoff-1242), and signoff-1400 and signoff-1428 gave the same DEF.

3 Detailed routing and the routing hook
=======================================

Detailed routing takes about 27 minutes at eight threads and ends with no
violation (signoff-1428: 27,510 after the first pass, 0 after the 19th).
Three faults were found in the stages after it, each in a different run.

==============  ===========================================================  ==================================
Run             Fault                                                        Fix
==============  ===========================================================  ==================================
signoff-1242    The stage's antenna loop found 50 violations, and its        Stage loop off, the hook removes
                diodes found no room between the fillers (DPL-0036), so      the fillers, repairs antennas and
                no routed database was written                               fills again
route1          repair_design stopped with EST-0104 (inconsistent            SPEF read without estimates
                parasitics state) after placement estimates and the SPEF
signoff-1428    repair_design split diode-loaded nets with sg13g2_buf_1      No repair_design after routing
                cells sized on wire-load estimates (EST-0027): setup from
                -0.59 ns before the repair to -2.01 ns at sign-off, 299
                slew and 104 capacitance misses
signoff-1518    Setup repair crashed in the router's pin access (signal 11   Hold repair only after routing
                in journalRestore with incremental routing on)
==============  ===========================================================  ==================================

The extraction of the routed database in its own session read, before any
repair, setup -0.59 ns, hold -0.01 ns and TNS -7.09 ns at the worst corner
(signoff-1428 and signoff-1518). Run eco-1645 took the hook of the working
tree (hold repair only, margin 0.05 ns) over the routed database of
signoff-1518: hold went from -0.010 ns to +0.050 ns with 3 buffers, 31 cells
were new or moved, detailed routing went from 88 violations to 0, and the
antenna rounds left 4, 2, 2, 1 and 1 of the first 46 nets, so one net still broke the rule after five rounds.

4 Sign-off of run signoff-1428
==============================

``make signoff`` started at 14:28. Synthesis to global route took 22
minutes, routing 49 (with the hook) and finishing 5. The sign-off run
started at 15:55 with four jobs. When these records were written, at 17:35,
every check but drc and record had ended, and two of the kit's DRC decks,
which the sign-off runs flat on one thread, had been running for 95 minutes.
The later steps of ``make signoff`` (hand-off views and the project's
checks) had therefore not started, so the whole run has not completed. The
verdicts are given in the next table. Checks that fail only
because ``signoff/pending`` still held a row for them from before routing
passed on their own items.

=================================================  =======  ===============================================================
Check                                              State    Figure or cause
=================================================  =======  ===============================================================
design, bench, coverage                            pass     16 bench items, lines 97.8% and branches 95.4%
structure, crossings, equiv, placement, grid       pass     crossings 12 items, equiv with scan held off
macros, parasitics, corners, power, constrained    pass
clocks, exceptions, sdc, lvs, routing, gatesim     pass     LVS with the SRAMs as black boxes; routing 0 violations
ir                                                 pass     static drop on VSS 0.17%, fed at 779 points
size                                               miss     50,991 logic cells against 46,500
antenna                                            miss     1 net, ratio 433.55 against 200
electrical                                         miss     299 slew and 104 capacitance pins at the slow corner
slack                                              miss     setup -2.010 ns, 497 endpoints; hold -0.045 ns, 1 endpoint
=================================================  =======  ===============================================================

The worst setup path runs from ``u_sym_engine.out_valid[0]`` to the enable of
a slice's hold clock gate through ``fanout20366`` (an ``sg13g2_buf_1`` that
the hook added, 292 fF) and two weak gates with 167 fF and 209 fF of wire::

     8  292.1687    1.8379    1.5481    4.8448 ^ fanout20366/X (sg13g2_buf_1)
     1  167.0934    2.2601    1.9156    7.0565 v _102015_/Y (sg13g2_nand3b_1)
     1  209.3012    2.6592    2.0723   11.0345 ^ _133728_/Y (sg13g2_nor2_1)
                                       -2.0098   slack (VIOLATED)

The clock tree moves a gate whose registers spread wide toward the core
centre, so its enable runs far from the logic that makes it. The cells of
the routed block are given in the next table (flow report of the final
stage).

=================================  ========  ===============
Kind                               Count     Area (um2)
=================================  ========  ===============
Macros                             14        1,944,581
Sequential cells                   9,616     610,938
Multi-input combinational cells    40,794    366,814
Timing repair buffers              10,030    149,441
Buffers and inverters              7,470     92,763
Clock buffers and gates            532       7,831
Antenna cells                      5,188     28,239
=================================  ========  ===============

The routed layout is shown below (flow picture of the final stage).

.. image:: img/signoff-1428.png
   :width: 600

5 What failed or went unchecked
===============================

* The hook of the recorded run (3bd8973) ran repair_design after routing,
  which caused most of the setup, slew and capacitance misses. The later
  hooks were each tried on one database only: a293df2 crashed, and the hold
  repair of the working tree ran on the database of signoff-1518 (eco-1645).
  No whole run has used them.
* Setup after routing is not repaired at all in the current hook. The
  extracted database read -0.59 ns before any repair, so setup stays open.
* The hook removed the wires of 112 nets in signoff-1428 but of none in
  eco-1645, where 3 hold buffers went in. Detailed routing ended with no
  violation, and why no changed net was found was not traced.
* The sign-off run is the whole run with ``--record``, so it writes
  ``runs/signoff.csv`` when it ends. It had not ended, so no record file is
  committed, and the DRC verdict and the hand-off views are not known.

6 Project checks
================

While the DRC decks of the sign-off run were still running, the project's
own scripts were run on the final database and the sign-off's SPEF of run
signoff-1428 with the commands of ``make signoff``, into a folder of their
own (``build/s3/post1428``). All four passed. The clock tree report gave::

    mode   corner           clock     registers insertion ns  skew ns earliest ns  state
    func   slow_1p08V_125C  clk_core       9388        2.738    0.583       1.950  pass
    func   slow_1p08V_125C  clk_fab         251        1.765    0.021       1.578  pass
    func   typ_1p20V_25C    clk_core       9388        1.811    0.396       1.280  pass
    func   fast_1p32V_m40C  clk_core       9388        1.281    0.298       0.890  pass

The shift mode gives the same figures. The leaf-slot count found 39 free
slots on ``clk_core`` and 12 on ``clk_fab`` (12 and 4 needed), the scan shift
simulation passed all nine chains in 210 s, and the four-state check passed.

The timing view script ``flow/views.tcl`` was run once on a copy of the
final database at the slow corner (run views-1752, in ``build/s3/vtest``). It
wrote a Liberty view with 291 pins and the abstract LEF, from a copy of the
SDC with its 154 ``set_driving_cell`` lines left out. The typical and fast
views were not written.

At 18:04 one DRC deck (``extra4``) was still running after 128 minutes. The
report files of the seven decks that had ended (front, back, wells and four
of the extra decks) held no marker when counted by their items, but the
sign-off had not yet given the drc verdict, so it is not claimed here.
