===========================
Nitratine-FCD Specification
===========================

1 Design
========

Nitratine-FCD decodes and encodes a systematic binary fountain code of the
raptor kind, with an LDPC and a dense precode. It is the fountain codec of a
satellite IP-multicast terminal, where repair symbols replace repeat requests on
the return link. A source block holds up to 320 symbols of up to 1,024 bytes.
Every symbol is handled as a sequence of sub-symbols of NUM_BANKS x 32 bits,
which is 256 bits at the planned NUM_BANKS of 8.

The block is hardened as one flat level, ``nitratine_fcd``, on IHP SG13G2. It
contains 14 SRAM macros and an estimated 31,000 placed cells. All stream and
decoding logic runs on ``clk_core`` at 118 MHz, and the AHB-Lite register block
runs on ``clk_fab`` at 75 MHz, asynchronous to it. Symbols enter and leave on
64-bit AXI4-Stream ports. The ports and registers are specified in the
interface chapter.

1.1 Units
---------

The block is built from the units below. Every module has its own file.

================  ===============================  ==========================================================
Unit              Module                           Function
================  ===============================  ==========================================================
Ingress           ``fcd_ingress``                  Accepts symbols, taps their IDs and writes 64-bit beats into the banks
Tuple generator   ``fcd_tuple_gen``                Degree and neighbors of a row from its ID, one column per cycle
Scheduler         ``fcd_peel_sched``,              Adjacency, row degrees, degree buckets, ripple queue, inactivated
                  ``fcd_peel_select``              columns, and the solve schedule
Dense solver      ``fcd_dense_solver``             GF(2) elimination of the inactivated columns
Symbol engine     ``fcd_sym_engine``,              Replays the schedule on one sub-symbol set, one XOR-accumulate per cycle
                  ``fcd_bank_slice``               over all banks, and regenerates output symbols
Egress            ``fcd_egress``                   Streams decoded source symbols or repair symbols
Registers         ``fcd_reg_ahb``, ``fcd_cdc``     AHB-Lite registers, interrupt and clock crossing
Sequencer         ``fcd_ctrl``                     Passes, modes, error handling and flushing
================  ===============================  ==========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``fcd_sram_*``,
``fcd_clock_gate``, ``fcd_sync`` and ``fcd_reset_sync``.

1.2 Decode
----------

A decode is started by firmware with the START command, which captures the
configuration registers in the core. The block then runs as follows:

1. Rows 0 to S+H-1 of every bank are zeroed before the pass's ingress, so
   that the constraint rows never hold data from power-up or from the
   previous pass.
2. Pass 0 brings in the first sub-symbol of each of the N received symbols.
   Their IDs go to the tuple generator, which feeds the adjacency build.
3. The scheduler peels, the dense solver eliminates the inactivated columns,
   and the schedule and the column map are written.
4. The symbol engine replays the schedule on the banks, which solves the
   intermediate symbols in place.
5. The engine regenerates source symbols 0 to K-1 from their neighbors and
   sends this pass's beats of each to the egress stream.
6. Every further pass repeats steps 1, 2 (without the adjacency build), 4 and
   5 for the next sub-symbol set. It must carry the same IDs in the same order.
7. BUSY falls and the DONE interrupt flag is set.

1.3 Encode
----------

Encode runs the same sequence with N = K. The n-th ingress symbol is source
symbol n, so its ID is n. Step 5 sends the repair symbols REPAIR_FIRST to
REPAIR_FIRST+REPAIR_COUNT-1 instead of the source symbols. The tuple generator
and the symbol engine are shared between both modes.

2 Code
======

The code is defined in the chapter "Code and schedule", which gives the hash,
the degree table, the LDPC and dense rows, the systematic index of each K and
the schedule rules. Its sizes are given in the next table.

