=======================
Nitratine-FCD Interface
=======================

1 Overview
==========

Nitratine-FCD receives symbols on a 64-bit AXI4-Stream port on the west edge
and sends decoded source symbols or repair symbols on a second one on the east
edge, both on ``clk_core``. Firmware controls it through an AHB-Lite slave and
a level interrupt on the north edge, both on ``clk_fab``. A block is
configured in registers, started with a command, carried through the streams
in passes, and reported by the interrupt and the status and result registers.
The code, the schedule and the reset lengths are defined in the specification
and in the chapter "Code and schedule". This chapter gives what is seen at the
ports and registers, including every case in which requests meet.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the next table. No other port exists. The budget is
the largest external delay on the port, counted from the mean clock arrival
at the block's registers. Scan budgets are a share of the clock period, which
is 40 ns in shift mode.

=================  ===  =====  ========  ==========  =======  ==============================================
Port               Dir  Width  Clock     Edge        Budget   Function
=================  ===  =====  ========  ==========  =======  ==============================================
``clk_core``       in   1                southwest            Core clock, 118 MHz
``rst_core_n``     in   1      async     southwest            Core reset, active low
``clk_fab``        in   1                north                Fabric clock, 75 MHz, asynchronous to ``clk_core``
``rst_fab_n``      in   1      clk_fab   north       6.0 ns   AHB bus reset, active low, released synchronously
``s_axis_tdata``   in   64     clk_core  west        3.4 ns   Ingress data
``s_axis_tkeep``   in   8      clk_core  west        3.4 ns   Ingress byte enables
``s_axis_tuser``   in   16     clk_core  west        3.4 ns   Ingress symbol ID
``s_axis_tlast``   in   1      clk_core  west        3.4 ns   Last beat of a pass
``s_axis_tvalid``  in   1      clk_core  west        3.4 ns   Ingress beat valid
``s_axis_tready``  out  1      clk_core  west        3.4 ns   Ingress beat accepted
``m_axis_tdata``   out  64     clk_core  east        4.2 ns   Egress data
``m_axis_tkeep``   out  8      clk_core  east        4.2 ns   Egress byte enables, all ones
``m_axis_tuser``   out  16     clk_core  east        4.2 ns   Egress symbol ID
``m_axis_tlast``   out  1      clk_core  east        4.2 ns   Last beat of a pass
``m_axis_tvalid``  out  1      clk_core  east        4.2 ns   Egress beat valid
``m_axis_tready``  in   1      clk_core  east        4.2 ns   Egress beat accepted
``ahb_hsel``       in   1      clk_fab   north       6.0 ns   Slave select
``ahb_haddr``      in   8      clk_fab   north       6.0 ns   Byte address
``ahb_htrans``     in   2      clk_fab   north       6.0 ns   Transfer type
``ahb_hwrite``     in   1      clk_fab   north       6.0 ns   Write
``ahb_hsize``      in   3      clk_fab   north       6.0 ns   Transfer size, only 3'b010 is supported
``ahb_hwdata``     in   32     clk_fab   north       6.0 ns   Write data
``ahb_hready``     in   1      clk_fab   north       6.0 ns   Previous transfer complete
``ahb_hrdata``     out  32     clk_fab   north       6.0 ns   Read data
``ahb_hreadyout``  out  1      clk_fab   north       6.0 ns   Transfer complete
``ahb_hresp``      out  1      clk_fab   north       6.0 ns   0 OKAY, 1 ERROR
``irq``            out  1      clk_fab   north       6.0 ns   Interrupt, level, active high
``scan_mode``      in   1                south       25%      Test mode
``scan_en``        in   1                south       25%      Scan shift enable
``scan_in``        in   9                south       25%      Chains 0 to 7 on ``clk_core``, chain 8 on ``clk_fab``
``scan_out``       out  9                south       25%      Chain outputs
=================  ===  =====  ========  ==========  =======  ==============================================

Every input is driven by ``sg13g2_buf_4`` and each clock by ``sg13g2_buf_8``.
Every output drives 10 fF, and the egress stream outputs drive 20 fF. In
functional mode ``scan_mode`` and ``scan_en`` must be 0.

3 Streams
=========

