=====================================
Nitratine-FCD Chip Integration Notes
=====================================

1 Block
=======

Nitratine-FCD is the fountain codec of the terminal. It is delivered as one
hard block with 14 SRAM macros inside, in three revisions that share their
ports, pins, outline, power grid and clock tree. The base revision,
``nitratine_fcd``, is built from the frozen RTL and carries spare-cell
islands. The ECO revision, ``nitratine_fcd_eco``, adds the limit stop of the
interface chapter's section "ECO revision" as a change of the base's routed
database that adds or moves at most 400 cells. The metal-only revision,
``nitratine_fcd_meco``, adds the bus-error response of the interface
chapter's section "Metal-only revision" to the ECO revision. It is made on
the ECO revision's routed database from spare cells, with new wires on
Metal1 to Metal3 only. The cell is named ``nitratine_fcd`` in all three, and
a chip instantiates exactly one of them.

These notes describe release 1.3. Its layouts were made by run
signoff-0436, a whole ``make signoff SIGNOFF_RECORD=--record`` of commit
2ab1681: the base layout of run layout-2118 (commit af0454d) after the clock
skew stage of run skew-0408, both kept by their input digests, and the ECO
and metal-only databases made on it. Run signoff-2310, a whole ``make
signoff SIGNOFF_RECORD=--record`` of commit dcc9658 on the same databases,
ran the sign-offs, views and project checks again; its metal-only sign-off
was ended by the machine's memory and ran again with the metal-only views
and checks in run signoff-0108 (``make signoff-meco``). The measured
figures in these notes are those of signoff-2310 for the base and ECO
revisions and of signoff-0108 for the metal-only revision, read from that
build by ``scripts/integration_figures.py`` in run figures-0204, which also
made the OpenSTA readings of section 11, and sections 3 and 12 agree with the
log of signoff-0436 where both were read.

In release 1.3 the die is 2,964.48 by 1,992.06 um (5,905,422 um2) and
the core 2,928.96 by 1,954.26 um, the same in the three revisions. Section 12
gives the state of each revision. The ports, registers and stream formats
are specified in the interface chapter, and the derivations of the figures
in the specification.

2 Pin map and edges
===================

Each interface sits on its own edge, so the block is placed with its west
edge toward the block-buffer DMA and its north edge toward the fabric. The
register block is placed at the north edge beside the AHB pins. The pins are
given in the next table, as read from the abstract of run signoff-2310
(``nitratine_fcd.lef``), with the position of each pin's centre along its
edge measured from the die's lower left corner. Pins on the west and east
edges are on Metal3, and pins on the north and south edges on Metal2.

==============  =====  =====  ========================  ==========  ==============
Ports           Edge   Pins   Position (um)             Clock       External delay
==============  =====  =====  ========================  ==========  ==============
``s_axis_*``    west   91     y 1,028.6 to 1,197.4      clk_core    3.4 ns
``m_axis_*``    east   91     y 403.6 to 702.7          clk_core    4.2 ns
``ahb_*``       north  82     x 1,069.9 to 1,405.0      clk_fab     6.0 ns
``irq``         north  1      x 1,254.2                 clk_fab     6.0 ns
``rst_fab_n``   north  1      x 1,381.9                 clk_fab     6.0 ns
``clk_fab``     north  1      x 1,385.8
``clk_core``    south  1      x 30.2
``rst_core_n``  south  1      x 59.0                    async
``scan_*``      south  20     x 80.2 to 1,286.9         both        25% of 40 ns
==============  =====  =====  ========================  ==========  ==============

The external delays are counted from the mean clock arrival at the block's
port registers. The chip must deliver its stream and AHB signals within them,
driven by cells no weaker than ``sg13g2_buf_4`` (clocks ``sg13g2_buf_8``),
and must load the outputs with no more than 10 fF, or 20 fF on the egress
stream. The egress stream runs across the die to its DMA, so it is allowed
the larger external delay and load.

