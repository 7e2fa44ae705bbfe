=====================================
Nitratine-FCD Chip Integration Notes
=====================================

1 Block
=======

Nitratine-FCD is the fountain codec of the terminal. It is delivered as one
hard block with 14 SRAM macros inside, in two revisions that share their
ports, pins, outline, power grid and clock tree. The base revision,
``nitratine_fcd``, is built from the frozen RTL. The ECO revision,
``nitratine_fcd_eco``, adds the limit stop of the interface chapter's
section "ECO revision" as a change of the base's routed database that adds or
moves at most 400 cells. The cell is named ``nitratine_fcd`` in both, and a
chip instantiates exactly one of them.

Release 1.1 is the build of commit 1592cf0 by run signoff-2325, and both
revisions in it are signed off. Every figure in these notes comes from that
run, its views and the runs that judged its databases, and names them. In
run signoff-2325 the die is 2,964.48 by 1,992.06 um (5,905,422 um2) and the
core 2,928.96 by 1,954.26 um, the same in both revisions. Section 12 gives
the state of each revision. The ports, registers and stream formats are
specified in the interface chapter, and the derivations of the figures in
the specification.

2 Pin map and edges
===================

Each interface sits on its own edge, so the block is placed with its west
edge toward the block-buffer DMA and its north edge toward the fabric. The
pins are given in the next table, as read from the abstract of run
signoff-2325 (``nitratine_fcd.lef``), with the position of each pin's centre
along its edge measured from the die's lower left corner. Pins on the west
and east edges are on Metal3, and pins on the north and south edges on
Metal2.

==============  =====  =====  ========================  ==========  ==============
Ports           Edge   Pins   Position (um)             Clock       External delay
==============  =====  =====  ========================  ==========  ==============
``s_axis_*``    west   91     y 1,028.6 to 1,110.1      clk_core    3.4 ns
``m_axis_*``    east   91     y 313.7 to 702.7          clk_core    4.2 ns
``ahb_*``       north  82     x 1,324.3 to 1,405.0      clk_fab     6.0 ns
``irq``         north  1      x 1,397.3                 clk_fab     6.0 ns
``rst_fab_n``   north  1      x 1,374.2                 clk_fab     6.0 ns
``clk_fab``     north  1      x 1,375.2
``clk_core``    south  1      x 30.2
``rst_core_n``  south  1      x 59.0                    async
``scan_*``      south  20     x 80.2 to 1,286.9         both        25% of 40 ns
==============  =====  =====  ========================  ==========  ==============

The external delays are counted from the mean clock arrival at the block's
port registers. The chip must deliver its stream and AHB signals within them,
driven by cells no weaker than ``sg13g2_buf_4`` (clocks ``sg13g2_buf_8``),
and must load the outputs with no more than 10 fF, or 20 fF on the egress
stream. The egress stream runs across the die to its DMA, so it is allowed
the larger external delay and load. The ECO revision has the same pins at
the same places. Its abstract of run signoff-2325 is identical to the
base's, byte for byte, and the ECO sign-off's frozen check of that run found
no change of ports, pins, pin order or outline.

3 Clocks
========

``clk_core`` runs at 118 MHz (8.474 ns). Its pin is on the south edge
30.2 um from the west corner, and it must come from the chip's clock pad
beside that corner. The block's tree must give at most 3.0 ns of insertion
delay and 0.7 ns of skew at every corner. ``clk_fab`` is the 75 MHz
(13.333 ns) fabric clock, asynchronous to ``clk_core``, and enters on the
north edge beside the AHB pins. All crossings between the two are inside the
block. In shift mode both clocks run at 25 MHz from the tester.

The insertion delay and skew of run signoff-2325, read by the project's clock
tree report on the sign-off's extraction of each corner, are given in the
next table for both revisions. Both modes give the same figures.

=============================  ============  ============  ============  =========
Figure                         Slow (ns)     Typical (ns)  Fast (ns)     Limit
=============================  ============  ============  ============  =========
``clk_core`` insertion, base   2.699         1.732         1.211         3.0 ns
``clk_core`` skew, base        0.675         0.387         0.266         0.7 ns
``clk_fab`` insertion, base    1.844         1.212         0.851         3.0 ns
``clk_fab`` skew, base         0.049         0.034         0.029         0.7 ns
``clk_core`` insertion, ECO    2.710         1.740         1.217         3.0 ns
``clk_core`` skew, ECO         0.671         0.384         0.268         0.7 ns
``clk_fab`` insertion, ECO     1.852         1.218         0.856         3.0 ns
``clk_fab`` skew, ECO          0.050         0.034         0.030         0.7 ns
=============================  ============  ============  ============  =========