3.1 Ingress
-----------

A block's symbols arrive in P passes, where P and the beats per symbol of each
pass (nb_p) are derived in the specification. In every pass the DMA sends the N
symbols in one fixed order, and each symbol as nb_p consecutive beats. Beat j
of a symbol in pass p carries bytes 8(p x NUM_SLICES + j) to
8(p x NUM_SLICES + j) + 7 of the symbol, with byte i in ``s_axis_tdata`` bits
8i+7 to 8i. The rules below apply to every ingress beat:

* ``s_axis_tuser`` carries the symbol ID. It is taken from the first beat of
  each symbol and must be the same on every beat of that symbol. In encode
  mode it is not used, and the n-th symbol of each pass is source symbol n.
* ``s_axis_tlast`` is set on the last beat of symbol N-1 of each pass and on no
  other beat. An early tlast, or none on that beat, ends the block with
  FRAMING.
* Bytes whose ``s_axis_tkeep`` bit is 0 are stored as zero.
* Every pass carries the same IDs in the same order. An ID may take any 16-bit
  value. A later pass whose ID CRC (specification, section 5) differs from
  pass 0's is found at the end of that pass's ingress and ends the block with
  ID_MISMATCH. The egress of the earlier passes is then complete, and nothing
  of the failing pass is sent. A different sequence with the same CRC is not
  found.
* A pass with a framing error and a different ID sequence ends the block with
  FRAMING.

``s_axis_tready`` is high only while the core receives a pass or is
FLUSHING. Between passes, and while the block is scheduled, replayed or
regenerated, the DMA must hold its next beat until it is accepted. The next
pass's ingress can start while up to two egress beats of the previous pass
still wait for ``m_axis_tready``.

3.2 Egress
----------

In each pass the block sends every output symbol as nb_p beats, in the byte
order of the ingress. Decode sends source symbols 0 to K-1 in that order.
Encode sends REPAIR_FIRST to REPAIR_FIRST+REPAIR_COUNT-1, with the ID counter
wrapping from 65,535 to 0, and an ID below K gives back that source symbol.
``m_axis_tuser`` carries the ID on every beat of a symbol, ``m_axis_tkeep`` is
all ones, and ``m_axis_tlast`` marks the last beat of the pass. The receiver
reassembles each symbol from its P passes.

``m_axis_tready`` can be held low at any time. The block then holds the beat
and stalls regeneration, and no beat is lost or repeated. Holding it low
lengthens the block but changes no output.

3.3 Flushing
------------

After a core reset, and after any block that ends with an error, the core is
FLUSHING. ``s_axis_tready`` is then high and every ingress beat is accepted and
discarded, whatever its tlast, until firmware writes FLUSH_DONE. Firmware must
stop the DMA first. START is refused while the core is FLUSHING, so beats
left over from a failed block can never enter the next one. After power-up
the core is FLUSHING, and firmware writes FLUSH_DONE once before the first
START.

4 Registers
===========

4.1 Register map
----------------

The registers are 32-bit words on the AHB-Lite slave. The map is given in the
next table. Offsets not listed read 0 and ignore writes with OKAY, and so do
writes to read-only registers. The metal-only revision answers both with
ERROR instead (section 9). Fields not listed read 0.

======  ============  ======  ============  ===========================================
Offset  Name          Access  Reset         Function
======  ============  ======  ============  ===========================================
0x00    ID            RO      0x4E46_0100   Block identification
0x04    CTRL          RW      0             Mode, interrupt enables, spare limit field
0x08    CMD           WO      0             START and FLUSH_DONE commands, reads 0
0x0C    STATUS        RO      see 4.4       Core state as synchronized levels
0x10    IRQ_STATUS    RW1C    0             Interrupt flags
0x14    K             RW      0             Source symbols
0x18    NUM_RX        RW      0             Received symbols (decode)
0x1C    SYM_BEATS     RW      0             Symbol size in beats
0x20    REPAIR_FIRST  RW      0             First repair ID (encode)
0x24    REPAIR_COUNT  RW      0             Repair symbols to send (encode)
0x28    INACT_COUNT   RO      0             Inactivated columns of the last block
0x2C    SCHED_WORDS   RO      0             Schedule words of the last block
0x30    OP_TRACE      RO      0             Trace CRC of the last replayed pass
0x34    BLOCK_CYCLES  RO      0             Cycles of the last block
======  ============  ======  ============  ===========================================