The three revisions have the same pins at the same places. The abstracts of
the ECO and metal-only revisions of runs signoff-2310 and signoff-0108
(``nitratine_fcd_eco.lef`` and ``nitratine_fcd_meco.lef``) are identical to
the base's, byte for byte. The frozen checks of the ECO and metal-only
sign-offs of those runs found no change of ports, pins, pin order or outline.

3 Clocks
========

``clk_core`` runs at 118 MHz (8.474 ns). Its pin is on the south edge
30.2 um from the west corner, and it must come from the chip's clock pad
beside that corner. The block's tree must give at most 3.0 ns of insertion
delay and 0.7 ns of skew at every corner. ``clk_fab`` is the 75 MHz
(13.333 ns) fabric clock, asynchronous to ``clk_core``, and enters on the
north edge beside the AHB pins. All crossings between the two are inside the
block. In shift mode both clocks run at 25 MHz from the tester.

The insertion delay and skew of release 1.3 (runs signoff-0436, signoff-2310
and signoff-0108 read the same), read by the project's clock
tree report on the sign-off's extraction of each corner, are given in the
next table for the three revisions. Both modes give the same figures.

==================================  ============  ============  ============  =========
Figure                              Slow (ns)     Typical (ns)  Fast (ns)     Limit
==================================  ============  ============  ============  =========
``clk_core`` insertion, base        2.639         1.716         1.185         3.0 ns
``clk_core`` skew, base             0.634         0.395         0.254         0.7 ns
``clk_fab`` insertion, base         1.302         0.821         0.559         3.0 ns
``clk_fab`` skew, base              0.043         0.029         0.015         0.7 ns
``clk_core`` insertion, ECO         2.640         1.716         1.185         3.0 ns
``clk_core`` skew, ECO              0.632         0.394         0.253         0.7 ns
``clk_fab`` insertion, ECO          1.305         0.822         0.560         3.0 ns
``clk_fab`` skew, ECO               0.042         0.028         0.015         0.7 ns
``clk_core`` insertion, metal-only  2.640         1.716         1.185         3.0 ns
``clk_core`` skew, metal-only       0.632         0.394         0.253         0.7 ns
``clk_fab`` insertion, metal-only   1.344         0.845         0.572         3.0 ns
``clk_fab`` skew, metal-only        0.047         0.032         0.018         0.7 ns
==================================  ============  ============  ============  =========

Every figure is within its limit. At slow the latest ``clk_core`` register
is ``u_egress.m_axis_tdata[51]`` and the earliest
``u_peel_sched.flag_queue[3][2]``, in all three. The
sign-off's clocks check judges the port skew and the clock slew, not the
skew of the whole tree, and passes. The
``clk_core`` skew lies inside the block, and the sign-off's setup and hold
checks include it. The ECO revision keeps the base's clock buffers in place
and hangs its new flops on existing leaves, and its figures differ from the
base's by 0.005 ns at most. The frozen check of its sign-off found no change
of the clock tree. The metal-only revision hangs its two used spare flops on
existing ``clk_fab`` leaves. Its ``clk_core`` figures are the ECO revision's,
and its ``clk_fab`` insertion at slow is 0.039 ns later than the ECO
revision's. The frozen check of its sign-off found no change of the clock
tree.

The port budgets count from the mean arrival of all of a clock's registers.
The mean arrival and the spread of the port registers about it, read by the
sign-offs of runs signoff-2310 and signoff-0108 in functional mode, are given in the next
table. The port skew limit is 0.5 ns in functional mode.

