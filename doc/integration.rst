=====================================
Nitratine-FCD Chip Integration Notes
=====================================

1 Block
=======

Nitratine-FCD is the fountain codec of the terminal. It is delivered as one
hard block, ``nitratine_fcd``, with 14 SRAM macros inside. Its core is a 3:2
rectangle of 2,868.96 by 1,912.68 um and its die 2,904.48 by 1,950.48 um in
run place-0150, and the outline follows the synthesized area. The hand-off
views are GDS, LEF, Liberty, netlist, SPEF and one SDC for each mode
(``func`` and ``shift``), as section 9 lists them. The ports, registers and
stream formats are specified in the interface chapter, and the derivations of
the figures below in the specification.

2 Ports and edges
=================

Each interface sits on its own edge, so the block is placed with its west edge
toward the block-buffer DMA and its north edge toward the fabric. The edges
and budgets are given in the next table.

==================================  ===============================  ==========  ==================
Interface                           Edge                             Clock       External delay
==================================  ===============================  ==========  ==================
Ingress AXI4-Stream                 west, 300 um centred on the      clk_core    3.4 ns
                                    middle
Egress AXI4-Stream                  east, lower part                 clk_core    4.2 ns
AHB-Lite, ``irq``, ``rst_fab_n``    north, west of centre            clk_fab     6.0 ns
``clk_fab``                         north, west of centre
``clk_core``, ``rst_core_n``        south, 20 to 60 um from the
                                    west corner
Scan                                south, west part                 both        25% of the period
==================================  ===============================  ==========  ==================

The budgets are counted from the mean clock arrival at the block's port
registers. The chip must deliver its stream and AHB signals within them,
driven by cells no weaker than ``sg13g2_buf_4`` and loading the outputs with
no more than 10 fF, or 20 fF on the egress stream. The egress stream runs
across the die to its DMA, so it is allowed the larger external delay and
load.

3 Clocks
========

``clk_core`` runs at 118 MHz and must come from the chip's clock pad into the
pin at the block's southwest corner, beside the pad. The block's own tree is
to be built for at most 3.0 ns of insertion delay and 0.7 ns of skew at every
corner. The tree of run route-2128 met both (2.988 ns and 0.617 ns at the slow
corner), and the tree of the latest run, route-0350, does not yet (3.176 ns
and 1.132 ns), so the chip's clock budget must not be set from the latter.
``clk_fab`` is the 75 MHz fabric clock,
asynchronous to ``clk_core``, and enters on the north edge beside the AHB
pins. All crossings between the two are inside the block. In shift mode both
clocks run at 25 MHz from the tester.

4 Resets
========

``rst_core_n`` is asynchronous and passes its own synchronizer.
``rst_fab_n`` is the AHB bus reset, asserted asynchronously and released
synchronously to ``clk_fab``. Each must be held low for at least 55 ns, with
both clocks running, because each domain must see the other's reset through
its synchronizers before the reset ends. If ``clk_fab`` is stopped during a
core reset, the reset must be held until four ``clk_fab`` edges have passed,
and likewise for the fabric reset and ``clk_core``. With ``scan_mode`` at 1 the
core reset synchronizer is bypassed and the tester drives both resets. For
a few ``clk_fab`` cycles after a fabric reset the block refuses commands, as
the interface chapter gives in its Resets section.

Either reset can be applied alone. A fabric reset leaves a running block
alone, and a core reset ends it without an interrupt and leaves the core
flushing.

5 Power
=======

The supply pins VDD and VSS are on TopMetal1, where the block's straps and
ring end. The block draws nothing on TopMetal2, which is left to the chip.
The chip's TopMetal2 supply straps are expected to cross the block east to
west, one of each supply every 100 um, and to connect to every block
TopMetal1 strap of their own supply that they cross. The block's static IR
drop limit of 3% on each rail is judged with the supply fed at those
crossings, with VDD straps 25 um above the block's lower edge plus multiples
of 100 um and VSS straps 50 um above each VDD strap. The feed points are
generated from the floorplan's grid by ``scripts/power_sources.tcl`` into
``signoff/power_sources.toml``, and ``make signoff`` fails if the committed
points no longer match the rebuilt grid. The chip's own drop down to the
crossings comes on top and must be kept within the chip's share of its budget. Because
the block has no TopMetal2, the kit's spacing rule for wide TopMetal2 lines
(TM2.bR) over the block is the chip's to keep. In run route-2128 the
workload gives 98.35 mW at the typical corner, and the static drop is 0.207%
on VDD and 0.126% on VSS, fed at those crossings.

6 Test
======

The block has eight scan chains on ``clk_core`` and one on ``clk_fab``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_mode`` forces every clock gate
on and bypasses the core reset synchronizer. Memory BIST is outside the scope
of this block. The BIST ports of all 14 macros are tied inactive inside the
block, so the memories have no test access at the block's ports.

7 DMA requirements
==================

The block relies on its two DMAs for the rules below:

* The ingress DMA sends every pass with the same symbol IDs in the same
  order, each symbol as consecutive beats with one ID in ``s_axis_tuser``.