=============  ================================  ===============================================
Name           Value                             Meaning
=============  ================================  ===============================================
K              1 to 320                          source symbols of a block
S(K)           16 up to K = 128, 32 above        LDPC rows
H(K)           10                                dense rows
L(K)           K + S + H, at most 362            columns (intermediate symbols)
N              NUM_RX (decode), K (encode)       received rows, with S + H + N at most 511
I              at most 64                        inactivated columns
LT degree      1 to 7, mean 3.33                 columns of a received row
J(K)           0 to 77                           systematic index of K
ID             16 bits                           symbol ID, 0 to 65,535
SYM_BEATS      1 to 128                          symbol size in 64-bit beats (8 to 1,024 bytes)
=============  ================================  ===============================================

Columns 0 to K-1 are the source symbols, columns K to K+S-1 the LDPC identity
columns and columns K+S to L-1 the dense identity columns. Bank entries (rows)
are numbered 0 to 511. LDPC row s is entry s, dense row h is entry S+h, and
the n-th received symbol is entry S+H+n. Entry 511 is never a row because its
address is the escape code of the schedule.

The LT row of an ID is drawn from a counter-based hash of nine rounds, which
gives the degree and one column per draw. Source IDs (below K) use the
systematic index J(K) as the hash key in both modes, so that encode at every K
is full rank within 64 inactivated columns and the schedule store. Every
source column lies in three LDPC rows. A dense row takes one column from each
of 32 segments of columns 0 to K+S-1, plus its identity column. Dense rows
never reach degree 1, so they stay out of the adjacency lists and out of
peeling and are generated by the tuple generator when the dense submatrix is
built.

3 Schedule
==========

The scheduler writes the operations that the engine replays on each
sub-symbol set. The order of peeling, dense solve, back elimination and back
substitution is defined in the chapter "Code and schedule". The RTL and the
reference model produce the same operation sequence.

3.1 Operations
--------------

An operation is 10 bits wide, with a start bit in bit 9 and a bank entry
address in bits 8 to 0. The encodings are given in the next table.

=========  ============  ==========================================================
Operation  Encoding      Engine action
=========  ============  ==========================================================
START t    {1, t}        Store the open run to its target, then load entry t into the accumulator
XOR a      {0, a}        XOR entry a into the accumulator
MASK       {0, 511}      XOR the dense pivot entry of every set bit of the target's mask, lowest bit first
END        {1, 511}      Store the open run and end the schedule
=========  ============  ==========================================================

A MASK operation follows a START directly. It carries the back substitution of
one pivot row, so that 64-column masks cost one schedule slot instead of up to
64 XOR operations. The scheduler serves each MASK with the addresses of the
dense pivots whose bits are set in that row's mask, which is kept in the row's
adjacency words.

3.2 Word format
---------------

Six operations are packed into every 64-bit schedule word, operation i in bits
10i+9 to 10i, and bits 63 to 60 are zero. Operations fill the words in order
and a run may span words. The word that holds END is the last, and its unused
slots hold {1, 511}. Words 0 to 511 are in schedule store 0 and words 512 to
1,023 in store 1. The store therefore holds 6,144 operations, and a longer
schedule ends the block with SCHED_OVERFLOW.

3.3 Operation trace
-------------------

The trace of a pass is the sequence of executed micro-operations. Each START t
gives the 16-bit element {6'b0, 1'b1, t}, and each XOR a, explicit or expanded
from a MASK, gives {6'b0, 1'b0, a}. MASK and END give no element. OP_TRACE is
the CRC-32 of zlib (reflected polynomial 0xEDB88320, initial value and final
XOR 0xFFFFFFFF) over the elements, each taken as two bytes with the low byte
first. Every pass of a block gives the same value.

4 Symbol engine
===============

The engine keeps one accumulator of one sub-symbol, split into NUM_BANKS/2
bank slices of 64 bits. Each slice holds two banks and their share of the
accumulator. A START or XOR reads one entry from every bank on port A, and a
store writes one entry on port B. A START therefore stores the previous run
and loads the next in the same cycle, and one operation issues per cycle.

The pipeline has the four stages below. Issue to written result takes at most
four cycles.