Every figure is within its limit. The ``clk_core`` skew lies inside the
block. At slow and typical the latest register is a symbol engine
accumulator (``u_sym_engine.g_slice[0].u_slice.acc[0]``) and the earliest
the ripple queue's valid flag (``u_peel_sched.u_ripple.queue_valid[1]``),
and the sign-off's setup and hold checks include it. The ECO revision keeps
the base's clock buffers in place and hangs its new flops on existing leaves
(ECO stage and frozen check of run signoff-2325), and its figures differ
from the base's by 0.011 ns at most.

The port budgets count from the mean arrival of all of a clock's registers.
The mean arrival and the spread of the port registers about it, read by the
sign-off of run signoff-2325 on the base revision, are given in the next
table. The port skew limit is 0.5 ns in functional mode.

==========================  ============  ============  ============
Figure                      Slow (ns)     Typical (ns)  Fast (ns)
==========================  ============  ============  ============
``clk_core`` mean arrival   2.245         1.466         1.021
``clk_core`` port skew      0.256         0.154         0.103
``clk_fab`` mean arrival    1.739         1.140         0.799
``clk_fab`` port skew       0.017         0.014         0.011
==========================  ============  ============  ============

The ``clk_core`` port register farthest from the mean at slow is the symbol
engine's store write flag (``u_sym_engine.store_write``, 1.988 ns, early),
and none of the 184 ``clk_core`` or 195 ``clk_fab`` port registers is over
the limit. The ECO sign-off of the same run gives a ``clk_core`` port skew
of 0.256 ns at slow, 0.155 ns at typical and 0.103 ns at fast, and 0.018 ns
on ``clk_fab`` at slow, with mean arrivals at most 0.011 ns later than the
base's.

The Liberty models carry these latencies inside their arcs, and their clock
source latency is zero, so the chip adds only its own.

4 Resets
========

``rst_core_n`` is asynchronous and passes its own synchronizer.
``rst_fab_n`` is the AHB bus reset, asserted asynchronously and released
synchronously to ``clk_fab``. The minimum lengths are given in the next
table. They are the same in both revisions.

==============  ==========  ============================================================
Reset           Minimum     Condition
==============  ==========  ============================================================
``rst_core_n``  55 ns       Both clocks running at their functional periods
``rst_fab_n``   55 ns       Both clocks running at their functional periods
``rst_core_n``  4 edges     Of ``clk_fab`` after the assertion, if ``clk_fab`` is stopped
``rst_fab_n``   4 edges     Of ``clk_core`` after the assertion, if ``clk_core`` is stopped
==============  ==========  ============================================================

Each domain must see the other's reset through its synchronizers before the
reset ends, which sets these lengths (specification section 7.4). With
``scan_mode`` at 1 the core reset synchronizer is bypassed and the tester
drives both resets. For a few ``clk_fab`` cycles after a fabric reset the
block refuses commands, as the interface chapter gives in its section
"Resets".

Either reset can be applied alone. A fabric reset leaves a running block
alone, and a core reset ends it without an interrupt and leaves the core
flushing.

5 Power
=======

The supply pins are 41 VDD and 41 VSS shapes on TopMetal1, running the full
height of the block (abstract of run signoff-2325). Of each supply, 39 are
straps 2.2 um wide at a pitch of 75.6 um and two are the ring's west and east
sides, 5.0 um wide. The block's straps and ring end there, and the block
draws nothing on TopMetal2, which is left to the chip.

The chip's TopMetal2 supply straps are expected to cross the block east to
west, one of each supply every 100 um, and to connect to every block
TopMetal1 strap of their own supply that they cross. VDD straps lie 25 um
above the block's lower edge plus multiples of 100 um, and VSS straps 50 um
above each VDD strap. The block's static IR drop is judged with the supply
fed at these crossings, 820 points on each rail in run signoff-2325. The
points are generated from the floorplan's grid by
``scripts/power_sources.tcl`` into ``signoff/power_sources.toml``, and
``make signoff`` fails if the committed points no longer match the rebuilt
grid.