4.2 AHB transfers
-----------------

A transfer starts when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. Every transfer must be word-sized and
word-aligned, and one of another size gets ERROR and changes no register.
ERROR uses the two-cycle response of AHB-Lite. A CMD write has one wait state,
in which its command bits are read, and one that issues a command then waits
until the core answers, as section 5 gives. Every other transfer completes
without wait states. IDLE and BUSY transfers get a zero-wait OKAY.

4.3 Control and commands
------------------------

The fields of CTRL and CMD are given in the next table.

========  =====  ============  ======  =============================================================
Register  Bits   Field         Access  Function
========  =====  ============  ======  =============================================================
CTRL      0      MODE          RW      0 decode, 1 encode
CTRL      1      DONE_IE       RW      Enables IRQ_STATUS.DONE onto ``irq``
CTRL      2      ERROR_IE      RW      Enables IRQ_STATUS.ERROR onto ``irq``
CTRL      14:8   LIMIT         RW      Spare storage, no effect in the base revision
CTRL      16     CONTINUE      RAZ     Reserved for the ECO revision
CTRL      17     LIMIT_FLAG    RAZ     Reserved for the ECO revision
CTRL      18     LIMIT_IE      RAZ     Reserved for the ECO revision
CMD       0      START         WO      Write 1 to start a block
CMD       1      FLUSH_DONE    WO      Write 1 to end flushing
========  =====  ============  ======  =============================================================

RAZ fields read as zero and ignore writes. In the ECO revision, writing 1 to
CONTINUE resumes a paused selection and the bit reads 0. LIMIT_FLAG is sticky
and is cleared by writing 1 to it, and LIMIT_IE enables it onto ``irq``.
Firmware that rewrites CTRL must then write 0 to bits 16 and 17, to avoid
clearing the flag or resuming by accident. Section 8 gives the fields and the
limit stop of the ECO revision.

4.4 Status and interrupt flags
------------------------------

The fields of STATUS and IRQ_STATUS are given in the next table. STATUS shows
the core's state through synchronizers, a few ``clk_fab`` cycles late.

==========  =====  =============  =============================================================================================================================================================================================================================
Register    Bits   Field          Function
==========  =====  =============  =============================================================================================================================================================================================================================
STATUS      0      BUSY           A block is in progress, from the START acknowledge to its end
STATUS      1      ERROR          The last block ended with an error, until FLUSH_DONE or a core reset
STATUS      2      PAUSED         Selection stopped at the limit (ECO revision), 0 in the base revision
STATUS      3      FLUSHING       Ingress beats are accepted and discarded
STATUS      4      CORE_IN_RESET  The core logic is in reset, or the crossing refills after a fabric reset (section 6)
STATUS      11:8   ERROR_CODE     Code of the last block that ended with an error, kept through later good blocks, 0 after a core reset, and valid, like the result registers of section 4.6, whenever BUSY and CORE_IN_RESET read 0, also after a fabric reset
IRQ_STATUS  0      DONE           Set when a block ends without an error, cleared by writing 1
IRQ_STATUS  1      ERROR          Set when a block ends with an error, cleared by writing 1
==========  =====  =============  =============================================================================================================================================================================================================================

After both resets STATUS reads CORE_IN_RESET until the core has left reset,
and then FLUSHING. The error codes are defined in the specification.
``irq`` is high while a flag is set whose enable is set, that is while
IRQ_STATUS & {ERROR_IE, DONE_IE} is not zero. It follows a change of a flag or
an enable within one ``clk_fab`` cycle.

4.5 Configuration
-----------------

The configuration fields are given in the next table. They are captured by
the core when it acknowledges START. Writing them while a block is in
progress is allowed and affects only the next block.

============  =====  ==============  ==============================================
Register      Bits   Field           Range accepted at START
============  =====  ==============  ==============================================
K             8:0    K               1 to 320
NUM_RX        9:0    NUM_RX          decode: at least 1, with S + H + NUM_RX <= 511
SYM_BEATS     7:0    SYM_BEATS       1 to 128
REPAIR_FIRST  15:0   REPAIR_FIRST    any (encode)
REPAIR_COUNT  9:0    REPAIR_COUNT    encode: at least 1
============  =====  ==============  ==============================================