=======================================  ============  ============  ============
Figure                                   Slow (ns)     Typical (ns)  Fast (ns)
=======================================  ============  ============  ============
``clk_core`` mean arrival, base          2.189         1.416         0.980
``clk_core`` port skew, base             0.325         0.218         0.148
``clk_fab`` mean arrival, base           1.219         0.768         0.525
``clk_fab`` port skew, base              0.021         0.014         0.007
``clk_core`` mean arrival, ECO           2.189         1.416         0.980
``clk_core`` port skew, ECO              0.326         0.218         0.148
``clk_fab`` mean arrival, ECO            1.220         0.769         0.525
``clk_fab`` port skew, ECO               0.022         0.014         0.008
``clk_core`` mean arrival, metal-only    2.189         1.416         0.980
``clk_core`` port skew, metal-only       0.326         0.218         0.148
``clk_fab`` mean arrival, metal-only     1.257         0.789         0.537
``clk_fab`` port skew, metal-only        0.024         0.015         0.009
=======================================  ============  ============  ============

The ``clk_core`` port register farthest from the mean at slow is an egress
data flop (``u_egress.m_axis_tdata[51]``, 2.514 ns in all three revisions,
late). None of the 184 ``clk_core`` port registers and none of the
``clk_fab`` port registers (195 in the base, 202 in the ECO revision and 204
in the metal-only revision) is over the limit.

The Liberty models carry these latencies inside their arcs and hold no clock
latency of their own, so the chip adds only its own.

4 Resets
========

``rst_core_n`` is asynchronous and passes its own synchronizer.
``rst_fab_n`` is the AHB bus reset, asserted asynchronously and released
synchronously to ``clk_fab``. The minimum lengths are given in the next
table. They are the same in the three revisions.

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

Either clock can be stopped without glitches and restarted at any time, and
the block goes on where it stopped. A command write has wait states while
``clk_core`` is stopped.

5 Power
=======

The supply pins are 41 VDD and 41 VSS shapes on TopMetal1 (base abstract of
run signoff-2310). Of each supply, 39 are
straps 2.2 um wide at a pitch of 75.6 um and two are the ring's west and
east sides, 5.0 um wide. The straps and the VDD ring sides are 1,987.26 um
long, and the VSS ring sides, which lie inside the VDD ring, 1,973.26 um.
The block's straps and ring end there, and the block draws nothing on
TopMetal2, which is left to the chip.

The chip's TopMetal2 supply straps are expected to cross the block east to
west, one of each supply every 100 um, and to connect to every block
TopMetal1 strap of their own supply that they cross. VDD straps lie 25 um
above the block's lower edge plus multiples of 100 um, and VSS straps 50 um
above each VDD strap. The block's static IR drop is judged with the supply
fed at these crossings, 820 points on each rail in every sign-off of runs
signoff-2310 and signoff-0108. The points are generated from the floorplan's grid by
``scripts/power_sources.tcl`` into ``signoff/power_sources.toml``, and
``make signoff`` fails if the committed points no longer match the rebuilt
grid.

The drops of the two levels add, so the rail's budget is shared between
them. The block's share is 3% of each rail, counted from the crossings down
to its cells, and the chip must hold its own drop from the supply pads to the
crossings within the rest of the chip's budget. The block's measured use of
its share in runs signoff-2310 and signoff-0108, with the workload at typical, is given in the
next table.

=====  ===========  ==================  ==================  ==================
Rail   Block share  Base                ECO                 Metal-only
=====  ===========  ==================  ==================  ==================
VDD    3%           0.157% (1.88 mV)    0.157% (1.88 mV)    0.157% (1.88 mV)
VSS    3%           0.115% (1.39 mV)    0.115% (1.39 mV)    0.115% (1.39 mV)
=====  ===========  ==================  ==================  ==================

The workload draws 98.79 mW at the typical corner in the base revision,
98.87 mW in the ECO revision and 98.89 mW in the metal-only revision (runs
signoff-2310 and signoff-0108). Because the block has no TopMetal2, the kit's spacing rule for
wide TopMetal2 lines (TM2.bR) over the block is the chip's to keep. The ECO
and metal-only revisions keep the base's grid unchanged.

6 Test
======