The drops of the two levels add, so the rail's budget is shared between
them. The block's share is 3% of each rail, counted from the crossings down
to its cells, and the chip must hold its own drop from the supply pads to the
crossings within the rest of the chip's budget. The block's measured use of
its share is given in the next table.

=====  ===========  ==================  =================================
Rail   Block share  Measured drop       Run
=====  ===========  ==================  =================================
VDD    3%           0.112% (1.34 mV)    signoff-2325, workload at typical
VSS    3%           0.153% (1.83 mV)    signoff-2325, workload at typical
=====  ===========  ==================  =================================

The workload draws 99.39 mW at the typical corner in run signoff-2325.
Because the block has no TopMetal2, the kit's spacing rule for wide
TopMetal2 lines (TM2.bR) over the block is the chip's to keep. The ECO
revision keeps the base's grid unchanged, and in run signoff-2325 it draws
99.48 mW with drops of 0.112% on VDD and 0.153% on VSS.

6 Test
======

The block has eight scan chains on ``clk_core`` and one on ``clk_fab``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. In run signoff-2325 all nine shift
through on the routed netlist without a mismatch (chains of 1,216 to 1,218
flops on ``clk_core`` and 256 on ``clk_fab``, 9,988 flops in all).
``scan_mode`` forces every clock gate on and bypasses the core reset
synchronizer. The ECO revision's 14 new flops join the existing chains, so
the chains, their ports and the test mode are those of the base, and only
the chain lengths grow. In run signoff-2325 its nine chains also shift
through without a mismatch (1,216 to 1,221 flops on ``clk_core`` and 263 on
``clk_fab``, 10,002 flops in all). Memory BIST is outside the scope of this
block. The BIST ports of all 14 macros are tied inactive inside the block,
so the memories have no test access at the block's ports.

7 DMA requirements
==================

The block relies on its two DMAs for the rules below:

* The ingress DMA sends every pass with the same symbol IDs in the same
  order, each symbol as consecutive beats with one ID in ``s_axis_tuser``.
* ``s_axis_tlast`` is set on the last beat of each pass and on no other beat.
* The ingress DMA holds a beat while ``s_axis_tready`` is low, as AXI4-Stream
  requires. Between passes the block holds it off for the whole solve.
* The egress DMA can hold off the stream at any time. It receives the output
  pass by pass and reassembles each symbol from its passes. After a core reset
  it discards a partial pass.

The flush rule protects the next block from beats of a failed one. After
power-up, after a core reset and after a block that ends with an error, the
core is FLUSHING and accepts and discards every ingress beat until firmware
writes FLUSH_DONE. The ingress DMA must be stopped before that write, so
that no beat of the failed block is left to enter the next one. START is
refused while the core is FLUSHING. The rule is the same in both revisions,
and FLUSH_DONE while the ECO revision is paused gets ERROR.

8 Bus address window
====================

The block decodes its registers on the eight address bits
``ahb_haddr[7:0]`` alone, so it occupies a window of 256 bytes. The chip's
decoder must assert ``ahb_hsel`` for exactly that window, and the window's
base address must be aligned to 256 bytes, so that ``ahb_haddr[7:0]`` is
the offset from the base. A wider window would alias the register map into
every further 256 bytes. A stray write at base + 0x108, for example, would
reach CMD at offset 0x08.

9 Firmware sequence
===================

Firmware runs a block in the steps below:

1. After power-up, wait until STATUS shows CORE_IN_RESET at 0 and FLUSHING at
   1, make sure the ingress DMA is stopped, and write FLUSH_DONE. After a
   fabric reset, wait for CORE_IN_RESET at 0 before any command.
2. Write CTRL (mode and interrupt enables), K, SYM_BEATS, and NUM_RX for
   decode or REPAIR_FIRST and REPAIR_COUNT for encode.
3. Write START. An ERROR response means that the block was busy or flushing,
   or that the configuration was refused, and nothing has started.
4. Start the ingress DMA for every pass and the egress DMA for the output.
5. Wait for ``irq`` and read IRQ_STATUS. Clear the flag by writing 1 to it.
6. On DONE, read INACT_COUNT, SCHED_WORDS, OP_TRACE and BLOCK_CYCLES if
   needed, once BUSY and CORE_IN_RESET read 0. On ERROR, read
   STATUS.ERROR_CODE, stop the ingress DMA and write FLUSH_DONE before the
   next START.