=====  ===========================  ============================================================
Stage  Name                         Work
=====  ===========================  ============================================================
1      Issue                        Decodes the operation, compares its read address with every store in flight and sets the forward select
2      Slice control register       Registers the address, write enable and forward select once per bank pair, at the banks
3      SRAM read                    Port A read, captured at the macro pins with no logic before the flop
4      Result register and write    XOR into the accumulator, with the forwarded value in place of a stale read, and the port B write of a store
=====  ===========================  ============================================================

Operations on one row issue back to back without a bubble. Every read whose
address matches a store that has not yet been written takes the store's data
from the result register instead of the bank. The forward selects and write
enables fan out from the issue stage to all banks, so each is registered once
per bank pair and no issue-stage flop drives more than one pair channel.

During regeneration the engine XORs the entries map[c] for the columns c of
each output ID, which the scheduler supplies from the tuple generator and the
column map, and sends the accumulator to the egress, one slice per beat.
Regeneration uses no schedule words and no bank writes.

5 Passes
========

A block is carried in P = ceil(SYM_BEATS / NUM_SLICES) passes, where
NUM_SLICES = NUM_BANKS/2. Pass p carries beats p x NUM_SLICES to
min(SYM_BEATS, (p+1) x NUM_SLICES) - 1 of every symbol, which is nb_p beats
per symbol. Only the last pass can be short. Beat j of the n-th symbol of a
pass is written to slice j, entry S+H+n.

Every pass zeroes the constraint rows, receives its beats, replays the
schedule and regenerates the output. The ingress is held off (s_axis_tready
low) outside the receiving step, except while the core is flushing. In pass 0
the IDs are tapped and a CRC-32 of the ID sequence is kept. At the end of
every later pass the CRC must match pass 0's, or the block ends with
ID_MISMATCH.

6 Error statuses
================

A block ends with an error for the causes below. The code is shown in
STATUS.ERROR_CODE and the ERROR interrupt flag is set.

====  ==============  =====================================================================
Code  Name            Cause
====  ==============  =====================================================================
1     CONFIG          A configuration that the core itself rejects (normally refused at START)
2     FRAMING         s_axis_tlast early, or missing on the last beat of a pass
3     ID_MISMATCH     The ID CRC of a pass after pass 0 differs from pass 0's
4     INACT_LIMIT     A pick would take the inactivated column count above 64
5     RANK            Fewer dense pivots than inactivated columns after every remaining row was tried
6     SCHED_OVERFLOW  The schedule is longer than 1,024 words
7     ADJ_OVERFLOW    An adjacency or ripple store is full
====  ==============  =====================================================================

Only the first error of a block is reported, in the order in which the
schedule is built. When INACT_LIMIT is reported, INACT_COUNT reads 64.
ADJ_OVERFLOW is not expected for S + H + N up to 511 with this code, but it is
reported rather than letting a full list corrupt the schedule. After any error
the core is FLUSHING. It accepts and discards ingress beats until firmware
writes FLUSH_DONE, so that beats left over from the failed block never enter
the next one.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are given in the next table. The two functional clocks are
asynchronous to each other.

=============  ===========  =================  ================  ==================
Clock          Period       Setup uncertainty  Hold uncertainty  Enters at
=============  ===========  =================  ================  ==================
``clk_core``   8.474 ns     0.25 ns            50 ps             southwest corner
``clk_fab``    13.333 ns    0.4 ns             50 ps             north edge
=============  ===========  =================  ================  ==================

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV derate on cells
and nets, and hold at the slow and fast corners.

7.2 Modes
---------

Two timing modes are signed off. In ``func``, ``scan_mode`` and ``scan_en`` are
0. In ``shift``, ``scan_mode`` is 1, ``scan_en`` is left free so that shift and
capture paths are both timed, and both clocks run at 40 ns (25 MHz). With
``scan_mode`` at 1, every clock gate is forced on through its test enable and
the core reset synchronizer is bypassed, so that the tester controls both
resets.