The block has eight scan chains on ``clk_core`` and one on ``clk_fab``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_mode`` forces every clock gate
on and bypasses the core reset synchronizer. In runs signoff-2310 and signoff-0108 all nine
chains of each revision shift through on its routed netlist without a
mismatch. The chain lengths are given in the next table.

===========  =====================  ==================  ==============
Revision     ``clk_core`` chains    ``clk_fab`` chain   Flops in all
===========  =====================  ==================  ==============
Base         1,216 to 1,220 flops   256 flops           9,988
ECO          1,216 to 1,224 flops   263 flops           10,002
Metal-only   1,216 to 1,224 flops   265 flops           10,004
===========  =====================  ==================  ==============

The ECO revision's 14 new flops join the existing chains, and the
metal-only revision's two used spare flops join the ``clk_fab`` chain, so
the chains, their ports and the test mode are those of the base and only the
chain lengths grow. The unused spare flops (106 in the base and ECO
revisions, 104 in the metal-only revision) are on no chain, and their pins
sit on tie nets. Memory BIST is outside the scope of this block. The BIST
ports of all 14 macros are tied inactive inside the block, so the memories
have no test access at the block's ports.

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
refused while the core is FLUSHING. The rule is the same in every revision,
and FLUSH_DONE while the ECO or metal-only revision is paused gets ERROR.

8 Bus address window
====================

The block decodes its registers on the eight address bits
``ahb_haddr[7:0]`` alone, so it occupies a window of 256 bytes. The chip's
decoder must assert ``ahb_hsel`` for exactly that window in every revision,
and the window's base address must be aligned to 256 bytes, so that
``ahb_haddr[7:0]`` is the offset from the base. A wider window would alias
the register map into every further 256 bytes. A stray write at
base + 0x108, for example, would reach CMD at offset 0x08. The metal-only
revision answers offsets 0x38 to 0xFC of the window with ERROR (section 10),
but it cannot tell an alias from its own window, so the requirement holds
for it as well.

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

10 Firmware differences between the revisions
==============================================

The ECO revision stops the selection when a block's inactivated-column count
reaches CTRL.LIMIT, and resumes it on a CONTINUE write. The differences that
firmware sees between the base and ECO revisions are given in the next
table. The interface chapter gives the full function in its section "ECO
revision".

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
it keeps LIMIT and bits 16 to 18 at 0. ID reads 0x4E46_0100 in both, so
firmware tells them apart by writing LIMIT_IE and reading it back, which
gives 1 only in the ECO revision.

The metal-only revision has the ECO revision's function and answers a
transfer that no register can serve with ERROR. Its differences from the ECO
revision that matter to the chip are given in the next table. The interface
chapter gives the full function in its section "Metal-only revision".

==========================================  ==============================  ==============================================
Item                                        ``nitratine_fcd_eco``           ``nitratine_fcd_meco``
==========================================  ==============================  ==============================================
ID                                          0x4E46_0100                     0x4E46_0101
Offsets 0x38 to 0xFC                        Read 0, writes ignored, OKAY    ERROR, no register changes
Writes to ID, STATUS, INACT_COUNT,          Ignored, OKAY                   ERROR, no register changes
SCHED_WORDS, OP_TRACE and BLOCK_CYCLES
``irq``                                     DONE, ERROR and LIMIT_FLAG      Also IRQ_STATUS.BUS_ERROR (bit 2), enabled by
                                                                            CTRL.BUS_ERROR_IE (bit 3)
==========================================  ==============================  ==============================================

ERROR is the two-cycle response of AHB-Lite, and the chip's bus master may
raise it as a fault. Firmware written for the ECO revision runs unchanged on
the metal-only revision if it writes CTRL bit 3 as 0 and never writes a
read-only register or an offset from 0x38 to 0xFC. BUS_ERROR is cleared by
writing 1 to IRQ_STATUS bit 2, and a fabric reset clears BUS_ERROR and
BUS_ERROR_IE. Firmware tells the metal-only revision from the other two by
the low byte of ID.