10 Firmware difference between the revisions
============================================

The ECO revision stops the selection when a block's inactivated-column count
reaches CTRL.LIMIT, and resumes it on a CONTINUE write. The differences that
firmware sees are given in the next table. The interface chapter gives the
full function in its section "ECO revision".

==============================  ==================================  ===============================================
Item                            ``nitratine_fcd``                   ``nitratine_fcd_eco``
==============================  ==================================  ===============================================
CTRL.LIMIT (bits 14:8)          Storage, no effect                  Stop at the inactivation count, captured at START
CTRL bits 16 to 18              Read 0, writes ignored              CONTINUE, LIMIT_FLAG and LIMIT_IE
STATUS.PAUSED                   Always 0                            Selection stopped at LIMIT
``irq``                         DONE and ERROR                      DONE, ERROR and LIMIT_FLAG
Blocks with LIMIT 0             Run to their end                    Run to their end, cycle for cycle as the base
==============================  ==================================  ===============================================

Firmware for the ECO revision writes CTRL.LIMIT with the rest of the
configuration, enables LIMIT_IE if it waits on ``irq``, and on LIMIT_FLAG
reads STATUS.PAUSED, clears the flag by writing 1 to bit 17 and resumes by
writing 1 to CONTINUE (bit 16). Firmware that rewrites CTRL writes 0 to bits
16 and 17, so that it neither clears the flag nor resumes by accident.
Firmware written for the base revision runs unchanged on the ECO revision if
it keeps LIMIT and bits 16 to 18 at 0. ID reads the same in both revisions,
so firmware tells them apart by writing LIMIT_IE and reading it back, which
gives 1 only in the ECO revision.

11 Hand-off views
=================

``make signoff`` writes the views of each revision from its own final
database into a folder of its own, ``build/signoff_flow/views`` for the base
revision and ``build/eco_flow/views`` for the ECO revision. The files are
named after the revision, and the cell in every one of them is
``nitratine_fcd``, so the views of one revision must never be mixed with
those of the other. They are listed in the next table.

=================================  =====================================  ==========================================================
Base revision                      ECO revision                           Content
=================================  =====================================  ==========================================================
``nitratine_fcd.gds``              ``nitratine_fcd_eco.gds``              Layout with the SRAM macros merged
``nitratine_fcd.lef``              ``nitratine_fcd_eco.lef``              Abstract with the occupied layers bloated as obstructions
``nitratine_fcd.v``                ``nitratine_fcd_eco.v``                Netlist of the routed block
``nitratine_fcd_slow.lib``         ``nitratine_fcd_eco_slow.lib``         Timing model at 1.08 V and 125 C
``nitratine_fcd_typ.lib``          ``nitratine_fcd_eco_typ.lib``          Timing model at 1.20 V and 25 C
``nitratine_fcd_fast.lib``         ``nitratine_fcd_eco_fast.lib``         Timing model at 1.32 V and -40 C (SRAMs at -55 C)
``nitratine_fcd_<corner>.spef``    ``nitratine_fcd_eco_<corner>.spef``    The sign-off's extraction at each of the three corners
``nitratine_fcd.func.sdc``         ``nitratine_fcd_eco.func.sdc``         Functional mode
``nitratine_fcd.shift.sdc``        ``nitratine_fcd_eco.shift.sdc``        Scan shift mode
``nitratine_fcd.sdc``              ``nitratine_fcd_eco.sdc``              The flow's constraints as written with the routed block
=================================  =====================================  ==========================================================

The base revision's views come from ``build/signoff_flow`` and the sign-off
output ``build/signoff/nitratine_fcd``. The ECO revision's views come from
``build/eco_flow``, which ``make eco`` writes from the base's final database
of the same build, and from the ECO sign-off's output
``build/signoff/nitratine_fcd_eco``. The two revisions' modes have the same
constraints.