7.3 Clock crossing
------------------

Commands, acknowledges and status cross in ``fcd_cdc``. Each transfer uses a
toggle request and acknowledge pair with two-flop synchronizers, and its
payload is held stable in flops that have no reset. The configuration is
captured in the core under the START handshake. STATUS.BUSY, ERROR, PAUSED,
FLUSHING and CORE_IN_RESET cross as synchronized levels, and the interrupt
flags are set in the fabric domain from edges of these levels. The result
values change only while the core is busy and are read through a qualified
crossing, so they are valid whenever BUSY reads 0.

7.4 Resets
----------

``rst_fab_n`` is the AHB bus reset. It is asserted asynchronously and released
synchronously to ``clk_fab``, so the fabric logic uses it directly with
recovery and removal timed, and the first AHB transfer after its release is
taken. ``rst_core_n`` passes ``fcd_reset_sync``, which asserts asynchronously
and releases after two ``clk_core`` edges.

Each domain receives the other domain's reset through a synchronizer and then
clears its own half of every handshake synchronously. Either reset therefore
clears both halves of every handshake, each in its own clock, and no flop is
cleared asynchronously while logic in the other domain reads it. A reset
affects the two domains as follows:

* A core reset alone ends a block in progress without an interrupt.
  ``s_axis_tready`` and ``m_axis_tvalid`` are low while it is asserted. A
  command write that the core has not answered when the fabric domain sees
  the reset gets ERROR. After release the core is idle and FLUSHING, and its
  result values read 0.
* A fabric reset alone returns every register to its reset value and clears the
  interrupt flags and their edge detectors. A block in progress goes on with
  the configuration it captured, and STATUS still shows it as busy. A level
  that is still high after the reset raises its flag again.
* Both resets together reset the whole block. The order in which they are
  released is free, and the core is FLUSHING afterwards.

The minimum length of a reset is set by the other domain, which must see it
and clear its half of each handshake before the reset ends. The reset can
arrive just after a sampling edge, so it takes up to one period to be
sampled, two more edges to leave the synchronizer and one edge to clear the
handshake, which is four periods of the other clock. The longer figure,
rounded up, is used for both resets, as the next table shows.

==============  ===================  ============================  ============
Reset           Seen through         Four periods                  Minimum
==============  ===================  ============================  ============
``rst_core_n``  ``clk_fab``          4 x 13.333 ns = 53.3 ns       55 ns
``rst_fab_n``   ``clk_core``         4 x 8.474 ns = 33.9 ns        55 ns
==============  ===================  ============================  ============

Both resets are therefore held for at least 55 ns, with both clocks running at
their functional periods. The reset tests apply exactly this length.

8 Sizes, margins and cycle budget
=================================

8.1 Derived sizes
-----------------

The sizes below follow from the parameters, the code and the memories. The
workload figures are for K = 320, N = 336 and 256-byte symbols.

===========================  ==========================================  ==========
Size                         Derivation                                  Value
===========================  ==========================================  ==========
Bank slices                  NUM_BANKS / 2                               4
Passes, 256-byte symbols     ceil(32 beats / 4 slices)                   8
Passes, 1,024-byte symbols   ceil(128 beats / 4 slices)                  32
Rows                         512 entries, entry 511 reserved             511
Largest N at K = 320         511 - (32 + 10)                             469
Schedule operations          1,024 words x 6                             6,144
Adjacency list capacity      512 words x 7 columns of 9 bits             3,584
Ingress beats of a pass      N x nb_p = 336 x 4                          1,344
Zeroed rows of a pass        S + H = 32 + 10                             42
===========================  ==========================================  ==========

8.2 Cycle budget
----------------

The throughput target is a 320-symbol block of 256-byte symbols at 5%
overhead (K = 320, N = 336) decoded in 60,000 cycles or fewer, counted from
the first ingress beat to the last egress beat with the egress never held
off. The fixed lines of the budget and the bound of pass 0 leave the replay
and regeneration of each pass the share derived in the next table.