11 Hand-off views
=================

``make signoff`` writes the views of each revision from its own final
database into a folder of its own, ``build/signoff_flow/views`` for the base
revision, ``build/eco_flow/views`` for the ECO revision and
``build/meco_flow/views`` for the metal-only revision. The files are named
after the revision, and the cell in every one of them is ``nitratine_fcd``,
so the views of one revision must never be mixed with those of another. They
are listed in the next table.

===============================  ===================================  ====================================  =========================================================
Base revision                    ECO revision                         Metal-only revision                   Content
===============================  ===================================  ====================================  =========================================================
``nitratine_fcd.gds``            ``nitratine_fcd_eco.gds``            ``nitratine_fcd_meco.gds``            Layout with the SRAM macros merged
``nitratine_fcd.lef``            ``nitratine_fcd_eco.lef``            ``nitratine_fcd_meco.lef``            Abstract with the occupied layers bloated as obstructions
``nitratine_fcd.v``              ``nitratine_fcd_eco.v``              ``nitratine_fcd_meco.v``              Netlist of the routed block
``nitratine_fcd_slow.lib``       ``nitratine_fcd_eco_slow.lib``       ``nitratine_fcd_meco_slow.lib``       Timing model at 1.08 V and 125 C
``nitratine_fcd_typ.lib``        ``nitratine_fcd_eco_typ.lib``        ``nitratine_fcd_meco_typ.lib``        Timing model at 1.20 V and 25 C
``nitratine_fcd_fast.lib``       ``nitratine_fcd_eco_fast.lib``       ``nitratine_fcd_meco_fast.lib``       Timing model at 1.32 V and -40 C (SRAMs at -55 C)
``nitratine_fcd_<corner>.spef``  ``nitratine_fcd_eco_<corner>.spef``  ``nitratine_fcd_meco_<corner>.spef``  The sign-off's extraction at each of the three corners
``nitratine_fcd.func.sdc``       ``nitratine_fcd_eco.func.sdc``       ``nitratine_fcd_meco.func.sdc``       Functional mode
``nitratine_fcd.shift.sdc``      ``nitratine_fcd_eco.shift.sdc``      ``nitratine_fcd_meco.shift.sdc``      Scan shift mode
``nitratine_fcd.sdc``            ``nitratine_fcd_eco.sdc``            ``nitratine_fcd_meco.sdc``            The flow's constraints as written with the routed block
===============================  ===================================  ====================================  =========================================================

The base revision's views come from ``build/signoff_flow`` and the sign-off
output ``build/signoff/nitratine_fcd``. The ECO revision's views come from
``build/eco_flow``, which ``make eco`` writes from the base's final database
of the same build, and from the ECO sign-off's output
``build/signoff/nitratine_fcd_eco``. The metal-only revision's views come
from ``build/meco_flow``, which ``make meco`` writes from the ECO revision's
final database of the same build, and from the output
``build/signoff/nitratine_fcd_meco``. The three revisions' modes have the
same constraints.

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