Each Liberty model is written in an OpenROAD session that loads its corner
alone, because with several corners loaded the fast model took the slow
clock-to-output. It is timed on the SPEF that the sign-off extracted for
that corner, so the models, the SPEF files and the sign-off's timing rest on
one extraction. The sign-off's SPEF carries the extracted capacitance times
1.12 at the slow corner and times 0.88 at the fast one, and the nominal
extraction at the typical corner. A view target fails if a corner's
extraction is missing. The models are timed with the flow's functional
constraints, with the scan controls free and with the clocks propagated. The
SDC's driving cells are left out, because the model writer would count the
clock port's driving cell into every arc and make hold at the chip look
better than the block's own.

The base revision's views of run signoff-2325 give the port arcs in the next
table. Clock-to-output is given for a rising and a falling output into the
specified load alone (20 fF on the egress stream, 10 fF elsewhere),
interpolated linearly in the model's load table, and setup and hold for a
rising and a falling input.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.986 / 2.992    1.952 / 1.962    1.363 / 1.366
``clk_core`` to ``m_axis_tvalid``      3.190 / 3.142    2.055 / 2.026    1.414 / 1.397
``clk_core`` to ``s_axis_tready``      3.581 / 3.538    2.301 / 2.280    1.572 / 1.562
``clk_fab`` to ``ahb_hrdata[0]``       5.768 / 5.312    3.590 / 3.325    2.351 / 2.213
``clk_fab`` to ``ahb_hreadyout``       2.755 / 2.795    1.735 / 1.761    1.173 / 1.186
``clk_fab`` to ``irq``                 2.296 / 2.293    1.501 / 1.502    1.055 / 1.055
``s_axis_tvalid`` setup                0.274 / 0.298    0.077 / 0.087    -0.031 / -0.017
``s_axis_tvalid`` hold                 0.539 / 0.637    0.419 / 0.477    0.337 / 0.383
``m_axis_tready`` setup                0.838 / 0.902    0.468 / 0.493    0.247 / 0.268
``m_axis_tready`` hold                 1.205 / 1.141    0.846 / 0.817    0.647 / 0.619
``ahb_hsel`` setup                     1.442 / 0.657    0.768 / 0.302    0.399 / 0.115
``ahb_hsel`` hold                      -0.731 / 0.007   -0.334 / 0.091   -0.130 / 0.142
``ahb_hwdata[0]`` setup                0.478 / 0.397    0.215 / 0.164    0.056 / 0.046
``ahb_hwdata[0]`` hold                 0.555 / 0.656    0.404 / 0.463    0.324 / 0.362
=====================================  ===============  ===============  ===============

The models also give several outputs a pin capacitance, which grows with the
corner as the extraction does (0.344 pF on ``m_axis_tdata[0]``, 0.187 pF on
``ahb_hreadyout`` and 0.269 pF on ``irq`` at slow in the base views of run
signoff-2325). It stands for the block's own wire to the pin. The tables are
indexed by the total load on the block's driver, because at their lightest
load of 1 fF they give a rising transition of 26 to 32 ps on these three
outputs, which no driver gives into 0.19 to 0.34 pF of wire. A timing tool
adds the pin capacitance to the external load and so reads later
clock-to-output figures than the table above, and counts the wire once. On
the base's slow model of run signoff-2325, OpenSTA (``report_dcalc`` with
the specified loads) reads ``m_axis_tdata[0]`` at 3.184 / 3.170 ns,
``ahb_hreadyout`` at 3.173 / 3.157 ns and ``irq`` at 2.455 / 2.437 ns.

The models carry neither the SDC's 5% derate nor the clock ports' driving
cells, so the chip's timing must apply its own derate and clock source to
the models' arcs. On eight outputs of the base revision at slow, the
model's later arc at its OpenSTA load, taken times 1.05, was compared with
the arrival that the block's own timing gives with the functional SDC on
the sign-off's slow extraction of run signoff-2325. The block's arrival is
later by 33 to 48 ps on each of them (``s_axis_tready`` 33 ps,
``m_axis_tdata[0]`` 48 ps). The block's timing includes the clock port's
driving cell, which the models leave out, and the share of that cell in the
difference was not measured. The ECO revision's models and the typical and
fast models were not compared in this way.