==============================================  ==================================  ==========
Step                                            Derivation                          Cycles
==============================================  ==================================  ==========
Pass 0 ingress, adjacency build, peel, dense    bound                               8,000
Zeroing before passes 1 to 7                    7 x 42                              294
Ingress of passes 1 to 7                        7 x 1,344                           9,408
Replay and regeneration, eight passes           60,000 - 8,000 - 294 - 9,408        42,298
Replay and regeneration, one pass               42,298 / 8                          5,287
Regeneration of one pass (estimate)             320 x 4.53 + 8                      1,458
Replay of one pass                              5,287 - 1,458                       3,829
==============================================  ==================================  ==========

The regeneration of each output symbol takes max(d, nb_p) cycles, because the
engine reads one entry a cycle and sends one beat a cycle. With the degree
table of the code its mean is 4.53 cycles at nb_p = 4, and each pass adds 8
cycles of latency. The replay takes one cycle per executed micro-operation
(MASK expanded) and 6 cycles of pipeline, so the target holds while a pass
executes at most about 3,820 micro-operations. The replay grows with the
inactivated columns, and the model survey states the count up to which the
target holds, which the throughput run reports. A block near 64 columns must
decode correctly but need not meet 60,000 cycles. Every figure of this
section is an estimate until the throughput run has measured it.

8.3 Bank count
--------------

NUM_BANKS sets the sub-symbol width and the pass count, while the total
ingress of 336 x 32 = 10,752 beats does not change with it. The replay and
regeneration of a pass hardly depend on the slice count, so the pass count
sets the total. At the per-pass share above, six banks need 11 passes, whose
replay and regeneration alone take 11 x 5,287 = 58,157 cycles, so they miss
the target. Ten banks need 7 passes and about 54,700 cycles in all. Odd counts
would split beats and bank pairs and are not supported. Of the even counts, 8
and 10 meet the target.

9 Memories
==========

Every macro's read data is registered at its pins with no logic before the
flop, because its clock-to-output time is 6.4 to 6.6 ns at the slow corner.
BIST ports are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and unused
bit masks are tied to ones. The memories are listed in the next table.

=================  ====================================  =====  ==================  ===============================================
Store              Macro                                 Count  Size (um)           Use
=================  ====================================  =====  ==================  ===============================================
Symbol banks       ``RM_IHPSG13_2P_512x32_c2_bm_bist``   8      685.49 x 219.77     32 bits of each sub-symbol per row, read on port A, written on port B
Adjacency lists    ``RM_IHPSG13_1P_512x64_c2_bm_bist``   2      784.48 x 191.34     Row-to-column and column-to-row lists, then the pivot rows' masks
Row-degree store   ``RM_IHPSG13_2P_512x16_c2_bm_bist``   1      402.61 x 219.77     Degree and state of each row, then the column map
Schedule stores    ``RM_IHPSG13_1P_512x64_c2_bm_bist``   2      784.48 x 191.34     1,024 schedule words
Dense submatrix    ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36      One 64-bit row per dense pivot
=================  ====================================  =====  ==================  ===============================================

10 Floorplan
============

10.1 Outline
------------

The core is a 3:2 rectangle whose area gives 53% utilization of cells and
macros. The 14 macros cover 8 x 0.1507 + 4 x 0.1501 + 0.0885 + 0.0505 =
1.945 mm2, and the synthesized cells are estimated at 0.45 mm2. The core is
therefore (1.945 + 0.45) / 0.53 = 4.518 mm2, or about 2,603 by 1,736 um. The
outline is recomputed from the cell area of the first synthesis.

10.2 Regions
------------

The data flow runs from west to east, and the regions follow it. They are
listed in the next table.