S and H are those of K, given in the specification's code section. NUM_RX is
not used in encode mode, and REPAIR_FIRST and REPAIR_COUNT are not used in
decode mode.

4.6 Results
-----------

The result registers are given in the next table. They are valid whenever
STATUS.BUSY and STATUS.CORE_IN_RESET both read 0. A read while either reads 1
returns an unspecified value.
After a block that ended with an error their values are not defined, except
that INACT_COUNT reads 64 after INACT_LIMIT. After a core reset they read 0.

============  =====  =============================================================
Register      Bits   Content
============  =====  =============================================================
INACT_COUNT   6:0    Inactivated columns of the last block
SCHED_WORDS   10:0   Schedule words written for the last block
OP_TRACE      31:0   CRC-32 of the operation trace of the last replayed pass
BLOCK_CYCLES  31:0   ``clk_core`` cycles from the core's accept cycle until BUSY falls, saturating
============  =====  =============================================================

5 Commands
==========

A command is a write of 1 to CMD.START or CMD.FLUSH_DONE. It passes to the
core through a handshake, and the write completes when the core answers, with
wait states meanwhile. A write of 0 completes after one wait state with OKAY
and has no effect. The outcome depends on the core's state when the command arrives, as
the next table shows.

=======================  ==============================  ========  ===============================================================================================
Command                  Core state                      Response  Effect
=======================  ==============================  ========  ===============================================================================================
START                    idle, configuration accepted    OKAY      Configuration captured, BUSY set before the write completes
START                    idle, configuration refused     ERROR     None
START                    busy or paused                  ERROR     None
START                    flushing                        ERROR     None
FLUSH_DONE               flushing                        OKAY      Completes after the core has left FLUSHING, and STATUS.FLUSHING reads 0 from the next transfer
FLUSH_DONE               idle, not flushing              OKAY      None
FLUSH_DONE               busy or paused                  ERROR     None
START and FLUSH_DONE     any                             ERROR     None
START or FLUSH_DONE      in reset, or refilling          ERROR     None
=======================  ==============================  ========  ===============================================================================================

A configuration is refused when a field is outside the range of section 4.5
for the mode in CTRL.MODE. Every accepted START is seen as BUSY by a STATUS
read in the transfer after the write, however short the block, and ends with exactly one of the flags DONE and
ERROR, unless a core reset ends it first or a fabric reset meets its end
(section 6).

6 Resets
========

A port never accepts a transfer while the logic behind it is in reset. The
minimum length of each reset, 55 ns for both, is derived in the
specification. While ``rst_core_n`` is low or the core is leaving reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low. While ``rst_fab_n`` is low,
``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and ``irq`` is low.

A core reset alone ends a block in progress without setting an interrupt
flag. A beat that the egress had presented is withdrawn, so the receiver
must discard a partial pass after a core reset. The registers in the fabric
domain keep their values, the result registers read 0, and the core is
FLUSHING once it has left reset.

A fabric reset alone returns every register to its reset value, except
STATUS.ERROR_CODE and the result registers, which the core holds (sections
4.4 and 4.6), clears the interrupt flags and drops ``irq``. A block in progress goes on with the
configuration it captured, and STATUS still shows it as BUSY. A STATUS level
that is still high after the reset (ERROR, or PAUSED in the ECO revision)
sets its flag again. The first AHB transfer after the release of
``rst_fab_n`` is taken.

After the release of ``rst_fab_n`` the crossing treats the core as in reset
for three ``clk_fab`` cycles, while its synchronizers refill, so CORE_IN_RESET
reads 1 in transfers whose address phase falls on the first three ``clk_fab``
edges after the release. A CMD write whose
address phase falls on the first two edges gets ERROR and does not reach the
core. Firmware must read CORE_IN_RESET at 0 before it writes a command after a
fabric reset.