* ``s_axis_tlast`` is set on the last beat of each pass and on no other beat.
* The ingress DMA holds a beat while ``s_axis_tready`` is low, as AXI4-Stream
  requires. Between passes the block holds it off for the whole solve.
* After a block that ends with an error, and after a core reset, the block
  discards ingress beats until firmware writes FLUSH_DONE. The DMA must be
  stopped before that write, so that no beat of the failed block is left.
* The egress DMA can hold off the stream at any time. It receives the output
  pass by pass and reassembles each symbol from its passes. After a core reset
  it discards a partial pass.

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

The ECO revision (``nitratine_fcd_eco``) adds the limit stop. Firmware for it
writes CTRL.LIMIT with the rest of the configuration (0 never stops), enables
LIMIT_IE if it waits on ``irq``, and on LIMIT_FLAG reads STATUS.PAUSED,
clears the flag by writing 1 to bit 17 and resumes by writing 1 to CONTINUE
(bit 16). Firmware that rewrites CTRL writes 0 to bits 16 and 17, so that it
neither clears the flag nor resumes by accident. Firmware written for the base
revision runs unchanged on the ECO revision if it keeps CTRL.LIMIT at 0. The
interface chapter gives the outcome wherever these requests meet.

9 Hand-off views
================

``make signoff`` writes the views of the routed block into
``build/signoff_flow/views`` (``make signoff-views`` alone, once the flow and
the sign-off have run). They are listed in the next table.

==========================================  ==============================================================
File                                        Content
==========================================  ==============================================================
``nitratine_fcd.gds``                       Layout with the SRAM macros merged
``nitratine_fcd.lef``                       Abstract with the occupied layers bloated as obstructions
``nitratine_fcd.v``                         Netlist of the routed block
``nitratine_fcd_slow.lib``                  Timing model at 1.08 V and 125 C
``nitratine_fcd_typ.lib``                   Timing model at 1.20 V and 25 C
``nitratine_fcd_fast.lib``                  Timing model at 1.32 V and -40 C (SRAMs at -55 C)
``nitratine_fcd_<corner>.spef``             Sign-off's extraction at each of the three corners
``nitratine_fcd.func.sdc``                  Functional mode
``nitratine_fcd.shift.sdc``                 Scan shift mode
``nitratine_fcd.sdc``                       The flow's constraints as written with the routed block
==========================================  ==============================================================

Each Liberty model is written in an OpenROAD session that loads its corner
alone, because with several corners loaded the fast model took the slow
clock-to-output. It is timed on the SPEF that the sign-off extracted for that
corner, so the models, the SPEF files above and the sign-off's timing rest on
one extraction. The sign-off's SPEF carries the extracted capacitance times
1.12 at the slow corner and times 0.88 at the fast one, and the nominal
extraction at the typical corner. The slow model is therefore slower and the
fast model faster than models timed on the nominal extraction.
``make signoff-views`` fails if a corner's extraction is missing. The
views listed here are those of the base revision. The ECO revision's views
are to be written the same way from its own routed database, once ``make
eco`` has run on the final base database, and they have not been written
yet.

The models are timed with the flow's functional constraints, with the scan
controls free, and with the clocks propagated. The SDC's driving cells are
left out, because the model writer would count the clock port's driving cell
into every arc and make hold at the chip look better than the block's own.
The clocks' source latency is zero in the models, so the chip adds its own.
On the files of run route-2128, the models timed on the sign-off's
extraction differ from those timed on the nominal one as the next table
shows. Clock-to-output is given for a rising output into 23.4 fF, and setup
and hold for a rising input.

=====================================  ================  ================
Arc                                    Slow corner (ns)  Fast corner (ns)
=====================================  ================  ================
``clk_core`` to ``m_axis_tdata[0]``    4.201 to 4.396    1.900 to 1.809
``clk_core`` to ``m_axis_tvalid``      3.503 to 3.622    1.633 to 1.571
``clk_core`` to ``s_axis_tready``      3.840 to 3.998    1.977 to 1.878
``clk_fab`` to ``ahb_hrdata[0]``       5.345 to 5.620    2.394 to 2.268
``clk_fab`` to ``irq``                 2.266 to 2.326    1.113 to 1.075
``s_axis_tvalid`` setup, rising        -0.004 to 0.063   -0.157 to -0.175
``s_axis_tvalid`` hold, rising         0.724 to 0.682    0.451 to 0.459
``m_axis_tready`` setup, rising        0.256 to 0.299    0.042 to 0.023
``m_axis_tready`` hold, rising         1.657 to 1.730    0.850 to 0.819
``ahb_hsel`` setup, rising             1.219 to 1.295    0.439 to 0.412
``ahb_hsel`` hold, rising              -0.298 to -0.353  -0.042 to -0.025
=====================================  ================  ================

Across the 800 delay and constraint tables of each model, the largest change is +0.287 ns at the
slow corner and -0.133 ns at the fast one, both on a clock-to-output arc of
``ahb_hrdata``. The typical model is unchanged.
