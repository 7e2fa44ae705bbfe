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

In run signoff-1044 the die is 2,964.48 by 1,992.06 um (5,905,422 um2) and the
core 2,928.96 by 1,954.26 um. Neither revision is signed off. Section 11
gives the state of each, and the figures below name the run that gave them.
The ports, registers and stream formats are specified in the interface
chapter, and the derivations of the figures in the specification.

2 Pin map and edges
===================

Each interface sits on its own edge, so the block is placed with its west
edge toward the block-buffer DMA and its north edge toward the fabric. The
pins of run signoff-1044 are given in the next table, with positions along
the edge measured from the die's lower left corner. They were read from that
run's abstract and are unchanged from run route-0350. Pins on the west and
east edges are on Metal3, and pins on the north and south edges on Metal2.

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
the same places, which the sign-off's frozen check confirmed for ports, pins,
pin order and outline in run signoff-1551.

3 Clocks
========

``clk_core`` runs at 118 MHz (8.474 ns). Its pin is on the south edge
30.2 um from the west corner, and it must come from the chip's clock pad
beside that corner. The block's tree must give at most 3.0 ns of insertion
delay and 0.7 ns of skew at every corner. ``clk_fab`` is the 75 MHz
(13.333 ns) fabric clock, asynchronous to ``clk_core``, and enters on the
north edge beside the AHB pins. All crossings between the two are inside the
block. In shift mode both clocks run at 25 MHz from the tester.

The insertion delay and skew of run signoff-1551, read by the project's clock
tree report on the sign-off's extraction of each corner, are given in the
next table. Both modes give the same figures.

=======================  ============  ============  ============  =========
Figure                   Slow (ns)     Typical (ns)  Fast (ns)     Limit
=======================  ============  ============  ============  =========
``clk_core`` insertion   2.875         1.905         1.341         3.0 ns
``clk_core`` skew        0.833         0.533         0.384         0.7 ns
``clk_fab`` insertion    2.021         1.341         0.952         3.0 ns
``clk_fab`` skew         0.051         0.031         0.028         0.7 ns
=======================  ============  ============  ============  =========

The ``clk_core`` skew misses its limit at the slow corner by 0.133 ns. The
skew lies inside the block, between the selector's counters (earliest) and the
egress skid registers (latest), and the sign-off's setup and hold checks
include it. The mean arrival of all of a clock's registers, which the port
budgets count from, and the spread of the port registers about it, read by
the sign-off of signoff-1551, are given in the next table. The port skew
limit is 0.5 ns in functional mode.

==========================  ============  ============  ============
Figure                      Slow (ns)     Typical (ns)  Fast (ns)
==========================  ============  ============  ============
``clk_core`` mean arrival   2.258         1.481         1.035
``clk_core`` port skew      0.275         0.201         0.151
``clk_fab`` mean arrival    1.905         1.265         0.897
``clk_fab`` port skew       0.020         0.012         0.010
==========================  ============  ============  ============

The latest port register of ``clk_core`` is the egress skid's last flag
(``u_egress.skid_last``, 2.534 ns at slow), and none of the 184 port
registers is over the limit.

The Liberty models carry these latencies inside their arcs, and their clock
source latency is zero, so the chip adds only its own.

The ECO revision keeps the base's clock buffers in place, and its new flops
hang on existing leaves (frozen check of run signoff-1551). Its ``clk_core``
insertion is 2.871 ns and its skew 0.845 ns at slow, and its port skew
0.277 ns at slow.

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
height of the block (abstract of run signoff-1044). Of each supply, 39 are
straps 2.2 um wide at a pitch of 75.6 um and two are the ring's west and east
sides, 5.0 um wide. The block's straps and ring end there, and the block
draws nothing on TopMetal2, which is left to the chip.

The chip's TopMetal2 supply straps are expected to cross the block east to
west, one of each supply every 100 um, and to connect to every block
TopMetal1 strap of their own supply that they cross. VDD straps lie 25 um
above the block's lower edge plus multiples of 100 um, and VSS straps 50 um
above each VDD strap. The block's static IR drop is judged with the supply
fed at these crossings, 820 points on each rail. The points are generated
from the floorplan's grid by ``scripts/power_sources.tcl`` into
``signoff/power_sources.toml``, and ``make signoff`` fails if the committed
points no longer match the rebuilt grid.

The drops of the two levels add, so the rail's budget is shared between
them. The block's share is 3% of each rail, counted from the crossings down
to its cells, and the chip must hold its own drop from the supply pads to the
crossings within the rest of the chip's budget. The block's measured use of
its share is given in the next table.