The DONE flag of a block that ends around a fabric reset depends on whether
the fabric sees BUSY high after the release. A block whose BUSY falls while
``rst_fab_n`` is asserted, or before the first ``clk_fab`` edge after its
release, sets no DONE flag. A block that ends later sets DONE as usual. Near
that edge either outcome can occur, as the synchronizer decides.

Both resets together reset the whole block, in either order of release, and
the core is FLUSHING afterwards.

7 Requests that meet
====================

The next table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, every allowed outcome is
listed.

=========================================  ============================================================================
Case                                       Outcome
=========================================  ============================================================================
START while busy                           ERROR, the running block is not affected
START while flushing                       ERROR, flushing goes on
FLUSH_DONE while flushing                  OKAY once the core has left FLUSHING, a beat accepted in the same cycle is discarded
FLUSH_DONE while idle or busy              OKAY with no effect when idle, ERROR when busy
Command write during a core reset          ERROR, nothing reaches the core
Command write during a fabric reset        Not possible, the bus is in reset and no transfer is taken
Command write just after a fabric reset    ERROR on the first two ``clk_fab`` edges after the release, section 6
Core reset during a command write          ERROR if the reset is seen before the core's answer, otherwise the
                                           command's own response. The order is free, and in both cases the core
                                           is FLUSHING after the reset and runs no block
Fabric reset during a command write        The write gets no response. The command is taken whole or not at all,
                                           never twice, and STATUS.BUSY after the reset shows which. The order
                                           is free
Both resets during a command write         Nothing is taken, and the core is FLUSHING afterwards
Configuration write while busy             Taken, and used only by the next START
Configuration write meeting START          The START captures the values written before it. A write after the
                                           START's write has completed affects only the next block
Ingress beats while idle                   Held off, ``s_axis_tready`` low
Ingress beats during a solve or replay     Held off, ``s_axis_tready`` low, until the next pass's ingress
Ingress beats while flushing               Accepted and discarded
Ingress beats during a core reset          Held off, ``s_axis_tready`` low
Egress backpressure                        The beat is held and regeneration stalls, nothing is lost or repeated
Fabric reset during a block                The block goes on, and its DONE flag is set unless it ends before the
                                           first ``clk_fab`` edge after the release, section 6
Core reset during a block                  The block ends without a flag, the core is FLUSHING afterwards
Both resets                                Whole block reset, FLUSHING afterwards
DONE and ERROR events together             Not possible, a block sets at most one of them
Events on different IRQ_STATUS bits        Each bit is set independently, in the same cycle if needed
W1C write meeting a new event on its bit   The new event wins and the flag stays set
W1C write meeting an event on another bit  The written bit is cleared and the other is set
=========================================  ============================================================================

8 ECO revision
==============

8.1 Limit stop
--------------

The ECO revision (``nitratine_fcd_eco``) has the ports, the register map and
the streams of the base revision, and adds a stop of the peeling at an
inactivation count that firmware chooses. Firmware writes the count into
CTRL.LIMIT with the configuration, and START captures it as it captures the
other fields. When a pick takes the block's inactivated-column count from
below LIMIT to LIMIT or above, the picked row is completed and the selection
stops. The core then shows PAUSED, the fabric sets CTRL.LIMIT_FLAG, and
``irq`` rises if CTRL.LIMIT_IE is set. While the block is paused, nothing is
selected and the streams stay idle. Firmware either writes 1 to CTRL.CONTINUE,
and the block goes on from where it stopped, or abandons the block with a
core reset.

A pause only delays the block. Its egress, OP_TRACE, SCHED_WORDS and
INACT_COUNT are those of the same block without a pause, in decode and in
encode. BLOCK_CYCLES counts the paused cycles too. A block pauses at most once,
because the count only grows. LIMIT 0 never stops, and LIMIT 65 to 127 never
stop either, because a count above 64 ends the block with INACT_LIMIT as in
the base revision. The inactivations of the final sweep, when no row of degree
2 or more is left, never stop the block (a sweep is not a pick). The
specification gives the cycle-level function in its section on the ECO
revision.

8.2 Registers
-------------

The fields of CTRL, STATUS.PAUSED and the interrupt of the ECO revision are
given in the next table. Every other register and field is that of section 4.