The port arcs are given for each revision in the tables below, as read from
the views of runs signoff-2310 and signoff-0108 (run figures-0204). Clock-to-output is given for a rising and a
falling output into the specified load alone (20 fF on the egress stream,
10 fF elsewhere), interpolated linearly in the model's load table, and setup
and hold for a rising and a falling input. The base revision's arcs are
given in the next table.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.958 / 2.958    1.954 / 1.959    1.371 / 1.370
``clk_core`` to ``m_axis_tvalid``      2.919 / 2.915    1.893 / 1.897    1.321 / 1.320
``clk_core`` to ``s_axis_tready``      3.339 / 3.283    2.107 / 2.071    1.423 / 1.403
``clk_fab`` to ``ahb_hrdata[0]``       4.510 / 3.754    2.722 / 2.274    1.722 / 1.466
``clk_fab`` to ``ahb_hreadyout``       1.777 / 1.773    1.110 / 1.106    0.750 / 0.748
``clk_fab`` to ``irq``                 1.729 / 1.719    1.080 / 1.074    0.728 / 0.725
``s_axis_tvalid`` setup                -0.340 / -0.447  -0.299 / -0.345  -0.265 / -0.288
``s_axis_tvalid`` hold                 0.949 / 1.168    0.674 / 0.782    0.498 / 0.578
``m_axis_tready`` setup                0.506 / 0.584    0.227 / 0.271    0.072 / 0.107
``m_axis_tready`` hold                 0.996 / 0.920    0.645 / 0.605    0.453 / 0.425
``ahb_hsel`` setup                     0.680 / 0.315    0.366 / 0.150    0.201 / 0.059
``ahb_hsel`` hold                      0.172 / 0.589    0.146 / 0.378    0.131 / 0.278
``ahb_hwdata[0]`` setup                1.583 / 1.630    0.854 / 0.886    0.471 / 0.494
``ahb_hwdata[0]`` hold                 0.276 / 0.353    0.192 / 0.246    0.162 / 0.197
=====================================  ===============  ===============  ===============

The ECO revision's models were timed on the ECO sign-off's extraction of
each corner. Its port arcs differ from the base's by at most 0.037 ns, on
the falling ``ahb_hsel`` setup at slow, and are given in the next table.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.958 / 2.958    1.954 / 1.959    1.371 / 1.370
``clk_core`` to ``m_axis_tvalid``      2.921 / 2.917    1.894 / 1.898    1.322 / 1.321
``clk_core`` to ``s_axis_tready``      3.341 / 3.285    2.108 / 2.072    1.423 / 1.403
``clk_fab`` to ``ahb_hrdata[0]``       4.546 / 3.786    2.741 / 2.290    1.737 / 1.476
``clk_fab`` to ``ahb_hreadyout``       1.772 / 1.767    1.108 / 1.103    0.748 / 0.747
``clk_fab`` to ``irq``                 1.737 / 1.727    1.085 / 1.078    0.731 / 0.727
``s_axis_tvalid`` setup                -0.341 / -0.448  -0.300 / -0.346  -0.266 / -0.289
``s_axis_tvalid`` hold                 0.950 / 1.169    0.675 / 0.782    0.499 / 0.578
``m_axis_tready`` setup                0.505 / 0.583    0.227 / 0.271    0.071 / 0.107
``m_axis_tready`` hold                 0.996 / 0.920    0.645 / 0.605    0.453 / 0.425
``ahb_hsel`` setup                     0.690 / 0.352    0.372 / 0.167    0.204 / 0.065
``ahb_hsel`` hold                      0.175 / 0.592    0.148 / 0.380    0.132 / 0.279
``ahb_hwdata[0]`` setup                1.606 / 1.633    0.871 / 0.898    0.479 / 0.502
``ahb_hwdata[0]`` hold                 0.281 / 0.355    0.188 / 0.246    0.160 / 0.195
=====================================  ===============  ===============  ===============

The metal-only revision's models were timed on its own sign-off's extraction
of each corner. Its stream arcs are the ECO revision's, and its AHB arcs are
later. The largest difference from the ECO revision is 2.194 ns, on the
rising ``ahb_hsel`` setup at slow, so the chip's AHB timing must be checked
with the views of the revision that it instantiates. Its arcs are given in
the next table.

