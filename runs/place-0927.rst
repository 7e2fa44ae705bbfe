=====================================================
Run place-0927: scheduler timing closure at placement
=====================================================

1 Run
=====

This record covers a series of placements of ``nitratine_fcd`` through
``3_4_place_resized`` with the setup-repair pass, each from its own snapshot
of the RTL, the flow settings and the constraints (build/timing_s2/tree_rN,
placed in build/timing_s2/flow_rN). Timing is at the slow corner with
estimated parasitics, scan flops, clock gates, 5% OCV and 0.25 ns of setup
uncertainty on ``clk_core`` (8.474 ns). The bar is a worst slack of -0.42 ns,
about 5% of the period.

The run that decided the RTL is place-0927 (round r8). Its placed figures
are given in the next table.

=====================  ==============  =============================================
Figure                 Value           Source
=====================  ==============  =============================================
clk_core WNS           +0.008 ns       report_place, after repair_timing
clk_core WNS, func     +0.009 ns       report_place, func mode
TNS                    0.000 ns        report_place
clk_fab WNS            +3.252 ns       report_place
Placed cells           64,104          9,616 scan flops, 28 clock gates, 4,792 ties
decode_cycles          55,006          bench +test=workload (was 55,011)
=====================  ==============  =============================================

2 Cause
=======

The starting RTL placed at -0.950 ns with 281 failing endpoints, almost all
inside the scheduler. Its paths were wire and fanout rather than logic: the
start pulse ``clear`` reached about 1,500 flops through one tree, so that a
writer counter saw it 6 ns late, and binary pointers selected wide muxes
(the front's 40-entry op buffer, the column-list write queue behind a
forwarding mux). The store port muxes decoded phase flops whose fanout trees
took 2 to 4 ns before the first gate, and several handshakes crossed the
scheduler twice in one cycle (the address service's row take, the pivot-order
pending flag). The report of the starting netlist shows the pattern.

.. code-block:: text

     -0.950  u_peel_sched.clear$_DFF_PN0_/Q    u_peel_sched.u_writer.word_after[10]$_DFFE_PN0P_/D
     -0.920  u_peel_sched.u_front.fifo_after[1]$_DFFE_PN0P_/Q   u_peel_sched.u_front.fifo_count[5]$_DFF_PN0_/D
     -0.918  u_peel_sched.recent_hit[2]$_DFF_PN0_/Q   u_peel_sched.cols_queue[4][15]$_DFFE_PP_/D

The old placement setup also left most of these paths behind weak buffers
with 1.0 to 1.9 ns per stage, and the capped setup repair stopped on one path
that it could not improve. The result of one netlist therefore moved by up to
1.3 ns from one RTL round to the next (rounds r3 and r6).

3 Fix
=====

Every change keeps the function cycle-identical, except the column-list
append queue, whose room is now counted per append in flight. That change
shortens the workload by five cycles. The changes are listed by file in the
next table.

======================  =========================================================================
File                    Change
======================  =========================================================================
fcd_peel_sched.sv       Own start-pulse copies for the phase sequencing, pivot order, order reads
                        and address service, op path, writer, column map and half of the front;
                        phase copies per store port mux and for the column write data; append
                        writes through a registered write stage, with queue room, non-empty and
                        list-overflow tests in flops; head register of the remaining rows; order
                        word loaded while no word is pending, with pending copies for the column
                        port; map status lane one-hot; state queue and chain link registers
                        loaded every cycle; service row take formed from a room flag; solver op
                        ready from inverted phase copies
fcd_peel_front.sv       Op buffer read positions one-hot; masked test registered at the retire;
                        mask-read queue tail written every cycle; second clear input
fcd_peel_service.sv     Row room in flops, exported instead of the row take
fcd_peel_walk.sv        Slot position one-hot; picker test per slot registered at the word load;
                        block constants in local flops
fcd_peel_ripple.sv      Queue space in a flop
fcd_dense_solver.sv     Next state registered one-hot; candidate searched per working mask
fcd_ingress.sv          Inverted valid copy for the entry loads
fcd_sym_engine.sv       Last-beat test in a flop
======================  =========================================================================

The selector (``fcd_peel_select.sv``) was not changed.

4 Results
=========

The rounds are given in the next table. Rounds r0 to r6 used the placement
setup of commit 01e7248. From r7 on, each snapshot took the newer placement
setup (tie sharing, buffer trees before global placement, density limits on
the scheduler region), which moved the slack before repair from about -5 to
-9 ns to about -1.5 ns.

=====  ====================================  ============  ============  =======
Round  RTL                                   WNS (ns)      TNS (ns)      Cells
=====  ====================================  ============  ============  =======
r0     starting working tree                 -0.950        -136.2        67,695
r1     clear copies, write stage, one-hot    -0.404        -15.7         67,744
r2     port phase copies, solver one-hot     -0.464        -9.6          67,921
r3     column data select, order word        -1.630        -149.7        67,847
r4     append room flop                      -0.580        -28.9         68,230
r5     map lane, ripple space, pending copy  -0.300        -0.9          68,002
r6     state queue, overflow flags           -1.351        -90.7         68,148
r7     write data copy, walk skip flags      +0.003        0.0           64,334
r8     queue non-empty flop (final)          +0.008        0.0           64,104
r11    starting working tree, r8 flow        +0.009        0.0           63,153
r12    final RTL, place density 0.62         +0.008        0.0           64,058
r13    starting tree, place density 0.62     +0.007        0.0           63,122
=====  ====================================  ============  ============  =======

Round r11 places the starting RTL with the flow of r8 and reaches the same
worst slack, so at this flow most of the closure comes from the placement
setup and the setup repair. The RTL changes showed their effect with the
older setup (-0.950 ns to -0.300 ns in r5), but not as a stable figure there.
Rounds r12 and r13 repeat r8 and r11 at a placement density of 0.62. The
final RTL closed in 234 s of placement and resizing. The starting RTL left
the repair on one walk path at -0.507 ns for several hundred iterations and
closed only after 1,255 s. The state before the setup repair is given in the
next table.

=====  ==================  ============  =================
Round  RTL                 WNS (ns)      Failing endpoints
=====  ==================  ============  =================
r8     final               -1.540        588
r11    starting            -1.485        651
r12    final, 0.62         -1.538        521
r13    starting, 0.62      -1.250        656
=====  ==================  ============  =================

The margin at the end of every run of the newer setup is set by the repair,
which stops near +0.01 ns, so these runs do not show the 0.25 ns margin that
was aimed for.

5 Not run or not checked
========================

* Rounds r9 and r10 changed ``OR_SEED`` and ``ABC_CLOCK_PERIOD_IN_PS`` in a
  snapshot copy. The first is read only by detailed routing and the second
  is overridden by the clock period of the SDC, so both gave the r8 netlist
  and placement again. They are no confirmation.
* The bench (16 runs) passed on every round. The unit comparisons of the
  scheduler against the model vectors (55 cases, 56 restart runs and 324
  address-service runs) passed on every round, with the two known
  ADJ_OVERFLOW service runs as before. Coverage, mutants, gate simulation and
  the formal selector comparison were not run.
* Nothing was routed, and no clock tree was built for these figures.