========  =====  ============  ======  =====  =================================================================
Register  Bits   Field         Access  Reset  Function
========  =====  ============  ======  =====  =================================================================
CTRL      0      MODE          RW      0      0 decode, 1 encode
CTRL      1      DONE_IE       RW      0      Enables IRQ_STATUS.DONE onto ``irq``
CTRL      2      ERROR_IE      RW      0      Enables IRQ_STATUS.ERROR onto ``irq``
CTRL      14:8   LIMIT         RW      0      Inactivation count that stops the selection, captured at START, 0 never stops
CTRL      16     CONTINUE      WO      0      Write 1 to resume a stopped selection, reads 0
CTRL      17     LIMIT_FLAG    RW1C    0      Set by the rising edge of STATUS.PAUSED, cleared by writing 1
CTRL      18     LIMIT_IE      RW      0      Enables LIMIT_FLAG onto ``irq``
STATUS    2      PAUSED        RO      0      The selection is stopped at LIMIT and every picked row is complete
========  =====  ============  ======  =====  =================================================================

``irq`` is high while IRQ_STATUS & {ERROR_IE, DONE_IE} is not zero or
LIMIT_FLAG and LIMIT_IE are both set. LIMIT_FLAG and STATUS.PAUSED rise at the
same ``clk_fab`` edge, so a STATUS read that shows PAUSED finds LIMIT_FLAG set
unless firmware has cleared it since. After a CONTINUE write, STATUS.PAUSED
reads 0 in transfers whose address phase falls on the eighth ``clk_fab`` edge
after the edge that ends the write's data phase, or later. LIMIT_FLAG stays set until it is cleared, and clearing it while the
block is still paused leaves it clear.

8.3 Requests that meet
----------------------

The outcome wherever a request of the ECO revision meets another is given in
the next table. Where the order is free, every allowed outcome is listed. The
cases of section 7 hold unchanged.

==============================================  ==========================================================================
Case                                            Outcome
==============================================  ==========================================================================
CONTINUE while no stop has been taken           No effect, and nothing is kept. A later stop pauses as usual
CONTINUE written while STATUS.PAUSED reads 0,   The order is free. Either the CONTINUE reaches the core before the stop
just before or after a stop                     and has no effect (the block then pauses), or it releases the stop. A
                                                released stop may show PAUSED for a few cycles or not at all, so
                                                LIMIT_FLAG may stay clear. The block's outputs are the same in every case
CONTINUE reaching the core in the cycle of a    The stop wins, the CONTINUE is dropped, and the block pauses until the
new stop                                        next CONTINUE
CONTINUE while paused                           Selection resumes, STATUS.PAUSED falls, LIMIT_FLAG keeps its value
A second CONTINUE after the one that resumed    No effect, the block does not pause again
CONTINUE while CORE_IN_RESET reads 1            Dropped, including the writes on the first three ``clk_fab`` edges after
                                                a fabric reset
LIMIT_FLAG clear meeting a new rising edge      The new edge wins and the flag stays set
of PAUSED
LIMIT_FLAG clear and CONTINUE in one write      Both take effect. The flag is cleared and the block resumes
LIMIT write while busy or paused                Taken into CTRL. The running block keeps the LIMIT captured at its START,
                                                and the new value applies from the next START
START while paused                              ERROR, the block stays paused
FLUSH_DONE while paused                         ERROR, the block stays paused
An error raised by a row picked before the      The block ends with the error as in the base revision. PAUSED falls in
stop (INACT_LIMIT at LIMIT 64,                  the core cycle in which ERROR rises, or never rises, and LIMIT_FLAG is
SCHED_OVERFLOW)                                 set only if PAUSED was seen high
Fabric reset while paused                       CTRL returns to its reset value (LIMIT 0, LIMIT_FLAG and LIMIT_IE clear)
                                                and ``irq`` is low. The block stays paused with the LIMIT it captured.
                                                STATUS.PAUSED and LIMIT_FLAG read 1 again from the fourth ``clk_fab`` edge
                                                after the release, and ``irq`` rises only once LIMIT_IE is written 1
Fabric reset meeting a CONTINUE write           The write gets no response. The CONTINUE is taken or dropped, never
                                                twice, and STATUS.PAUSED after the reset shows which. The order is free