=====================================  ===============  ===============  ===============
Arc, rise / fall                       Slow (ns)        Typical (ns)     Fast (ns)
=====================================  ===============  ===============  ===============
``clk_core`` to ``m_axis_tdata[0]``    2.958 / 2.958    1.954 / 1.959    1.371 / 1.370
``clk_core`` to ``m_axis_tvalid``      2.921 / 2.917    1.894 / 1.898    1.322 / 1.321
``clk_core`` to ``s_axis_tready``      3.341 / 3.285    2.108 / 2.072    1.423 / 1.403
``clk_fab`` to ``ahb_hrdata[0]``       5.724 / 5.079    3.398 / 3.014    2.110 / 1.888
``clk_fab`` to ``ahb_hreadyout``       2.067 / 2.044    1.279 / 1.259    0.846 / 0.836
``clk_fab`` to ``irq``                 1.840 / 1.825    1.146 / 1.136    0.768 / 0.763
``s_axis_tvalid`` setup                -0.341 / -0.448  -0.300 / -0.346  -0.266 / -0.289
``s_axis_tvalid`` hold                 0.950 / 1.169    0.675 / 0.782    0.499 / 0.578
``m_axis_tready`` setup                0.505 / 0.583    0.227 / 0.271    0.071 / 0.107
``m_axis_tready`` hold                 0.996 / 0.920    0.645 / 0.605    0.453 / 0.425
``ahb_hsel`` setup                     2.884 / 2.154    1.586 / 1.176    0.892 / 0.632
``ahb_hsel`` hold                      0.204 / 0.620    0.164 / 0.394    0.140 / 0.286
``ahb_hwdata[0]`` setup                2.347 / 2.201    1.287 / 1.201    0.712 / 0.681
``ahb_hwdata[0]`` hold                 0.319 / 0.388    0.207 / 0.262    0.171 / 0.205
=====================================  ===============  ===============  ===============

The models also give several outputs a pin capacitance, which grows with the
corner as the extraction does. It stands for the block's own wire to the
pin. At slow it is 0.366 pF on ``m_axis_tdata[0]`` and 0.025 pF on
``ahb_hreadyout`` in all three revisions, and 0.037 pF on ``irq`` in the
base and 0.038 pF in the later two. The tables are indexed by the total load
on the block's driver, because at their lightest load of 1 fF they give a
rising transition of 25 to 33 ps on these three outputs in every revision,
which no driver gives into the 0.37 pF of wire on ``m_axis_tdata[0]``. A
timing tool adds the pin capacitance to the external load and so reads later
clock-to-output figures than the tables above, and counts the wire once.
OpenSTA (``report_dcalc`` with the specified loads) reads the slow models as
given in the next table (run figures-0204).

=====================  ===============  ===============  ===============
Output, rise / fall    Base (ns)        ECO (ns)         Metal-only (ns)
=====================  ===============  ===============  ===============
``m_axis_tdata[0]``    3.170 / 3.149    3.171 / 3.149    3.171 / 3.149
``ahb_hreadyout``      1.890 / 1.871    1.885 / 1.866    2.182 / 2.144
``irq``                1.894 / 1.863    1.905 / 1.873    2.009 / 1.971
=====================  ===============  ===============  ===============

The models carry neither the SDC's 5% derate nor the clock ports' driving
cells, so the chip's timing must apply its own derate and clock source to
the models' arcs. On eight outputs of the base revision at slow, the
model's later arc at its OpenSTA load, taken times 1.05, was compared with
the arrival that the block's own timing gives with the functional SDC on
the base sign-off's slow extraction of run signoff-2310 (run
figures-0204). The block's
arrival is later by 33 to 47 ps on each of them (``ahb_hresp`` 33 ps,
``s_axis_tready`` 33 ps, ``m_axis_tdata[35]`` 46 ps, ``m_axis_tdata[0]``
47 ps). The block's timing includes the clock port's
driving cell, which the models leave out, and the share of that cell in the
difference was not measured. The models of the ECO and metal-only revisions
and the typical and fast models were not compared in this way.

12 State of the revisions
=========================