=====  ===========  ==================  =================================
Rail   Block share  Measured drop       Run
=====  ===========  ==================  =================================
VDD    3%           0.139% (1.67 mV)    signoff-1551, workload at typical
VSS    3%           0.155% (1.86 mV)    signoff-1551, workload at typical
=====  ===========  ==================  =================================

The workload draws 99.40 mW at the typical corner in signoff-1551. Because the
block has no TopMetal2, the kit's spacing rule for wide TopMetal2 lines
(TM2.bR) over the block is the chip's to keep. The ECO revision keeps the
base's grid unchanged, and in run signoff-1551 it draws 99.49 mW with drops
of 0.140% on VDD and 0.155% on VSS.

6 Test
======

The block has eight scan chains on ``clk_core`` and one on ``clk_fab``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. In run signoff-1551 all nine shift
through on the routed netlist (chains of 1,216 to 1,218 flops on ``clk_core``
and 256 on ``clk_fab``, 9,988 flops in all). ``scan_mode`` forces every clock
gate on and bypasses the core reset synchronizer. The ECO revision's new
flops join the existing chains (run signoff-1551, scan shift through all nine), so the chains, their ports and
the test mode are those of the base, and only the chain lengths grow. Memory
BIST is outside the scope of this block. The BIST ports of all 14 macros are
tied inactive inside the block, so the memories have no test access at the
block's ports.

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

8 Firmware sequence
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

9 Firmware difference between the revisions
===========================================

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

10 Hand-off views
=================

``make signoff`` writes the views of each revision from its own final
database into a folder of its own, ``build/signoff_flow/views`` for the base
revision and ``build/eco_flow/views`` for the ECO revision. The files are
named after the revision,
and the cell in every one of them is ``nitratine_fcd``, so the views of one
revision must never be mixed with those of the other. They are listed in the
next table.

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

The base revision's views of run signoff-1551 give the port arcs in the next
table. Clock-to-output is given for a rising and a falling output into the
specified load (20 fF on the egress stream, 10 fF elsewhere), interpolated
linearly in the model's load table, and setup and hold for a rising and a
falling input.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.739 / 2.750    1.815 / 1.830    1.290 / 1.296
``clk_core`` to ``m_axis_tvalid``      3.380 / 3.336    2.193 / 2.168    1.513 / 1.499
``clk_core`` to ``s_axis_tready``      3.747 / 3.707    2.405 / 2.386    1.637 / 1.627
``clk_fab`` to ``ahb_hrdata[0]``       5.836 / 5.407    3.660 / 3.414    2.414 / 2.283
``clk_fab`` to ``ahb_hreadyout``       3.009 / 3.044    1.914 / 1.938    1.307 / 1.319
``clk_fab`` to ``irq``                 2.469 / 2.466    1.633 / 1.633    1.160 / 1.159
``s_axis_tvalid`` setup                0.175 / 0.210    0.017 / 0.036    -0.067 / -0.050
``s_axis_tvalid`` hold                 0.541 / 0.636    0.417 / 0.471    0.330 / 0.375
``m_axis_tready`` setup                0.873 / 1.141    0.452 / 0.603    0.222 / 0.322
``m_axis_tready`` hold                 1.317 / 1.142    0.932 / 0.833    0.712 / 0.637
``ahb_hsel`` setup                     1.365 / 0.500    0.692 / 0.192    0.326 / 0.040
``ahb_hsel`` hold                      -0.689 / 0.066   -0.279 / 0.154   -0.076 / 0.201
``ahb_hwdata[0]`` setup                0.443 / 0.363    0.171 / 0.120    0.009 / -0.012
``ahb_hwdata[0]`` hold                 0.693 / 0.785    0.506 / 0.564    0.403 / 0.441
=====================================  ===============  ===============  ===============

The models also give several outputs a pin capacitance, which grows with the
corner as the extraction does (0.395 pF on ``m_axis_tdata[0]``, 0.242 pF on
``ahb_hreadyout`` and 0.264 pF on ``irq`` at slow in signoff-1551). It stands for the
block's own wire to the pin, and the tables are indexed by the total load on
the block's driver, so a timing tool that adds it to the external load counts
it once. On the slow model of run signoff-1044, OpenSTA reads ``m_axis_tdata[0]`` at
3.687 / 3.669 ns, ``ahb_hreadyout`` at 3.406 / 3.360 ns and ``irq`` at
2.640 / 2.617 ns. The models carry neither the SDC's 5% derate nor the clock
ports' driving cells. With the derate applied to the model, eight outputs
came within 33 to 45 ps of the block's own timing at slow, the delay of the
clock port's driving cell (run views-1635). The chip's timing must apply its
own derate to the models' arcs.