Core reset while paused                         The block ends without a flag, as in section 6. PAUSED falls, the core
                                                is FLUSHING afterwards, and LIMIT_FLAG keeps its value
Both resets while paused                        Whole block reset, FLUSHING afterwards, LIMIT_FLAG clear
LIMIT_FLAG event meeting a DONE or ERROR        Each flag is set on its own, in the same cycle if needed
event
==============================================  ==========================================================================

8.4 Firmware
------------

The differences that firmware sees between the revisions are given in the
next table. ID reads the same in both. Firmware tells them apart by writing
CTRL with LIMIT_IE set and reading the bit back, which reads 1 only in the ECO
revision.

==============================  ==================================  ===============================================
Item                            Base revision                       ECO revision
==============================  ==================================  ===============================================
CTRL.LIMIT                      Storage, no effect                  Stop at the inactivation count, captured at START
CTRL bits 16 to 18              Read 0, writes ignored              CONTINUE, LIMIT_FLAG and LIMIT_IE
STATUS.PAUSED                   Always 0                            Selection stopped at LIMIT
``irq``                         DONE and ERROR                      DONE, ERROR and LIMIT_FLAG
More than 64 inactivated        INACT_LIMIT                         INACT_LIMIT
columns
Blocks with LIMIT 0             Run to their end                    Run to their end, cycle for cycle as the base
==============================  ==================================  ===============================================

Firmware written for the base revision runs unchanged on the ECO revision if
it writes LIMIT as 0 and bits 16 to 18 as 0. Firmware written for the ECO
revision runs on the base revision, where no block pauses and no LIMIT_FLAG is
raised. Firmware that uses the stop should write CONTINUE only after it has
seen STATUS.PAUSED or LIMIT_FLAG at 1, and should clear the flag in the same
write. A fabric reset clears LIMIT_IE, so firmware that resets the bus while a
block may be paused must set LIMIT_IE again.

9 Metal-only revision
=====================

9.1 Bus errors
--------------

The metal-only revision (``nitratine_fcd_meco``) is made from the ECO
revision with spare cells and metal alone. It has the ports, the streams, the
limit stop and the registers of the ECO revision, and it answers a transfer
that no register can serve with ERROR. A transfer is refused when one of the
following holds in its address phase:

* its offset lies from 0x38 to 0xFC, outside the register map;
* it is a write to a read-only register (ID, STATUS, INACT_COUNT,
  SCHED_WORDS, OP_TRACE or BLOCK_CYCLES).

A refused transfer gets the two-cycle ERROR response of section 4.2 and
changes no register. A refused read returns 0 in both cycles. Reads of the
read-only registers complete with OKAY as before, and CMD still reads 0 with
OKAY. A refused transfer sets IRQ_STATUS.BUS_ERROR, whatever its HSIZE. A
transfer that these rules accept but whose size is not a word gets ERROR as
in section 4.2 and leaves BUS_ERROR as it is. IDLE and BUSY transfers get a
zero-wait OKAY at every offset.

The block decodes only the eight address bits on ``ahb_haddr``, so the
system's address decoder must assert ``ahb_hsel`` for exactly the block's
256-byte window. A wider window would alias the map, and a stray write at
base + 0x108, for example, would reach CMD with OKAY.

9.2 Registers
-------------

The registers and fields that differ from the ECO revision are given in the
next table. Every other register and field is that of sections 4 and 8.

==========  =====  ============  ======  ===========  ===========================================================
Register    Bits   Field         Access  Reset        Function
==========  =====  ============  ======  ===========  ===========================================================
ID          31:0   ID            RO      0x4E46_0101  Block identification, the low byte counts metal-only revisions
CTRL        3      BUS_ERROR_IE  RW      0            Enables IRQ_STATUS.BUS_ERROR onto ``irq``
IRQ_STATUS  2      BUS_ERROR     RW1C    0            Set by every refused transfer, cleared by writing 1
==========  =====  ============  ======  ===========  ===========================================================