The ECO revision's views were written by run signoff-2325 from its ECO
database, each Liberty model timed on the ECO sign-off's extraction of its
corner. Its port arcs differ from the base's by at most 0.135 ns, on the
rising ``ahb_hrdata[0]`` at slow, and are given in the next table.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.995 / 3.001    1.958 / 1.969    1.368 / 1.371
``clk_core`` to ``m_axis_tvalid``      3.200 / 3.153    2.063 / 2.034    1.420 / 1.403
``clk_core`` to ``s_axis_tready``      3.593 / 3.549    2.310 / 2.289    1.579 / 1.568
``clk_fab`` to ``ahb_hrdata[0]``       5.904 / 5.346    3.666 / 3.345    2.398 / 2.231
``clk_fab`` to ``ahb_hreadyout``       2.768 / 2.808    1.744 / 1.770    1.180 / 1.193
``clk_fab`` to ``irq``                 2.307 / 2.304    1.510 / 1.510    1.062 / 1.062
``s_axis_tvalid`` setup                0.280 / 0.306    0.080 / 0.091    -0.030 / -0.016
``s_axis_tvalid`` hold                 0.532 / 0.629    0.417 / 0.474    0.336 / 0.382
``m_axis_tready`` setup                0.829 / 0.893    0.461 / 0.486    0.242 / 0.263
``m_axis_tready`` hold                 1.215 / 1.151    0.853 / 0.825    0.652 / 0.625
``ahb_hsel`` setup                     1.439 / 0.650    0.765 / 0.298    0.395 / 0.111
``ahb_hsel`` hold                      -0.762 / -0.017  -0.351 / 0.077   -0.138 / 0.136
``ahb_hwdata[0]`` setup                0.574 / 0.484    0.272 / 0.213    0.089 / 0.071
``ahb_hwdata[0]`` hold                 0.483 / 0.581    0.356 / 0.423    0.296 / 0.338
=====================================  ===============  ===============  ===============

The ECO models' pin capacitances at slow are within 0.005 pF of the base's
(0.273 pF on ``irq`` against 0.269 pF), and OpenSTA reads ``m_axis_tdata[0]`` at
3.193 / 3.179 ns, ``ahb_hreadyout`` at 3.187 / 3.171 ns and ``irq`` at
2.468 / 2.450 ns on the ECO slow model of run signoff-2325.

12 State of the revisions
=========================

Release 1.1 is the build of commit 1592cf0 by run signoff-2325, a whole
``make signoff SIGNOFF_RECORD=--record`` of a clean clone. Both revisions are
signed off in it, and their state is given in the next table.

======================  ===============================================  ===============================================
Item                    ``nitratine_fcd``                                ``nitratine_fcd_eco``
======================  ===============================================  ===============================================
Database                Run signoff-2325                                 Run signoff-2325, ECO on that run's base
Sign-off                SIGNOFF PASS, 28 checks                          SIGNOFF PASS, 29 checks
Release bars            SIGNOFF PASS, 29 checks (run release-0205)       SIGNOFF PASS, 30 checks (run release-0352)
Setup, hold             +0.302 ns at slow, +0.050 ns at fast             +0.265 ns at slow, +0.050 ns at fast
Port skew, clk_core     0.256 ns at slow                                 0.256 ns at slow
Clock tree              2.699 ns insertion, 0.675 ns skew at slow        2.710 ns insertion, 0.671 ns skew at slow
DRC, LVS                Pass, main deck without marker                   Pass, main deck without marker
Extra DRC rules         PASS, no marker, 11,502 s (run drc-0129)         PASS, no marker, 12,335 s (run drc-0302)
IR drop                 0.112% VDD, 0.153% VSS                           0.112% VDD, 0.153% VSS
Power, workload         99.39 mW at typical                              99.48 mW at typical
Scan shift              9 chains, no mismatch                            9 chains, no mismatch
Views                   Written                                          Written
======================  ===============================================  ===============================================

The extra DRC rules are the kit's 862 rules with the main deck, run on each
revision's GDS of run signoff-2325. Both runs note that the SRAM macros are
black boxes and that density was not checked.

Two project targets stay missed, so ``make signoff`` of run signoff-2325
fails on their checks although the sign-off passes. The local density at
the ECO sites is over its limit on the base database (0.734 in the
scheduler region and 0.893 in the register block against 0.60), and 203
SRAM launch-flop pairs lie over 100 um from their pins in both revisions.
Both are listed with their figures in ``signoff/pending``.

Release 1.0, the build of commit 998b3c1 by run signoff-1551, is superseded
by release 1.1. It missed the ``clk_core`` skew limit at slow (0.833 ns
against 0.7 ns).