=============  =======================  ==================================================================
Region         Place                    Contents
=============  =======================  ==================================================================
Scheduler      west half                Adjacency stores as a facing pair along the north edge, row-degree and dense stores below them, tuple generator, scheduler, selector and dense solver between them
Ingress        west edge, middle        Ingress port logic and ID tap, then a pipelined 64-bit bus to the east
Bank block     east half, upper         Eight banks in two columns of four, with the bank slices in the channels
Engine band    east half, lower         Schedule stores along the south edge, issue stage above them, egress logic at the east edge
Registers      north edge, centre       AHB block, fabric clock tree and crossing logic
=============  =======================  ==================================================================

The scheduler region and the register block are placed at no more than 60%
local density, so that the ECO finds room (section 14).

10.3 Macro placement
--------------------

Macros keep a halo of at least 20 um, channels between facing pins are at
least 110 um wide, and every macro sits 30 um inside the core or flush with
it. Every bank column holds two facing pairs, an upper bank in R0 with its pins
down and a lower bank in MX with its pins up, around a 110 um channel that
holds both banks' slices and one copy of the engine control. The columns are
40 um apart. The bank block is therefore 2 x 685.49 + 40 = 1,411 um wide and
4 x 219.77 + 2 x 110 + 40 = 1,139 um high, which leaves about 537 um of core
height below it for the engine band. The schedule stores are placed in MX with
their pins up, side by side along the south edge, 2 x 784.48 + 40 = 1,609 um
wide. The adjacency stores form a facing pair 2 x 191.34 + 110 = 493 um high
at the north-west corner.

Every SRAM capture flop sits within 100 um of its data pin and shares a clock
leaf with its macro.

10.4 Pins
---------

Every interface has its own edge, as the next table shows.

=======================  ==========================================  =====
Edge                     Ports                                       Pins
=======================  ==========================================  =====
West, middle third       ``s_axis_*``                                91
East, lower half         ``m_axis_*``                                91
North, middle half       ``ahb_*``, ``irq``, ``rst_fab_n``,          85
                         ``clk_fab``
South, west part         ``scan_*``                                  20
South, west corner       ``clk_core``, ``rst_core_n``                2
Total                                                                289
=======================  ==========================================  =====

The scan pins lie west of the schedule stores, and the core clock and reset
pins within 100 um of the southwest corner.

10.5 Power grid
---------------

The grid uses Metal1 rails along the rows, Metal5 straps over the rows and
across the SRAMs' Metal4 supply pins, and TopMetal1 straps and a ring. The
block's supply pins are on TopMetal1. TopMetal2 is left to the chip, whose
straps cross the block at the pitch that the integration notes state, and the
static IR drop of at most 3% on each rail is judged with the supply fed at
those crossings. Signals use Metal1 to Metal5.

10.6 Clock tree
---------------

``clk_core`` enters at the southwest corner, beside the chip's clock pad. A
placed trunk of strong buffers runs to the core centre, and an H-tree from
there feeds eight taps: one for each of the scheduler, ingress, engine band
and register regions, and one for each of the four bank channels. The tree
builder builds the leaves below the taps in clusters of at most 8 sinks, and at
most 6 in the scheduler region and the register block, so that the ECO's new
flops find free slots within the kit's fanout limit of 8. SRAM clock pins hang
on the register tree next to their capture flops. ``clk_fab`` enters on the
north edge beside the AHB pins and feeds the register block, with leaves of at
most 6 sinks.

Insertion delay is at most 3.0 ns and skew at most 0.7 ns, measured by the
project's own script at every corner and mode. The insertion delay is
estimated at about 2.3 ns before the tree is built.

11 Timing budget
================

The slow corner leaves 8.474 - 0.25 = 8.224 ns per ``clk_core`` cycle after
uncertainty, with a 5% derate on cells and nets. A scan flop costs about
0.57 ns of clock-to-output (derated) and 0.35 ns of setup. The budgets of the
critical paths are given in the next table.

==================  ===================================================  ==========
Path                Derivation or condition                              Figure
==================  ===================================================  ==========
SRAM read           8.474 - 6.56 x 1.05 - 0.25                           1.336 ns
Selector loop       6.5 x 1.05 = 6.83 ns derated,                        6.5 ns
                    8.224 - 0.57 - 0.35 - 6.83 = 0.48 ns left for skew