BUS_ERROR is set at the ``clk_fab`` edge that ends the refused transfer's
address phase, so it reads 1 from the first cycle of the ERROR response. It
stays set until firmware writes 1 to it. ``irq`` is high while IRQ_STATUS &
{BUS_ERROR_IE, ERROR_IE, DONE_IE} is not zero or LIMIT_FLAG and LIMIT_IE are
both set, and it rises at the same edge as BUS_ERROR when BUS_ERROR_IE is 1.
A fabric reset clears BUS_ERROR and BUS_ERROR_IE. A core reset leaves both as
they are.

9.3 Requests that meet
----------------------

The outcome wherever a request of the metal-only revision meets another is
given in the next table. The cases of sections 7 and 8.3 hold unchanged.

==============================================  ==========================================================================
Case                                            Outcome
==============================================  ==========================================================================
BUS_ERROR clear meeting a refused transfer      The event wins and the flag stays set. This is the case where the address
                                                phase of the refused transfer falls in the data phase of the IRQ_STATUS
                                                write
BUS_ERROR event meeting a clear of DONE or      The written bits are cleared and BUS_ERROR is set
ERROR
BUS_ERROR event meeting a DONE, ERROR or        Each flag is set on its own, in the same cycle if needed
LIMIT_FLAG event
Two refused transfers back to back              The second, whose address phase falls in the second cycle of the first's
                                                ERROR, gets its own two-cycle ERROR. BUS_ERROR stays set
Transfer after a refused transfer               Taken as usual when its address phase falls in the second ERROR cycle
Refused transfer just after a fabric reset      Refused and BUS_ERROR set, also on the first ``clk_fab`` edge after the
                                                release
Fabric reset during the ERROR response          The response ends. While ``rst_fab_n`` is low ``ahb_hreadyout`` is high,
                                                ``ahb_hresp`` is OKAY and ``irq`` is low, and after the release
                                                BUS_ERROR and BUS_ERROR_IE read 0
Fabric reset while BUS_ERROR is set             BUS_ERROR and BUS_ERROR_IE clear and ``irq`` falls. Nothing sets the flag
                                                again, since it has no level behind it
Core reset while BUS_ERROR is set               BUS_ERROR keeps its value, and ``irq`` follows it as before
Refused transfer while a block is busy,         Refused as at any other time. The block, the limit stop and the crossing
paused or flushing                              are not affected
==============================================  ==========================================================================

9.4 Firmware
------------

The differences that firmware sees between the three revisions are given in
the next table.

==========================  =====================  ==================================  ===================================
Item                        Base revision          ECO revision                        Metal-only revision
==========================  =====================  ==================================  ===================================
ID                          0x4E46_0100            0x4E46_0100                         0x4E46_0101
CTRL.LIMIT                  Storage, no effect     Stop at the inactivation count      As the ECO revision
CTRL bits 16 to 18          Read 0, writes         CONTINUE, LIMIT_FLAG and LIMIT_IE   As the ECO revision
                            ignored
CTRL bit 3                  Reads 0, writes        Reads 0, writes ignored             BUS_ERROR_IE
                            ignored
IRQ_STATUS bit 2            Reads 0, writes        Reads 0, writes ignored             BUS_ERROR
                            ignored
STATUS.PAUSED               Always 0               Selection stopped at LIMIT          As the ECO revision
Offsets 0x38 to 0xFC        Read 0, writes         Read 0, writes ignored, OKAY        ERROR, no register changes
                            ignored, OKAY
Writes to read-only         Ignored, OKAY          Ignored, OKAY                       ERROR, no register changes
registers
``irq``                     DONE and ERROR         DONE, ERROR and LIMIT_FLAG          DONE, ERROR, LIMIT_FLAG and
                                                                                       BUS_ERROR
==========================  =====================  ==================================  ===================================

Firmware tells the metal-only revision from the other two by the low byte
of ID. Firmware written for the ECO revision runs unchanged on the metal-only
revision if it writes CTRL bit 3 as 0 and never writes a read-only register
or an offset from 0x38 to 0xFC. Such a write now ends with ERROR, which the
bus master may raise as a fault. Firmware that uses BUS_ERROR must clear it
with a write of 1 to IRQ_STATUS bit 2, and a clear of DONE or ERROR that
writes bit 2 as 0 leaves it set. A fabric reset clears BUS_ERROR_IE, so
firmware that resets the bus must set it again.