The ECO revision's views were written by run signoff-1551 from its ECO
database, each Liberty model timed on the ECO sign-off's extraction of its
corner. Its port arcs differ from the base's by at most 0.162 ns, on
``ahb_hrdata[0]`` at slow, and are given in the next table.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.739 / 2.749    1.814 / 1.829    1.289 / 1.295
``clk_core`` to ``m_axis_tvalid``      3.381 / 3.337    2.193 / 2.168    1.513 / 1.499
``clk_core`` to ``s_axis_tready``      3.750 / 3.710    2.406 / 2.387    1.637 / 1.627
``clk_fab`` to ``ahb_hrdata[0]``       5.998 / 5.432    3.753 / 3.435    2.473 / 2.297
``clk_fab`` to ``ahb_hreadyout``       3.037 / 3.078    1.931 / 1.958    1.319 / 1.332
``clk_fab`` to ``irq``                 2.484 / 2.478    1.644 / 1.643    1.167 / 1.167
``s_axis_tvalid`` setup                0.178 / 0.212    0.020 / 0.038    -0.065 / -0.048
``s_axis_tvalid`` hold                 0.538 / 0.633    0.414 / 0.469    0.328 / 0.373
``m_axis_tready`` setup                0.879 / 1.148    0.457 / 0.608    0.226 / 0.325
``m_axis_tready`` hold                 1.318 / 1.143    0.932 / 0.833    0.712 / 0.637
``ahb_hsel`` setup                     1.358 / 0.501    0.686 / 0.192    0.322 / 0.039
``ahb_hsel`` hold                      -0.689 / 0.067   -0.277 / 0.156   -0.073 / 0.203
``ahb_hwdata[0]`` setup                0.523 / 0.437    0.214 / 0.156    0.031 / 0.003
``ahb_hwdata[0]`` hold                 0.646 / 0.742    0.480 / 0.544    0.389 / 0.430
=====================================  ===============  ===============  ===============

11 State of the revisions
=========================

Release 1.0 is the build of run signoff-1551 (commit 998b3c1), and the
state of each revision in it is given in the next table.

======================  ===============================================  ===============================================
Item                    ``nitratine_fcd``                                ``nitratine_fcd_eco``
======================  ===============================================  ===============================================
Database                Run signoff-1551                                 Run signoff-1551, ECO on that run's base
Sign-off                SIGNOFF PASS, 28 checks                          SIGNOFF PASS, 29 checks
Release bars            SIGNOFF PASS, 29 checks (run release-2053)       SIGNOFF PASS, 30 checks (run release-2013)
Setup, hold             +0.291 ns at slow, +0.051 ns at fast             +0.117 ns at slow, +0.051 ns at fast
Clock tree              2.875 ns insertion, 0.833 ns skew at slow        2.871 ns insertion, 0.845 ns skew at slow
DRC, LVS                Pass, the kit's extra rules too (drc-1805)       Pass, the kit's extra rules too (drc-1931)
IR drop                 0.139% VDD, 0.155% VSS                           0.140% VDD, 0.155% VSS
Views                   Written                                          Written
======================  ===============================================  ===============================================

The ``clk_core`` skew at slow misses the clock tree's limit of 0.7 ns in
both revisions. The sign-off's setup and hold checks include it.

The build of run signoff-2325 (commit 1592cf0) is the candidate for release
1.1. It copies each clock gate whose registers lie far apart, and its state
is given in the next table. The other figures of these notes are those of
release 1.0 until the candidate is released.

======================  ===============================================  ===============================================
Item                    ``nitratine_fcd``                                ``nitratine_fcd_eco``
======================  ===============================================  ===============================================
Database                Run signoff-2325                                 Run signoff-2325, ECO on that run's base
Sign-off                SIGNOFF PASS, 28 checks                          SIGNOFF PASS, 29 checks
Release bars            SIGNOFF PASS, 29 checks (run release-0205)       SIGNOFF PASS, 30 checks (run release-0352)
Setup, hold             +0.302 ns at slow, +0.050 ns at fast             +0.265 ns at slow, +0.050 ns at fast
Port skew, clk_core     0.256 ns at slow                                 0.256 ns at slow
Clock tree              2.699 ns insertion, 0.675 ns skew at slow        2.710 ns insertion, 0.671 ns skew at slow
DRC, LVS                Pass, the kit's extra rules too (drc-0129)       Pass; extra rules not finished (drc-0302)
IR drop                 0.112% VDD, 0.153% VSS                           0.112% VDD, 0.153% VSS
Power, workload         99.39 mW at typical                              99.48 mW at typical
Views                   Written                                          Written
======================  ===============================================  ===============================================

The open items of both revisions are listed with their figures in
``signoff/pending``.