SRAM input hold     slow corner, data pins                               1.07 ns
SRAM input hold     slow corner, address pins                            0.85 ns
SRAM input hold     fast corner                                          0.37 ns
Ingress input       8.474 - 3.4 - 0.25                                   4.824 ns
Egress output       8.474 - 4.2 - 0.25                                   4.024 ns
AHB and irq         13.333 - 6.0 - 0.4                                   6.933 ns
==================  ===================================================  ==========

The SRAM read figure is what remains for wire, the capture flop's setup and
clock skew, which is why the capture flop sits beside the macro on the macro's
own leaf. The selector loop picks the next row from the ripple queue or the
lowest non-empty bucket, issues it and updates the buckets in one cycle. It
starts at registered row state and bucket counters, and its figure is the
logic and wire between them. Every toggling SRAM input is launched from a flop
near the macro and gets about 0.7 ns of delay cells to meet the hold figures,
which the cell estimate counts. The port figures are what remains inside the
block. They count from the mean clock arrival at the port registers, so every
port is driven from or captured by a register near its edge. The block is
hardened as one level, so no path crosses a hierarchy boundary inside it.

12 Scan
=======

Scan uses eight chains on ``clk_core`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``clk_fab`` (``scan_in[8]`` to ``scan_out[8]``).
Each chain stays within one clock domain, is stitched by location, and never
ends on the first stage of a synchronizer. Scan flops and clock gates are in
the netlist before placement. In the RTL the scan outputs are tied to 0 and
scan insertion connects them.

13 Verification
===============

A reference model in Python gives the operation schedule, the operation counts
and the decoded output, and writes the test vectors. The self-checking
testbench reads them, compares every egress beat and the operation trace with
the model, and prints ``FIGURE decode_cycles N`` from its throughput run. The
first scheduler that passes the testbench is frozen as the reference, and the
restructured selector is compared with it by a formal proof bounded at 24
cycles from reset, as well as by identical traces in the full testbench.

14 ECO readiness
================

The base revision reserves everything that the ECO revision
(``nitratine_fcd_eco``) needs, so that the ECO adds or moves at most 400 cells
and keeps macros, pins, grid and clock buffers fixed.

* CTRL.LIMIT (bits 14 to 8) is read-write storage with no effect in the base
  revision, where the inactivation limit is fixed at 64. It is captured at
  START with the rest of the configuration.
* CTRL bits 16 (CONTINUE), 17 (LIMIT_FLAG) and 18 (LIMIT_IE) are reserved and
  read as zero in the base revision.
* The core's paused state crosses as a level, STATUS.PAUSED, which is 0 in the
  base revision.
* The scheduler region and the register block keep the local density of
  section 10.2 and the leaf size of section 10.6. A project script counts the
  free leaf slots within 50 um of the ECO sites on the base database, and it
  must find at least 12 on ``clk_core`` and 4 on ``clk_fab``.

In the ECO revision the selector stops after a pick when the old count is
below LIMIT and the new count is at or above it (old < LIMIT <= new). The
picked row is completed first, with its forward substitution and its walk, so
a pick that inactivates two columns and jumps past the limit still stops. A
LIMIT of 0 never stops. The stop condition comes from a register and enters
the selector loop through one gate at the issue.

While stopped, the core holds PAUSED high. LIMIT_FLAG is sticky and is set in
the fabric domain by the rising edge of the synchronized PAUSED level. A fabric
reset clears that edge detector, so a pause still in progress raises the flag
again. LIMIT_FLAG with LIMIT_IE drives ``irq``, and writing 1 to CONTINUE
resumes selection. The ECO's new flops (about 15, including the core copy of
LIMIT that synthesis removes from the base revision) join existing clock
leaves and scan chains. The ECO revision is signed off on its own
configuration with the same limits.