Release 1.3 is the build of commit dcc9658 by runs signoff-2310 and
signoff-0108 on the databases of run signoff-0436 (commit 2ab1681). It is
not signed off: its sign-offs give SIGNOFF OPEN in all three revisions on
the throughput goal alone (61,875 cycles on the slowest survey block against
60,000), and its release bars give SIGNOFF FAIL on that goal alone (runs
release-0012 and release-0108). The clock tree report and the antenna
checks pass in all three, and the kit's extra DRC rules pass on the three
GDS files with no marker (runs drc-1509, drc-1509e and drc-1509m). The
throughput miss stands as a listed miss: the typical block takes 55,006
cycles and 5 of the survey's 1,000 blocks take more than 60,000.
Release 1.2 (commit 0200136, run signoff-0343) must not be integrated,
because a core reset cleared the result registers while the fabric could
still take them, which commit af0454d mends.

The state of the three revisions is given in the next table.

======================  ========================================  ========================================  ==========================================
Item                    ``nitratine_fcd``                         ``nitratine_fcd_eco``                     ``nitratine_fcd_meco``
======================  ========================================  ========================================  ==========================================
Database                Made by run layout-2118 (commit           Made by run signoff-0436 on that base     Made by run signoff-0436 on that ECO
                        af0454d) and the clock skew stage of                                                database
                        run skew-0408, kept by their digests
Sign-off                SIGNOFF OPEN, 28 checks passed, goals     SIGNOFF OPEN, 29 checks passed, goals     SIGNOFF OPEN, 29 checks passed, goals
                        open                                      open                                      open
Setup, hold             +0.355 ns at slow, +0.050 ns at fast      +0.196 ns at slow, +0.050 ns at fast      +0.196 ns at slow, +0.050 ns at fast
Port skew, clk_core     0.325 ns at slow                          0.326 ns at slow                          0.326 ns at slow
Clock tree              2.639 ns insertion, 0.634 ns skew         2.640 ns insertion, 0.632 ns skew         2.640 ns insertion, 0.632 ns skew
                        at slow                                   at slow                                   at slow
Change of the layout    Not applicable                            375 cells added, none moved, frozen       No cell added, moved or removed, frozen
                                                                  check 7 of 7                              check 15 of 15
DRC, LVS                Pass, main deck and extra rules           Pass, main deck and extra rules           Pass, main deck and extra rules
                        without marker                            without marker                            without marker
Antennas                No violation                              No violation                              No violation
IR drop                 0.157% VDD, 0.115% VSS                    0.157% VDD, 0.115% VSS                    0.157% VDD, 0.115% VSS
Power, workload         98.79 mW at typical                       98.87 mW at typical                       98.89 mW at typical
Scan shift              9 chains, no mismatch                     9 chains, no mismatch                     9 chains, no mismatch
Four-state check        Pass                                      Pass                                      Pass
Views                   Written                                   Written                                   Written
======================  ========================================  ========================================  ==========================================

The metal-only stage's own antenna check found ``net12224`` over the rule at
the reset pin of ``u_cdc.request_delay`` after its first splice and drew it
anew with a Metal2 ring at that pin, after which no net was over the rule.
Its frozen check holds ports, pins, pin order, outline, the base layers and
the clock tree, and every layer from Via3 up to TopMetal2, and found no
change in any of them. Its change uses 60 spare cells (2 flops and 58 gates)
in the register block's four islands.

``make signoff`` of runs signoff-0436 and signoff-2310 fails on project checks of the base and
ECO revisions, and these and the throughput goal are listed with their
figures in ``signoff/pending``. The local density at the ECO sites is over
its limit of 0.60 on the base database in the scheduler region (0.743),
while the register block meets it (0.541). In the base and ECO revisions
203 SRAM launch-flop pairs lie over 100 um from their pins (worst 984.3 um),
and 7 read enables are driven from logic. Every capture flop is within
100 um of its pin (worst 50.1 um).

Releases 1.1 (commit 1592cf0, run signoff-2325) and 1.0 (commit 998b3c1,
run signoff-1551) have the RTL of release 1.2 and must not be integrated
either. Release 1.0 also missed the ``clk_core`` skew limit at slow
(0.833 ns against 0.7 ns).
