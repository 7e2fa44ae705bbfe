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
contains 14 SRAM macros and, in run place-0927, 64,104 placed standard cells
(section 8.4). All stream and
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
                  ``fcd_peel_select``,             columns, and the solve schedule, with the address service that feeds
                  ``fcd_peel_front``,              the engine during replay and regeneration
                  ``fcd_peel_ldpc``,
                  ``fcd_peel_ripple``,
                  ``fcd_peel_walk``,
                  ``fcd_peel_writer``,
                  ``fcd_peel_service``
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

1. Rows 0 to S+H-1 of every bank are zeroed while the pass's ingress runs,
   in the bank write cycles that the ingress leaves idle, so that the
   constraint rows never hold data from power-up or from the previous pass.
   The replay of the pass waits until the zeroing has finished.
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

Every pass zeroes the constraint rows while it receives its beats, then
replays the schedule and regenerates the output. The ingress is held off
(s_axis_tready low) outside the receiving step, except while the core is
flushing. In pass 0 the IDs are tapped and their CRC is kept, the CRC-32 of
zlib over the IDs, each taken as two bytes with the low byte first. At the end
of every later pass the CRC must match pass 0's, or the block ends with
ID_MISMATCH. A different sequence with the same CRC is not found.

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
7     ADJ_OVERFLOW    The column lists of the adjacency store are full
====  ==============  =====================================================================

Only the first error of a block is reported, in the order in which the
schedule is built. When INACT_LIMIT is reported, INACT_COUNT reads 64. After
any error the core is FLUSHING. It accepts and discards ingress beats until
firmware writes FLUSH_DONE, so that beats left over from the failed block
never enter the next one.

The column lists hold the received rows. Column c takes ceil(r/6) words for
its r received rows, the first at its head, and the block ends with
ADJ_OVERFLOW when the words beyond the heads would exceed 460 - L (98 at
K = 320). Random ID sets fit up to N = 469. Sets biased to high degrees can
overflow from about N = 370. The reference model completes such a block.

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
values change only while a command or block is in progress and in the first
cycle after a core reset, and they hold their values while the core reset is
asserted. The fabric takes them through a qualified crossing once the
synchronized BUSY, core reset and command handshake have cleared, so they are
valid whenever BUSY and CORE_IN_RESET both read 0.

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
* A fabric reset alone returns every register to its reset value, except
  STATUS.ERROR_CODE and the result registers, which the core holds, and clears
  the interrupt flags and their edge detectors. A block in progress goes on with
  the configuration it captured, and STATUS still shows it as busy. A level
  that is still high after the reset raises its flag again. For a few
  ``clk_fab`` cycles after the release the synchronizers refill and the core
  reads as in reset, as the interface chapter gives in its Resets section.
* Both resets together reset the whole block. The order in which they are
  released is free, and the core is FLUSHING afterwards.

The minimum length of a reset is set by the other domain, which must see it
and clear its half of each handshake before the reset ends. The reset can
arrive just after a sampling edge, so it takes up to one period to be
sampled, two more edges to leave the synchronizer and one edge to clear the
handshake. The conditions are given in the next table.

==============  ==========================================================  ===================================
Reset           Condition                                                   Length
==============  ==========================================================  ===================================
``rst_core_n``  The fabric sees the reset and clears its request before     4 x 13.333 = 53.3 ns
                the core's request synchronizer samples again
``rst_core_n``  The fabric sees the reset before the core clears its        3 x 13.333 - 8.474 = 31.5 ns
                results in the first cycle after the release
``rst_fab_n``   The core sees the reset and clears its acknowledge and      4 x 8.474 = 33.9 ns
                request-seen state
``rst_fab_n``   The old request leaves the core's three-stage request path  3 x 8.474 = 25.4 ns
==============  ==========================================================  ===================================

The longest figure, four ``clk_fab`` periods, is rounded up and used for
both resets. Both resets are therefore held for at least 55 ns, with both
clocks running at their functional periods. The reset tests apply exactly
this length.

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
off. Zeroing runs beside the ingress and takes no cycles of its own. The
fixed lines of the budget and the bound of pass 0 leave the replay and
regeneration of each pass the share derived in the next table.

==============================================  ==================================  ==========
Step                                            Derivation                          Cycles
==============================================  ==================================  ==========
Pass 0 ingress, adjacency build, peel, dense    bound                               8,000
Ingress of passes 1 to 7                        7 x 1,344                           9,408
Replay and regeneration, eight passes           60,000 - 8,000 - 9,408              42,592
Replay and regeneration, one pass               42,592 / 8                          5,324
Regeneration of one pass (estimate)             320 x 4.53 + 8                      1,458
Replay of one pass                              5,324 - 1,458                       3,866
==============================================  ==================================  ==========

The regeneration of each output symbol takes max(d, nb_p) cycles, because the
engine reads one entry a cycle and sends one beat a cycle. With the degree
table of the code its mean is 4.53 cycles at nb_p = 4, and each pass adds 8
cycles of latency. The replay takes one cycle per executed micro-operation
(MASK expanded) and 6 cycles of pipeline, so the target holds while a pass
executes at most about 3,860 micro-operations. The replay grows with the
inactivated columns, and the slowest blocks of the workload miss the target.
The 1,000 throughput blocks of the model survey (``python3 model/survey.py
all --seeds 1000``) were each decoded on the RTL by ``make throughput-survey``
(run survey-2123), and 5 of them (0.5%) took more than 60,000 cycles. The
slowest took 61,875 cycles (seed 499, 18 inactivated columns, 4,015
micro-operations a pass), and four blocks with 16 inactivated columns took
60,143 to 60,691 cycles. Every other block met the target, the mean was 55,355
cycles, and the RTL ran 591 cycles above the model's estimate on average. A
block near 64 columns whose column lists fit must decode correctly and takes
about 110,000 cycles.

The bench run ``+test=workload +seed=1`` decodes the typical block of survey seed
0 (11 inactivated columns) and then the block of seed 499. It prints the slower
as ``FIGURE decode_cycles`` and the typical one as ``FIGURE
decode_cycles_typical``. Each count runs from the cycle of the first ingress
beat to the cycle of the last egress beat. Run bench-2132 measured 55,006 and
61,875 cycles, against the model's estimates of 54,514 and 60,739 cycles, with
the per-pass lines of the next table. Ingress counts from the first to the
last beat of a pass, solve from the last ingress beat to the first egress
beat, and egress from the first to the last egress beat.

=========  ======  ================  ================  ================
Block      Pass    Ingress (cycles)  Solve (cycles)    Egress (cycles)
=========  ======  ================  ================  ================
Seed 0     0       1,669             9,118             1,442
Seed 0     1 to 7  1,343             3,323             1,442
Seed 499   0       1,669             10,821            1,442
Seed 499   1 to 7  1,343             4,061             1,442
=========  ======  ================  ================  ================

The ingress of pass 0 takes 1,669 cycles for its 1,344 beats, because the
adjacency build holds it back. Ingress, build, peeling and dense solve of
pass 0 take about 7,460 cycles for seed 0 and 8,430 for seed 499, against the
bound of 8,000. The run record "Throughput of the decoder" (section 4)
compares the runs before and after the pipelined address service.

8.3 Bank count
--------------

NUM_BANKS sets the sub-symbol width and the pass count, while the total
ingress of 336 x 32 = 10,752 beats does not change with it. The replay and
regeneration of a pass hardly depend on the slice count, so the pass count
sets the total. The model's cycle estimate of the throughput block and the
synthesized logic cells of one RTL snapshot (ABC buffers and macros not
counted) are given for each even count in the next table.

=====  ======  ===============  ====================
Banks  Passes  Cycles (model)   Logic cells (synth)
=====  ======  ===============  ====================
6      11      66,448           45,118
8      8       54,514           46,288
10     7       50,542           47,547
=====  ======  ===============  ====================

Six banks miss the target. Odd counts would split beats and bank pairs and
are not supported. The logic hardly grows with the bank count, so no even
count comes near the requirements' estimate of about 31,000 cells. Ten banks
would not fit the macro placement of section 10.3. One bank column would then
hold three facing pairs, 3 x (2 x 219.77 + 110) + 2 x 40 = 1,729 um, and with
the insets, the schedule stores and their halos the core would need to be
about 2,020 um tall. A 3:2 outline at 53% of the ten-bank cells is estimated at about
1,990 um. Eight banks are therefore kept.

8.4 Size
--------

The planned size is 53,000 logic cells (buffers, delay cells and ties aside,
as sign-off counts them), and sign-off allows 1.5 times that. The figure is
the synthesized size at NUM_BANKS = 8 at RTL freeze, rounded up. The
requirements' estimate of about 31,000 cells held at no even bank count
(section 8.3), so the locked limits take the synthesized size instead.

Run synth-0037 synthesizes the block to 51,972 logic cells and 9,988 flops.
Synthesis keeps every register under its RTL name and drops the flops that
nothing reads, except the ECO spare of section 14. Each unit's share is given
in the next table. Flops are counted by instance name in the flat netlist,
and every other logic cell is given to the unit that holds most of its
loads, traced back from the flops, macros and ports
(``scripts/unit_cells.py``).

========================================  ===========  ======
Unit                                      Logic cells  Flops
========================================  ===========  ======
Ingress                                   2,127        534
Tuple generator                           4,900        653
Scheduler, peeling front                  8,327        1,302
Scheduler, selector                       2,112        230
Scheduler, ripple queue                   1,561        266
Scheduler, column walk                    6,136        957
Scheduler, schedule writer                977          173
Scheduler, address service                2,149        344
Dense solver                              3,957        466
Scheduler, phases and stores              10,321       2,003
Bank slice 0                              1,065        399
Bank slice 1                              981          399
Bank slice 2                              977          399
Bank slice 3                              990          399
Symbol engine, issue and schedule stores  3,461        811
Egress                                    343          164
Core control                              901          219
Registers                                 468          88
Crossings                                 219          182
Total                                     51,972       9,988
========================================  ===========  ======

The scheduler and the dense solver hold 35,540 logic cells and 5,741 flops,
about two thirds of the block. Every flop of the kit has a reset pin, so each flop
without a reset ties its pin high. The flow shares those tie cells among up
to eight nearby flops, which left 4,792 tie cells in run place-0927 (9,313 in
run place-0150, one for each tied pin).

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

The outline was fixed at RTL freeze and is the same on every run. Its
figures come from run signoff-1951, a whole run on the frozen RTL with the
register names kept in synthesis, where the synthesized cells took 1,086,390 um2 and the 14 macros
1,944,581 um2. Flops were counted at the area of their scan versions and each
tie cell once for every pin it holds. A 3:2 core at 53% utilization is then
(1.086 + 1.945) / 0.53 = 5.72 mm2, or 2,928.96 by 1,954.26 um on the site and
row grid. Margins of 17.76 um (37 sites) on the sides and 18.90 um (5 rows) at
the top and bottom hold the ring, so the die is 2,964.48 by 1,992.06 um, or
5,905,422 um2 against the limit of 5,906,000 um2. The starting utilization was
52.88% in run signoff-1951.

The flow no longer derives the outline from the synthesized area. It sets
the core and the die as constants and reports the utilization that the
synthesized cells give in them, and the floorplan check fails on any other
outline or on a die over the limit.

10.2 Regions
------------

The data flow runs from west to east, and the regions follow it. They are
listed in the next table.

=============  =======================  ==================================================================
Region         Place                    Contents
=============  =======================  ==================================================================
Scheduler      west half                Adjacency stores as a facing pair at the north edge, dense store below them, row-degree store facing it from below, tuple generator, scheduler, selector and dense solver between the two
Ingress        west edge, middle        Ingress port logic and ID tap, then a pipelined 64-bit bus to the east
Bank block     east half, upper         Eight banks in two columns of two facing pairs, with the bank slices in the channels
Engine band    east half, lower         Schedule stores along the south edge at the east end, issue stage above them, egress logic at the east edge
Registers      north edge               AHB block, fabric clock tree and crossing logic, in the gap between the adjacency stores and the bank block
=============  =======================  ==================================================================

The flow places the block at a target density of 0.60, so that the ECO finds
room (section 14). The register block is held at its pins during global
placement (section 10.8).

10.3 Macro placement
--------------------

Every SRAM has its signal pins on its bottom edge, on Metal2, so a macro in R0
has its pins down and one in MX its pins up. Macros keep a halo of 20 um,
channels between facing pins are at least 110 um wide (150 um in the bank
block), and every macro sits 30 um inside the core. The stores are placed as given in the next table.

=================  ===========  ====================================================================
Store              Orientation  Place
=================  ===========  ====================================================================
Symbol banks       R0 and MX    Two columns 120 um apart at the east side, each of two facing pairs 40 um apart
Schedule stores    MX           Side by side, 40 um apart, along the south edge at the east end
Adjacency stores   R0 over MX   Facing pair at the north of the west half
Dense submatrix    R0           40 um below the adjacency stores
Row-degree store   MX           Below the dense store and facing it, its top edge level with the lower edge of the bank block
=================  ===========  ====================================================================

In every bank pair the upper bank is in R0 and the lower bank in MX, around a
150 um channel that holds both banks' slices and one copy of the engine
control. At 110 um, the plan's minimum, the slices filled the channel's 70 um
of rows to about 0.8 after the clock tree and spilled out of its west end,
where global route overflowed (run grt-0945). The SRAMs' supply pins and
obstructions cover each macro, so no wire crosses a bank upright, and the gap
between the two columns is widened to a 120 um street, kept free of cells
beside the banks, for the wires between the engine band and the channels.
The bank block is therefore 2 x 685.49 + 120 = 1,491 um wide and
4 x 219.77 + 2 x 150 + 40 = 1,219 um high. The schedule stores are
2 x 784.48 + 40 = 1,609 um wide. The adjacency stores are
2 x 191.34 + 110 = 493 um high. The ingress pins sit between the two bank
pairs' heights, as far as the middle third of the west edge allows, so that
the ingress bus divides into both channels.

Every SRAM capture flop sits within 100 um of its data pin and shares a clock
leaf with its macro, and every flop that launches a toggling SRAM input sits
within 100 um of the pins that it drives. The flow finds these flops by
tracing each macro's data outputs forward and its other inputs back through
buffers and inverters (``flow/sram_flops.tcl``). Before the first global
placement each flop is put on the free site nearest the middle of its pins
and fixed there, so that both global placements draw its logic toward the
macro and the scan chains are stitched with the flop in place. After the
second global placement the flops are released and move only by
legalization. A flop whose pins lie more than 260 um apart is left to the
placer, since no site is within 100 um of all of them. ``make sram-flops``
lists the ten worst flop-to-pin distances of a database (``SRAM_FLOPS_ODB``,
by default the final one) and fails when one exceeds 100 um or a toggling
input has no launch flop.

In run grt-0103 the 593 capture flops lie within 52 um of their pins at
global route, and 629 of the 705 launch flops within 100 um of every pin that
they drive. The other 76 are listed in the next table.

========================================================  =====  ======================================================  ============
Flops                                                     Count  Pins                                                    Span
========================================================  =====  ======================================================  ============
``store_addr``, ``store_wdata``, ``store_write``          70     Address, data and write enable of both schedule stores  825 um
``list_rest``                                             1      55 bit-mask pins of the row list                        762 um
``a_mask[3]``, ``b_mask[3]``                              2      9 bit-mask pins each, row-degree store                  243, 272 um
``cols_group[1]``, ``cols_group[3]``, ``store_lanes[3]``  3      9 or 10 bit-mask pins, column list and dense store      90 to 155 um
========================================================  =====  ======================================================  ============

The first 73 would need a copy for every group of pins, which the netlist
does not have. The last three sit at the middle of their pins, 102 to 127 um
from the farthest, because the halo and the rows in front of the macro add
25 um or more to half the span. The check fails on all 76.

The release builds (runs signoff-1551 and signoff-2325) keep 203 launch
pairs over 100 um and seven read enables formed by gates in the wrappers.
An RTL change that gives each macro its own launch flops and mask copies
and loads every read enable into a flop was proved equal to the frozen RTL
at every macro pin and passed the bench, but its copies inside the bank
channels overflowed global route at the channels' ends (run record
"SRAM launch-flop copies"). It is not part of the design, and the check's
miss is listed as open.

After routing, in run route-0350, the capture flops stay within 68.2 um of
their pins and no SRAM output is over its capacitance limit, against 13 in
run route-2128. The launch side has 206 flop-to-pin pairs over 100 um (worst
1,054.7 um), because repair and legalization after the release move the
flops that the placer holds. Twelve SRAM inputs remain 2 to 53 ps over the
slew limit, and the address flops of the column list, held at the macro, end
the three paths that miss setup (section 11).

The read enables of the adjacency lists, the dense store, both ports of the
row-degree store and the schedule stores (7 pins) come from a gate, not from
a flop, and the check lists them too.

10.4 Pins
---------

Every interface has its own edge, as the next table shows. Pins on the west
and east edges are on Metal3, and pins on the north and south edges on
Metal2.

=======================  =============================================================  =====
Edge                     Ports                                                          Pins
=======================  =============================================================  =====
West, 300 um centred on  ``s_axis_*``                                                   91
the middle
East, between the        ``m_axis_*``                                                   91
schedule stores and
the bank block
North, between the       ``ahb_*``, ``irq``, ``rst_fab_n``, ``clk_fab``                 85
adjacency stores and
the bank block
South, 20 to 60 um from  ``clk_core``, ``rst_core_n``                                   2
the west corner
South, from 80 um to     ``scan_*``                                                     20
the schedule stores
Total                                                                                   289
=======================  =============================================================  =====

The east, north and south regions stay 20 um clear of the macros that bound
them. In run place-0150 the egress pins lie from 260 to 741 um and the fabric
pins from 852 to 1,425 um along their edges.

10.5 Power grid
---------------

The grid is built from the layers in the next table. The block's supply pins
are on TopMetal1.

==================  =====================  ================================================================
Layer               Shape                  Use
==================  =====================  ================================================================
Metal1              0.44 um rails          Along every row
Metal5              1.60 um straps,        Along the rows, each strap midway between two rails, VDD first
                    75.6 um pitch          at 43.47 um
TopMetal1           2.20 um straps,        Across the rows, joined to Metal1 and Metal5 at every crossing
                    75.6 um pitch
Metal5, TopMetal1   5.0 um ring,           Level sides on Metal5 and upright sides on TopMetal1, 4.5 um
                    2.0 um spacing         outside the core
Metal5              2.0 um stripes,        Over every SRAM, across its Metal4 supply pins and up to the
                    25 um pitch            TopMetal1 straps
==================  =====================  ================================================================

The Metal5 straps meet the rails only through the rails' via stacks at the
TopMetal1 crossings. A via array along a strap over its own rail would leave a
wall on Metal2 to Metal4 under every strap, two every 75.6 um, which upright
wires cannot cross (run record "Placement repair, scan controls, tie cells and
the grid", section 5).

TopMetal2 is left to the chip, whose straps cross the block at the pitch that
the integration notes state, and the static IR drop of at most 3% on each
rail is judged with the supply fed at those crossings. The feed points are
generated from the floorplan's TopMetal1 straps, one for each crossing with a
VDD strap of the chip at 25 um plus multiples of 100 um above the lower edge
and with a VSS strap 50 um above each of those (820 points on each
rail at the current floorplan). Signals use Metal1 to
Metal5, and the router uses Metal2 to Metal5.

10.6 Clock tree
---------------

``clk_core`` enters at the southwest corner, beside the chip's clock pad. An
entry buffer and a trunk of ``sg13g2_buf_16`` no more than 960 um apart run
to the core centre (``flow/clock_tree.tcl``), in three stages over the
2,448 um from the pin. The last trunk stage drives one buffer for each
quadrant of the taps and one for each quadrant of the clock gates, eight at
most. From these the H-tree grows to the taps and to the gates' clock pins.
In each quadrant a group of ends branches at the corner of its box nearest
the centre and splits there in two by direction, so the path from the centre
to every tap and gate is as short as their Manhattan distance. H-tree
buffers stand no more than 840 um apart. A net of the H-tree carries at most
8 loads. A run that would take its net past 1,120 um of wire gets a buffer at
its far end, which leaves the run's first piece on the net above, so the
wire limit does not bound every net (see the end of this section).

Every region has taps of its own. The registers of a region are grouped on a
grid of 400 um squares, a square with more than 150 registers is halved until
no part has more, and a group of fewer than 8 joins the nearest group of its
region within 300 um. Each tap is a buffer at the median of its group. Below
it the registers are clustered by location into leaves of at most 6 on an
``sg13g2_buf_8``, and where a tap has more than 8 leaves they hang on a
middle level of ``sg13g2_buf_16``, so that no clock net drives more than the
kit's fanout limit of 8. The 6-sink leaves meet the limit of the scheduler
region and the register block and leave free slots for the ECO's flops.

A clock gate whose registers fit in one 400 um square, at most 150 of them, is
moved to their median. A gate whose registers spread wider is moved to the
point of their inner box (the 10th to 90th percentile on each side) nearest
the core centre, and its registers get taps of their own on an H-tree grown
from the gate. Either way a ``sg13g2_buf_16`` beside the gate drives its tree,
and the gate's clock pin hangs on the gates' H-tree without a tap, which
offsets part of the gate's own delay.

A gate of ``clk_core`` outside the scheduler whose tap groups lie farther
apart than the branch wire limit (1,120 um) is copied once for each group
instead. Each copy takes every input of the original, test enable included,
and stands at its group's median with its own ``sg13g2_buf_16``, and the
largest group keeps the original. The copies hang on the taps' H-tree. In
run signoff-1813 the send gate and the two egress gates were copied into 14
copies, and the slow insertion fell from 2.875 ns to 2.699 ns and the skew
from 0.833 ns to 0.675 ns against run signoff-1551. The scheduler's gates are
not copied; that is the tree whose ECO was run (run eco-2149). The ECO
stage's change search takes each copy (``<gate>_copy_<n>``) as its original:
it stops unless every copy input reads the original's nets past buffers,
rewires a changed gate input on every copy, and its plan proof checks every
copy input (section 14).

SRAM clock pins are held out of the tree and then join the nearest ungated
register leaf of their capture flops with room, or the nearest leaf with room,
or get a buffer of their own beside the pin (``flow/clock_finish.tcl``). Every
branch is then padded with ``sg13g2_buf_2`` at its input, from the trunk
down, until its latest register reaches the clock's latest arrival. A branch
takes a further buffer only while its lag exceeds three quarters of a
buffer's delay, since nothing below can take back an overshoot. The pads are
then legalized, which moves them off the branch's own site, and the pads
lighten the nets above them, so the padded branches end up late. Each padded
branch therefore gives back pads from the top of its chain, in up to three
passes, until it stands within three quarters of a pad's delay of the latest
branch without pads, less 5% of the pads' delay on its path. The pads took
that much longer on the sign-off's extraction than on the placement
estimates that the balance reads.

The port budgets count from the mean clock arrival of all the clock's
registers, so the port registers must stand near that mean. Port registers
take data from an input or drive an output with no register between. After
the balance the stage routes the design globally once and reads the
arrivals on global-route estimates. A branch whose port registers end more
than 0.4 ns after the mean gives back pads from the top of its chain, as
long as its earliest port register stays within 0.4 ns of the mean, and a
branch whose port registers come more than 0.4 ns early is padded at its
input. On the placement of run signoff-1044 this took three pads off the
egress branches and brought the port skew at global route from 0.968 ns to
0.394 ns at slow (run cts-1427).

The flops that launch SRAM inputs stand at the macro pins (section 10.3), so
their data comes from logic up to 1 mm away, while their outputs reach the
pins with several ns to spare. In run signoff-1443 the column list's
``list_addr`` flops had +0.121 ns of setup at their inputs and +6.6 ns from
their outputs to ``A_ADDR``. After the setup repair the stage therefore
delays the clock of each such flop whose input has less than 0.6 ns of setup
on placement estimates and whose output has at least 2 ns more. The pads go
on the flops' own clock pins, one chain for the flops of a leaf, and add at
most 0.30 ns. On placement estimates these flops lie about 0.3 ns closer to
the clock's latest register than on the sign-off's extraction (signoff-1443:
``list_addr`` 0.20 ns below it on estimates, 0.57 ns at sign-off), so the
chain may take a flop up to 0.15 ns past the latest estimate, which keeps it
inside the extracted spread. Hold repair follows. On the clock stage's
database of signoff-1443 this delayed 16 flops by 0.22 to 0.32 ns and took
``list_addr[8]`` from +0.101 ns to +0.392 ns on placement estimates (run
skew-2016).

``clk_fab`` runs from the north pin to the
register block's tap, and the tree builder grows the leaves below that tap
and below the crossing's two gates, with a buffer every 60 um so that its
roots stay within the fanout limit. The tree builder drives the inner levels
with ``CTS_TREE_BUF`` and the root and every leaf with ``CTS_ROOT_BUF``, both
``sg13g2_buf_8``. Left to its own choice it used ``sg13g2_buf_16`` for all 95
buffers, which filled a quarter of the register block's densest windows.

Insertion delay must be at most 3.0 ns and skew at most 0.7 ns at every
corner and mode, as ``scripts/clock_tree_report.py`` measures from the
registers' arrivals. The tree is built for 2.85 ns at the slow corner, so
that the ECO revision's flops on the same leaves stay within the limit. The
report gives the margin to that target as a figure and fails only on the
limits.

The balance reads placement estimates, and on the extracted routing single
branches come out up to 0.15 ns earlier or later than it read them. A clock
skew stage after routing (``flow/clock_skew.tcl``, ``make skew-stage``)
therefore reads each clock's register arrivals at the slow corner on the
extraction of the routed database, with the sign-off's capacitance scale.
Where a clock's skew exceeds 0.64 ns, it takes one balance pad out of the
chain above the latest registers, where that lowers the latest arrival and
keeps the branch above the latest less 0.64 ns, and it puts
``sg13g2_buf_1`` buffers ahead of the highest branches of at most 400
registers that arrive before that bound and can take the buffers without
passing the latest. A buffer adds 0.105 to 0.113 ns at slow (run
skew-0012). The changed nets are routed again and antennas repaired as
after the routing stage, in up to two rounds, and a last extraction reports.
The stage writes the base's final database anew, and the ECO stage starts
from it. On the base layout of run layout-2118 it took out the pad above
``u_sym_engine.send_lane[29]`` and ``[30]`` and put one buffer ahead of each
of the two scheduler branches of 227 and 76 registers. On its extraction the
slow skew of ``clk_core`` fell from 0.732 ns to 0.634 ns (latest 2.692 to
2.639 ns, earliest 1.960 to 2.006 ns), with setup and hold unchanged at
+0.355 ns and +0.050 ns (run skew-0408). On the sign-off's extraction the
clock tree report read 0.634 ns at slow, 0.395 ns at typical and 0.254 ns
at fast for ``clk_core`` in the base revision, and 0.632 ns at slow in the
ECO and metal-only revisions made from it (run signoff-0436).

The report also splits each arrival by part. Each part is a cell together
with the wire it drives. The trunk includes the entry buffer and the port's
wire, the gates include their ``sg13g2_buf_16`` drivers, the leaves include
the middle level and the tree builder's buffers, and the cuts are the
buffers of the long-wire cut. The split of ``clk_core`` at the slow corner in
the ``func`` mode is given in the next table, for the latest register and as
a mean over the 9,747 register and SRAM clock pins. Run route-2128 is read on
its sign-off's extraction, and runs signoff-1951 (the same tree before
routing) and cts-0131 (the current tree on the same placement) on
global-route estimates.

=========  ======================  ======================  ======================
Part       route-2128, extracted   signoff-1951, global    cts-0131, global
           latest / mean (ns)      latest / mean (ns)      latest / mean (ns)
=========  ======================  ======================  ======================
Trunk      0.681 / 0.683           0.908 / 0.909           0.835 / 0.833
H-tree     0.446 / 0.542           0.346 / 0.512           1.051 / 0.502
Taps       0.145 / 0.158           0.141 / 0.159           0.276 / 0.157
Gates      0.000 / 0.136           0.000 / 0.135           0.638 / 0.135
Leaves     0.127 / 0.247           0.273 / 0.248           0.146 / 0.248
Padding    1.589 / 0.854           1.582 / 0.869           0.000 / 0.686
Cuts       0.000 / 0.057           0.000 / 0.056           0.000 / 0.061
Arrival    2.988 / 2.677           3.250 / 2.888           2.947 / 2.622
=========  ======================  ======================  ======================

In run route-2128 the latest branch without pads, a gated tree of slice 3,
arrived at 2.607 ns, and the padding took the padded branches 0.38 ns past
it. The latest register of run cts-0131 is on that gated tree itself. The
clock figures of the same runs are given in the next table. Both modes give
the same figures.

===============  ======================  ======================  ======================
Corner           route-2128, extracted   signoff-1951, global    cts-0131, global
                 core / fab (ns)         core / fab (ns)         core / fab (ns)
===============  ======================  ======================  ======================
Slow insertion   2.988 / 1.770           3.250 / 1.764           2.947 / 1.753
Slow skew        0.617 / 0.166           0.724 / 0.174           0.617 / 0.176
Typ insertion    1.951 / 1.172           2.327 / 1.208           2.182 / 1.190
Typ skew         0.363 / 0.103           0.504 / 0.108           0.527 / 0.110
Fast insertion   1.381 / 0.822           1.800 / 0.881           1.720 / 0.864
Fast skew        0.276 / 0.067           0.423 / 0.070           0.475 / 0.073
===============  ======================  ======================  ======================

The estimates overstate the extracted insertion, mostly in the trunk, whose
long nets the estimates time on the resistance of the lower layers. On
signoff-1951's tree the placement estimate read 3.227 ns and the global-route
estimate 3.250 ns, against 2.988 ns extracted after routing. Taken as
offsets, these put the slow insertion of cts-0131 at 2.78 ns and 2.68 ns.
Taken register by register, with each register's own difference below the
trunk and the trunk timed on a wire resistance and capacitance that
reproduce its extracted delay (0.596 ns in three stages against 0.673 ns in
four), they put it at 2.87 ns and 2.79 ns, with a skew of at most 0.65 ns.
This second reading carries the routing's scatter of up to 0.2 ns on single
branches twice, once from each run, so it is the pessimistic one. The
figure is settled only by a routed and extracted run.

The routed and extracted runs with the trimmed tree missed both limits. In
run signoff-1044 the slow insertion of ``clk_core`` is 3.305 ns and its skew
1.270 ns (typical skew 0.942 ns, fast 0.727 ns), while ``clk_fab`` stays at
1.988 ns and 0.059 ns. The latest register (``u_sym_engine.send_lane[15]``)
spends 1.156 ns below the send gate and 1.064 ns in pads. The send gate and
the two egress gates spread their registers wider than one square, so their
drivers stand near the core centre and drive the first legs of all four
quadrants on one net of 2,422 to 2,876 um. The H-tree's wire limit does not
bound such a net, because a run that would exceed the limit gets its buffer
at the far end, and a branch point less than 350 um from its parent gets
none (run cts-1142). A balance pad at a far end of such a net takes up to
1 ns at slow. The egress registers arrive 0.75 ns after the mean of the port
registers, which fails the sign-off's port skew of 0.5 ns. Hub buffers below
the drivers, a buffer on a second leg, pads beside the driver and a buffer at
the start of every long run made the tree later or overflowed the channel
between slice 1's banks (runs cts-0825 to cts-1142), and the trim on
global-route estimates read a route with missing signal nets in its second
pass (runs cts-0907 and signoff-1004). The tree of run route-2128 (2.988 ns,
0.617 ns, port skew met) is the last one that met the limits, on the netlist
before unloaded flops were dropped and the SRAM flops were placed at their
pins.

With the port-register trim, run signoff-1551 gives a slow insertion of
2.875 ns and a port skew of 0.275 ns, but a slow skew of 0.833 ns (typical
0.533 ns, fast 0.384 ns). The latest register (``u_egress.skid_data[16]``)
still spends 0.794 ns below its gate and 0.795 ns in pads, and the earliest
(``u_peel_sched.u_select.count[52]``) arrives at 1.847 ns. The copies of the
spread gates described above remove that lag. Run signoff-2325 gives a slow
insertion of 2.699 ns and a skew of 0.675 ns (typical 0.387 ns, fast
0.266 ns), and a port skew of 0.256 ns, so the clock tree meets its limits
at every corner and in both modes.

No register clock pin sees an edge over 81 ps at the typical corner, and no
clock net drives more than 8 loads (run cts-1323). ``scripts/leaf_slots.tcl``
finds 39 free leaf slots on ``clk_core`` within 50 um of the selector's state
register and 12 on ``clk_fab`` within 50 um of the control register's limit
field, against 12 and 4 required (run cts-1323), and run route-2128 found 17
and 17 after routing.

10.7 Routing
------------

Global routing runs on Metal2 to Metal5 with the layer adjustments of
``flow/fastroute.tcl`` (0.45, 0.30, 0.15 and 0.10), which the placer reads
too. Global route itself keeps only 0.25 of Metal3
(``flow/global_route_setup.tcl``), because the mouths of the bank channels
overflowed by one track with the SRAM flops at their pins (runs signoff-0233
and signoff-0309). Setup and hold are then repaired on the
global-route parasitics, because the gated clock branches grow enough on them
to break scan shift hold by up to 0.6 ns. Filler cells go in ahead of
detailed routing, so that the router sees their Metal1 rails from the start.

After detailed routing, ``flow/route_eco.tcl`` repairs the block in rounds.
Each round writes a copy of the database, extracts it in a session of its own,
because extraction drops the router's patches from the database it reads, and
plans the edits in another session on that SPEF (``flow/eco_plan.tcl``).
Each corner reads a copy of the SPEF whose capacitance unit is scaled as the
sign-off scales it (section 11). The plan holds sizing-only setup repair with
a margin of 0.3 ns, a ``buf_4`` or ``buf_8`` after every driver whose net
breaks limits tightened to 2.15 ns and 0.26 pF, the same for SRAM input nets
over 400 um from a weak driver, and the same for every net of a path within
0.1 ns of setup whose load sees an edge over 0.3 ns across more than 100 um.
The last item serves gates that have no stronger variant, such as
``o21ai_1`` and ``a22oi_1``, which sizing cannot help. The
hook replays the plan between incremental global routes, repairs hold with a
margin of 0.05 ns, legalizes only the new and resized cells, removes the wires
of every net whose pins changed or moved and routes them again. Antennas are
then repaired in the same round (``flow/route_edits.tcl``). Up to three rounds
of diodes run first. Every gate that still breaks the rule gets a ``buf_8``
beside it, whose larger gate takes the long run, the changed nets are routed
again, and up to three more rounds of diodes follow. Two rounds are followed
by a third extraction that only reports, and the fillers go back in. Setup
repair with buffering is not used after routing, because it crashed in the
router's pin access, and repair_design is not used there, because it counts
antenna diodes as loads and sized its buffers on wire-load estimates (run
records signoff-1428 and eco-2013).

A diode does not always protect its gate, which is why the buffer follows the
diodes within the round. In run route-2128 the sign-off found one net over the
rule, ``net18650`` to the data pin of the SRAM capture flop
``u_column_list.rdata[25]``, with a Metal3 ratio of 211.43 against 200. Its
driver had been sized from ``buf_4`` to ``buf_8`` in the hook, and the new
route changed Metal3 tracks through a short Metal4 jog, which left 235 um of
Metal3 at the flop with no diffusion below Metal4. The flop's row and the rows
beside it were 93 to 99% full within 25 um of its data pin, so the three
diodes were placed two rows below and 25 to 28 um to the side, and the router
joined them to the net on Metal5. The net stayed over the rule through the
three rounds. That hook planned the buffer for such a gate only in the next
round, and the last round only reports, so the net was left over the rule. The
buffer step was then applied alone to the routed database of run route-2128
(run antenna-0036), and the sign-off's antenna, slack, routing and electrical
checks were run on the result. The figures are compared in the next table.

==============================  ====================  ====================
Item                            route-2128            antenna-0036
==============================  ====================  ====================
Antenna nets                    1 (Metal3, 211.43)    0
Setup at the flop's D, slow     +0.507 ns             +0.400 ns
Setup, worst, slow              +0.068 ns             +0.068 ns
Hold, worst corner              +0.039 ns             +0.039 ns
Routing check                   pass                  pass
==============================  ====================  ====================

The ``buf_8`` was placed 17 um from the flop, and the long net now runs on
Metal5. The SRAM pins over their slew and capacitance limits are unchanged.

10.8 Register block
-------------------

The register block (``u_reg_ahb``) and the fabric side of the crossing are
held at the north edge, in the gap between the halos of the north adjacency
store and the bank block, where the fabric pins are
(``flow/register_region.tcl``). Synthesis is flat, so only registers keep
their RTL names, and the members are found by connection as the next table
gives.

================  ==========================================================================
Member            Rule
================  ==========================================================================
Registers         Every flop and clock gate whose clock traces back to ``clk_fab`` through
                  buffers, inverters and clock gates
Gates             Every other cell whose whole fan-in comes from fabric registers, fabric
                  ports (``ahb_*``, ``irq``, ``rst_fab_n``, ``clk_fab``), the ``clk_core``
                  flops of ``u_cdc``, tie cells or the scan controls, whose whole fan-out
                  ends at fabric registers, fabric ports or the ``clk_core`` flops of
                  ``u_cdc``, and which reaches at least one fabric register or port
================  ==========================================================================

The core side of the crossing touches no fabric register or port of its own,
so it stays with the core logic. The ports are buffered before the members
are found (``DONT_BUFFER_PORTS``, with ``buffer_ports`` in the placement
setup), so that the buffers of the fabric ports are members too.

The box spans the gap (852.5 to 1,405.0 um) and reaches down from the core's
top edge until the members fill it to 0.28. The fill leaves room for repair
and clock buffers and the spare islands within the local density of 0.60
(section 14.7). Before each global placement the members are pulled toward
their connections, spread evenly over the box by recursive bisection in that
order and fixed. A partial blockage at 1% keeps other cells out of the box
and out of the 50 um below it, the reach of the density measure. After the
second placement ``flow/density_release.tcl`` frees the members and the
blockage, so that repair, legalization and the clock tree treat them as any
other cell. A fence region was tried first, but the global placer counted the
fixed area of the whole die against the region's 50,136 um2 and stopped
(GPL-0302, then GPL-0304).

The effect is given in the next table. Run signoff-2325 is the whole build
without the hold, and run grt-1502 is the flow with it, both through global
route. Timing is at the slow corner in the ``func`` mode on placement
estimates of the global-routed database, and the local density is that of
section 14.7. The hold at the AHB inputs falls because the fabric clock
arrives earlier, and it stays met. The setup figure of the whole block is that of
scheduler paths, as the run record grt-1502 gives.

=========================================  ============================  ================================
Item                                       signoff-2325                  grt-1502
=========================================  ============================  ================================
Registers of ``u_reg_ahb``, box            (1,442, 574) to (1,888, 749)  (931, 1,817) to (1,425, 1,973)
Local density, detailed placement          0.759                         0.478
Local density, global route                0.893                         0.522
AHB inputs, setup slack                    +3.47 ns                      +3.46 ns
AHB outputs, setup slack                   +2.59 ns                      +3.24 ns
AHB inputs, hold slack at fast             +0.37 ns                      +0.08 ns
``clk_fab`` latest register                1.888 ns                      1.344 ns
Setup at global route, whole block         -0.06 ns                      -0.27 ns
=========================================  ============================  ================================

After routing (run route-1536, the same flow) the register block stays at
0.522, and every spare is in place on its tie nets.

10.9 Spare cells
----------------

The base revision carries spare cells for a metal-only change
(``flow/spare_islands.tcl``). They are inserted after the second global
placement and legalized with the rest. Every island holds the cells in the
next table, named ``spare_<island>_<kind>_<k>`` with islands numbered from
``i00``.

=========  ====================  =====  ================================================
Kind       Cell                  Count  Pins
=========  ====================  =====  ================================================
``dff``    ``sg13g2_sdfrbpq_1``  2      CLK, D, SCD and SCE tied low, RESET_B tied high
``nand2``  ``sg13g2_nand2_1``    4      Inputs tied low
``nor2``   ``sg13g2_nor2_1``     4      Inputs tied low
``aoi21``  ``sg13g2_a21oi_1``    2      Inputs tied low
``oai21``  ``sg13g2_o21ai_1``    2      Inputs tied low
``mux2``   ``sg13g2_mux2_1``     2      Inputs tied low
``xor2``   ``sg13g2_xor2_1``     2      Inputs tied low
``inv``    ``sg13g2_inv_1``      2      Input tied low
``tielo``  ``sg13g2_tielo``      6      Eight loads each, nets ``spare_<island>_lo_<k>``
``tiehi``  ``sg13g2_tiehi``      1      Nets ``spare_<island>_hi_<k>``
=========  ====================  =====  ================================================

The flop is the register block's own scan flop. Its tied pins keep it off
every clock, scan chain and reset, and the scan checks leave exactly the
listed flops out. Outputs are unconnected. The gates are dont_touch, and the
flops are not, because a dont_touch flop stops the tree builder (ODB-0370).

Islands stand on a 250 um grid over the core. Each grid point moves by up to
50 um, in steps of 25 um, to the least dense 50 um window whose rows are
free, and points whose window lies in a macro halo, a hard blockage or a bank
channel are dropped. The register block gets four islands of its own, evenly
along its box and each beside a register, and the scheduler region gets
extra islands until it holds three. In these two regions an island is spread
over six rows four apart and 70 um, so that no 50 um window takes more than
about half of its 348 um2, and elsewhere over five rows two apart and 60 um.
The regions are the boxes of section 14.7.

The flow writes the list ``spares.txt`` beside ``scan_chains.txt`` in the
results folder, one line for each cell: instance, master, island, region
(``registers``, ``scheduler`` or ``other``) and the origin in um after global
placement. ``make spares`` (``scripts/spares.py``) maps the islands of a
database (``SPARES_ODB``, by default the routed base) against the list beside
it (``SPARES_LIST``), counts free and used spares by region and gives each
register block island's distance to the nearest ``u_reg_ahb`` register and to
the nearest ungated ``clk_fab`` leaf buffer with a free slot. It fails on a
missing island or listed cell, a pin of a listed spare off its tie net, a tie
net over eight loads, fewer islands than four and three in the two regions,
and a distance over 150 um. A database without a clock tree fails, since the
leaf distances cannot be judged there. ``make spares-eco`` judges the ECO
revision against the list that its stage copies.

The islands of run grt-1502 are counted in the next table. The 1,060
spares are 1.37% of the 77,573 cells placed at global route, and the ties
add 371.

==========  =======  ======  ====  =======================================================
Region      Islands  Spares  Ties  Reach of the islands (register block)
==========  =======  ======  ====  =======================================================
Registers   4        80      28    2.5 to 17.8 um to a register, 11.0 to 36.0 um to a free
                                   ``clk_fab`` leaf, 7 to 12 free slots within 150 um
Scheduler   3        60      21
Other       46       920     322
==========  =======  ======  ====  =======================================================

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
port is driven from or captured by a register near its edge.

The block is synthesized and hardened as one flat level. No path crosses a
hierarchy boundary inside it, so the flat timing of a hierarchical design does
not apply. At placement (run place-0927), after the setup repair of the
placement stage, ``clk_core`` meets with a worst slack of +0.008 ns and
``clk_fab`` with +3.252 ns, both with estimated parasitics at the slow corner.
The nearest endpoints lie in the scheduler's column-list port and the selector's
initial row.

After routing, the sign-off read setup -1.282 ns at the slow corner in
``func`` mode in the whole run signoff-1951, whose routing hook repaired hold
only. The worst paths ran through drivers too weak for the routed wire they
drive, such as a ``nor2_1`` at 219 fF, whose slow edges also raise the capture
flops' setup time. With the hook in rounds (section 10.7), which sizes gates
and buffers long nets on extracted parasitics, setup is met with +0.068 ns
and hold with +0.039 ns in both modes at every corner (run route-2128).

The sign-off extracts the slow corner at 1.12 and the fast corner at 0.88 of
the extraction rules' capacitance, with the same resistance, and it read the
same database about 0.5 ns worse than the flow as long as the flow used the
nominal figures at every corner (runs route-2128 and route-0350). The flow's
estimates therefore scale the platform's wire capacitance by corner in the
same way (``flow/layer_rc.tcl``), and the routing hook scales its extraction
by corner. On run route-0350's global-route database the scaled estimates
read setup -0.68 ns at slow against -0.21 ns nominal.

The SRAM launch flops stand at their macros (section 10.3), so the data
cones that feed them end in a net across the die. Single-stage gates drove
those nets at 1.1 to 1.6 ns edges, within the kit's limits, and setup repair
did not buffer them (run signoff-0158: -1.522 ns at global route). The flow
SDC therefore limits data edges to 1.0 ns, and repair_design buffers such
nets from placement on (run signoff-0233: +0.015 ns at placement, +0.001 ns
after the tree). Sign-off judges the kit's own limits, not this one.

After routing, run route-0350 missed setup by 0.369 ns on three address
flops of the column list (``list_addr``), whose cone starts at
``u_front.columns_left`` and crosses the die twice through single-stage gates
at slow edges. With the corner scaling, run signoff-0810 missed by 0.095 ns on
one of them, since its ``o21ai_1``, ``a22oi_1`` and ``nand2b_2`` gates have no
stronger variant for the hook's sizing. The hook's buffers on such paths
(section 10.7) closed it, and the whole run signoff-1044 meets setup with
+0.310 ns at slow and hold with +0.051 ns at fast, in both modes at every
corner, on the sign-off's extraction.

12 Scan
=======

Scan uses eight chains on ``clk_core`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``clk_fab`` (``scan_in[8]`` to ``scan_out[8]``).
Each chain stays within one clock domain, is stitched by location, and never
ends on the first stage of a synchronizer. The clock gates are in the RTL.
The flow swaps the flops for scan flops after the floorplan and stitches the
chains by location after global placement. In the RTL the scan outputs are
tied to 0 and the stitching connects them.

``scripts/scan_shift_sim.py`` traces every chain in the layout's netlist,
fails on a broken, looping or mixed-clock chain and on one that ends on a
synchronizer's first stage, and shifts a pattern through all nine chains at
the shift period in Icarus (run record "Scan shift simulation and
four-state check").

The flops of the spare-cell islands are no scan cells. The floorplan check
and the scan shift simulation read the spare list that the flow writes beside
its database (``spares.txt``), leave exactly the listed flops out of the
chains, and require their ``CLK``, ``D``, ``SCD`` and ``SCE`` pins on tie-low
nets and ``RESET_B`` on a tie-high net, with the output unread. A tie net is
one whose only driver is a tie cell. Both checks fail on a listed spare that
the database lacks, on a listed flop with a pin off its tie net, and on a scan
flop that is neither on a chain nor on the list. A database with cells named
``spare_*`` must have the list, and one without them needs none. The make
variables ``FLOW_SPARES`` (CI), ``SIGNOFF_SPARES`` and ``SCAN_SHIFT_SPARES``
give its path, by default ``spares.txt`` in the flow's results folder.

13 Verification
===============

13.1 Model and testbench
------------------------

A reference model in Python gives the operation schedule, the operation counts
and the decoded output, and writes the test vectors of the cases listed in the
chapter "Code and schedule" (section 7). The self-checking testbench reads
them, compares every egress beat, the result registers and the operation
trace with the model, and prints ``FIGURE decode_cycles`` from its throughput
run. Its twelve runs are given in the next table. All of them pass on the RTL
of commit af0454d, in the sign-off of run signoff-0036.
The encode runs take their sweep of K with ``clk_fab`` at 50 ns, a second
clock ratio, while every other run and the fixed encode cases keep 13.333 ns.
The sweeps hold about three fifths of the bench's simulated cycles, and the
fabric clock's edges cost about a fifth of their simulation time. The twelve
runs took 39.0 s together in run bench-0808 (commit 0d80f08, bench alone),
33.3 s in run bench-0853 (bench alone, at a machine load of about 16),
33.4 s in run fn-0913 (``make function``, beside the coverage check) and
30.8 s in run bench-1121 (bench alone, at a load of about 10), against a
budget of 40 s. The rest is the design's own simulation. The runs
simulate about 3.1 million ``clk_core`` cycles, nearly all of them inside
blocks, so the bench has no idle cycles left to trim.

==================================  =================================================================
Bench run                           Content
==================================  =================================================================
``+test=workload +seed=1``          Typical throughput block, then the survey's slowest (seed 499),
                                    each with the per-pass cycle lines and the frozen timing check.
                                    The slower block gives ``FIGURE decode_cycles``
``+test=decode`` (seeds 2, 3)       Inactivated columns, repair IDs only, short last passes, 46 and
                                    64 inactivated columns, IDs sent twice, up to 32 passes, stale
                                    bank data, and last a ripple link write that meets the pending
                                    pivot flag of its row in the first cycle after a walk, and a
                                    last pass of one beat at the full ingress rate, whose replay
                                    waits for the zeroing
``+test=encode`` (seeds 4, 12)      K = 1, K = 320 and K = 210 across the ID wrap, stale bank data,
                                    and a sweep of every K from 1 to 256 (odd K in one run, even K in
                                    the other) with ``clk_fab`` at 50 ns
``+test=errors +seed=5``            Every error case but SCHED_OVERFLOW, errors in later passes,
                                    flushing with the DMA running, each followed by a good block, a
                                    START 0 to 800 cycles after a late FRAMING error, and last an
                                    adjacency overflow followed by decode_flag_link at the full rate
                                    with the frozen pace of its first ten beats
``+test=commands +seed=6``          Register map, transfer sizes, refused configurations, commands
                                    while busy or flushing
``+test=fab_reset +seed=7``         AHB access at the first three edges after a fabric reset, and a
                                    fabric reset in each phase of a block
``+test=core_reset +seed=8``        A core reset in each phase of a block and in every ``clk_core``
                                    cycle of a block's end, with STATUS and the results read back to
                                    back across it, beats and commands across a core reset, and the
                                    reset bypass of scan mode
``+test=reset_sweep``               Each reset in every cycle of a START write and of the end of a
(seeds 9, 10)                       block or of an error
``+test=reset_min +seed=11``        Minimum-length resets from a random state, alone and together
==================================  =================================================================

At power-up both clocks run from time zero with a random phase. Each reset
is asserted on the falling edge that follows the second rising edge of its
own clock and is held for at least 55 ns, which the bench checks. The core
reset synchronizer then holds 1, so the internal core reset falls with
``rst_core_n`` in every start state. A two-state simulation applies an
asynchronous clear only at that falling edge or at a clock edge, and a flop
behind a clock gate that stays off through the reset would otherwise keep
its start value (section 13.2). The egress checks start with the assertion
of ``rst_core_n``, since the block runs from its start values before it.

The RTL is frozen, so the workload run also holds the core's timing to the
frozen RTL: the spans of 55,006 and 61,875 cycles and every pass's ingress,
solve and egress lines of both blocks (section 8.2) must come out exactly. A change that leaves every beat right but moves
a stall fails there. A deliberate change of timing records the new figures
with the run that measured them.

The errors run holds one more pace to the frozen RTL. An adjacency overflow
leaves three requests in the tuple generator, which the next START drains
before the scheduler's ID port opens. The block after it, decode_flag_link
with one-beat symbols at the full ingress rate, must then take its first ten
beats 0, 1, 2, 3, 4, 23, 24, 25, 27 and 33 cycles after the first (run
bench-0853), because the two-entry ID tap holds the stream until the port
opens.

In scan mode (``scan_mode`` at 1, ``scan_en`` at 0) the core reset
synchronizer is bypassed and every clock gate is on. The core reset run checks
that the flushing core then takes an offered beat within two ``clk_core``
edges of the release of ``rst_core_n``, which the synchronizer forbids in
``func`` mode, and that BLOCK_CYCLES of the idle core holds its value with the
result clock running. No block is decoded in scan mode.

The selector is compared with a frozen reference copy by a bounded proof of
24 cycles from reset (SymbiYosys configuration ``select_equiv``, task
``equiv``, smtbmc with yices, and ``equiv_z3`` with z3), which passes, and by
an unbounded proof (k-induction and abc pdr), which passes too. The bench,
built once with the frozen selector and once with the selector under work,
gives identical selector and operation traces in all twelve runs
(``make select-trace``). Both comparisons fail on a copy with a deliberate
test bug, as the run record "Selector against its frozen reference,
completed" gives.

The sign-off's coverage and mutant checks run in CI from RTL freeze on, in
``make function``. In runs cov-1253, bench-0022 and bench-0853 the runs
cover 97.757% of the lines and 95.390% of the branches, against 90%, and in
run bench-1121 97.981% and 95.499%. The difference (10 lines and 2
branches, the sequencer's default state and one arm of the walk's link
load) is reached in the cycles before the power-up reset, from random start
values, as a build that stops every run at that reset shows, and no check
reads its outcome. In runs bench-0853 and
bench-1121 the bench catches 28 of 30 mutants over all modules and 18 of 20
in control logic, against 26 and 14. The drain check at the end of the
errors run catches the tuple generator's drain flag held one cycle past the
drain (survivor 26 of runs bench-0022 to bench-0353). The case
decode_flag_link, which the decode runs take near their end, catches the
pivot-flag collision guard stuck open (control survivor 97 of runs
bench-1254 and bench-0022): a ripple link write and the pop of the same
row's pivot flag meet in the first cycle after a walk, the row loses its
flag, and the dense phase takes it as a remaining row. Placed earlier, the case changed the traffic draws of the
blocks after it and lost the controller's zeroing flag kept at a pass change
(run bench-0313). The decode runs therefore end with a pass of one beat at
the full ingress rate, whose replay must wait for the zeroing, and that
mutant now fails there with fixed traffic as well.

Two survivors of the draw are proved equivalent by the project's own
proofs, which the sign-off does not read, so they still count as survivors
there. The sweep flag with its peel-exhausted test inverted (control
survivor 92) is compared with the scheduler's own flag by SymbiYosys
configuration ``sweep_flag`` (``make mutant-proofs``). The flag is read only
through the sweep-over test, which acts only in the sweep phase, and the
proof shows that the two flags are equal in every cycle of that phase. It
passes by k-induction (smtbmc with yices) and by abc pdr, its cover reaches
the sweep with the flag set at step 80, and a flag that is never set fails
at step 80 (``make mutant-proofs-fault``). The scheduler is read whole with
its selector, and the stores and the other units are cut to free outputs.

The LDPC column register that loads the identity column in the idle and
setup states (control survivor 108) is compared by SymbiYosys configuration
``ldpc_col`` (``make ldpc-col-proofs``): the frozen scheduler and a copy
with the mutant, each read whole, with the same inputs and the same store
data. Every output is equal in every cycle. The registers that take the
column while its valid is low (the front's status pipeline, its mask read
queue, the walk's early rows and the store addresses) are compared under
their valids, and every other register is equal. Facts of one scheduler,
proved apart by k-induction on yices and on z3, give the comparison the
states that it reaches, chiefly that a status read of the dense phase comes
from a token. The comparison passes by k-induction on yices and on z3. A
mutant that keeps the old column while its valid rises fails the induction
at the column register (``make ldpc-col-fault``). Run record "Column
register mutant proved equivalent" gives the model and its limits.

The draw of the ECO revision has one survivor of its own (ECO survivor 13),
the selector's LDPC issue without its ripple term. It differs from the
design only when the selector issues in DECIDE while a ripple row is
offered. SymbiYosys configuration ``ripple_issue`` (``make
ripple-issue-proofs``) shows on one whole scheduler, with the stores cut,
that the selector never holds a ripple row in DECIDE and that the front, the
walk and the ripple queue are empty there, so the mutant is equivalent. The
proof passes by k-induction at depth 4 on yices and on z3, on the frozen RTL
and on the patched tree, and a selector that returns to DECIDE while the
front is busy fails it (``make ripple-issue-fault``). Run record "Ripple test
of the LDPC issue proved true" gives the model.

Every proof of this section also runs on the scheduler of the patched tree
of ``make eco-tree``, with the limit and resume inputs free, as the target of
the same name with ``-eco`` added (``make mutant-proofs-eco``,
``ldpc-col-proofs-eco``, ``ripple-issue-proofs-eco`` and the fault targets).
The ECO survivors 92 and 109 are the base survivors 92 and 108, and those
targets prove them equivalent on the ECO revision (run formal-2335).

13.2 Open items
---------------

No bench case provokes SCHED_OVERFLOW, and the error is neither reached nor
shown unreachable. It needs more than 6,144 operations from a block within 64
inactivated columns that fits the column lists. The rank test does not stand
in the way if the store fills during the dense solve, which comes before it.
The schedule rules bound the length at I inactivated columns and P = L - I
pivot rows as follows (K = 320, I = 64, P = 298):

===========================  ====================================================  ==========
Part                         Bound                                                 Operations
===========================  ====================================================  ==========
Peel runs                    A START and one XOR per column already pivoted, at         2,854
                             most 31 for each of the 32 LDPC rows and 7 for each
                             received pivot row (32 x 31 + 266 x 7)
Dense solve                  At most I rows emit, each with a START, one XOR per        2,788
                             pivoted column (at most 33 in each of the 10 dense
                             rows and 7 in each other row) and at most j
                             reductions for the j-th pivot. An LDPC row that
                             remains adds here what it takes from the peel
Back elimination             One START per pivot, and the run of pivot u holds          2,079
                             only pivots above u found after it: I(I-1)/2
Back substitution            START and MASK for each pivot row with a mask: 2P            596
END                                                                                         1
Total                                                                                   8,318
===========================  ====================================================  ==========

A counting argument cannot close the gap to 6,144, because the two
elimination parts reach I(I-1)/2 each together. If the j-th remaining row
reaches the solve with the mask that alternates 1, 0, 1 from bit 0 up to bit
j-1 and has every higher bit equal to the parity of j plus one, the sweep
reduces it by all j earlier pivots and leaves the mask of all bits from j up.
Each pivot then carries every higher bit, and the dense solve and back
elimination give 4,159 operations without a single pivoted column. Whether
the peel can hand such masks to the solve from legal IDs depends on the
GF(2) combinations that it forms and is not decided. Observed masks are near
half density: blocks of the model survey at 60 to 64 inactivated columns
make about 1,000 reductions and 1,000 back elimination operations (I^2/4
each) and 4,700 to 4,960 operations in all. With half-density masks the
parts other than the peel come to about 3,440 operations, so a peel of about
2,700 would be needed, against the 2,416 that the staircase search reached at
5 inactivated columns. The model survey's largest schedule is 5,087
operations, and searches over more than 60,000 ID sets reached 5,182.
The sender also chooses the order of the IDs, and the dense solve takes the
remaining rows in that order. Blocks at the largest NUM_RX that START
accepts (469 at K = 320) whose remaining rows were put in a greedy order of
the most operations (``model/overflow_order.py``) reached 5,326 operations in
run survey-0117, 818 short of the store. SCHED_OVERFLOW and the report path
behind it therefore have no test, and the survivor in the writer's overflow
flag (survivor 14) depends on it.

The sweep of the encode runs ends at K = 256 to keep the bench within its
time, so the systematic index items of K = 257 to 320 are reached only by the
encode at K = 320.

Two mutants of the draw survive without a test or a proof. The run records
"Mutant survivors after the proofs", "Pivot-flag collision and the open
mutants" and "Generator drain test and bench time" give what was run for
each.

* The schedule writer's overflow flag with its set term stuck at 0 (survivor
  14) never raises SCHED_OVERFLOW, so only a schedule of more than 6,144
  operations can show it, and no case has one.
* The column-list port enable without its reset (survivor 28) completes the
  access pending at the first clock edge of a core reset (77 of 100
  minimum-length resets across a block met one). A block writes every
  column-list word whose data it uses before it reads it, and the walk ends
  at once a column without rows, whose head word the lookahead reads.

In all twelve runs a hash of every output in every cycle of both clocks is
the same with and without survivor 28, so the bench reaches no output
difference. It needs a proof that the scheduler's outputs after a core reset
do not depend on a column-list word that no write has covered since the
reset. SymbiYosys configuration ``cols_reset`` (``make cols-reset-proofs``
and ``-eco``) compares two frozen schedulers whose column lists differ in one
such word, and its induction fails on both revisions (run formal-0058), so
the proof is undecided and counts as failed. Two problems are open. After a
failed block the front and the walk run on in the idle phase until the next
START clears them, on whatever the column-list port last read, and with the
stores cut the column list's links are free, so the walk can follow one into
the stale word. This is a weakness of the bench and of the proofs, not a
waiver. The LDPC column register of survivor 108 is proved equivalent
(section 13.1).

The tuple generator's drain flag held one cycle past the drain (survivor 26
of runs bench-0022 to bench-0353) is caught by the errors run's frozen pace
after a drain (section 13.1).

Coverage holes other than these are the tuple generator's LDPC-row and column
requests (the scheduler asks for kinds 0 and 2 only), the sequencer's default
state (reached from start values before the power-up reset, section 13.1),
stalls of the dense solver's op stream and some stalls of the front, the
selector and the walk that no vector reaches, and the engine's forward of a
START that reopens the run it closes, which no schedule of 83,898 random model
blocks contains. Gate-level simulation ran on the synthesized netlist only.

With random start values in every flop (Verilator
``+verilator+rand+reset+2``) the errors run failed at an early egress beat of
``decode_inact``, the first block after power-up whose data is checked, at
RTL seed 31 of 120 and at seed 1 of 12 on the sign-off's mutated netlist
with no mutant chosen (run record "Random start values and the power-up
reset", run bench-1044). The bench then asserted ``rst_core_n`` 0.5 ns into
the run, before the first ``clk_core`` edge. When the second flop of
``fcd_reset_sync`` started at 0, the internal core reset never fell (63 of
120 RTL start states), and the flops behind clock gates that stayed off kept
their start values, since a two-state simulation clears asynchronously only
at a falling reset edge or a clock edge. In seed 31 these were the operand
selects of bank slice 0, whose zeroing writes then stored nonzero words. The
clear is level-sensitive in silicon and in a four-state simulation, so this
was a testbench artifact and no RTL change was made.

Since run bench-1121 each reset is asserted after two edges of its own clock
(section 13.1). A probe build counted a falling edge of the internal reset
after time zero in all 120 RTL start states, against none in 63 of them with
the earlier bench. The results of the errors run from random start values
are given in the next table (run bench-1121).

================================  ===========  ==============  ==============
Model                             Seeds        Earlier bench   Current bench
================================  ===========  ==============  ==============
RTL                               1 to 120     119 (31 fails)  120
Mutated netlist, no mutant        1 to 12      11 (1 fails)    12
Mutated netlist, no mutant        13 to 40     not run         28
================================  ===========  ==============  ==============

A four-state simulation of the bench and gate-level runs of the synthesized
netlist from random start values with the current bench were not run.

13.3 Test plan
--------------

The tests and checks in the next table are planned and do not exist yet.

======================================  ==============================================================
Planned test                            Content
======================================  ==============================================================
ECO sign-off configuration              The ECO revision signed off on its own configuration with the
                                        same limits
Sign-off of the routed block            Setup, hold on every SRAM input at both corners, recovery and
                                        removal, and the crossings
======================================  ==============================================================

14 ECO revision
===============

14.1 Readiness of the base revision
-----------------------------------

The ECO revision (``nitratine_fcd_eco``) stops the peeling at an inactivation
count that firmware chooses, as the interface chapter gives in its section on
the ECO revision. The base revision reserves everything that it needs, so that
the ECO adds or moves at most 400 cells and keeps macros, pins, grid and clock
buffers fixed.

* CTRL.LIMIT (bits 14 to 8) is read-write storage with no effect in the base
  revision, where the inactivation limit is fixed at 64. It is captured at
  START with the rest of the configuration, into the command payload and into
  the sequencer's configuration.
* The core copy of LIMIT (``u_ctrl.cfg_limit``, seven flops) has no load in
  the base revision and is kept as a spare for the ECO. Synthesis keeps it
  explicitly while it drops every other flop without a load, and the
  floorplan holds it through its dead-logic removal. Its payload flops in the
  fabric domain (``u_cdc.cmd_limit``) stay because the spare reads them.
* CTRL bits 16 (CONTINUE), 17 (LIMIT_FLAG) and 18 (LIMIT_IE) are reserved and
  read as zero in the base revision.
* The core's paused state crosses as a level, STATUS.PAUSED, which is 0 in the
  base revision.
* The selector has a hold input that gates its issue, tied to 0 in the base
  revision.
* The scheduler region and the register block must keep a local placement
  density of at most 0.60 (section 14.7) and the leaf size of section 10.6.
  ``scripts/leaf_slots.tcl`` counts the free leaf slots within 50 um of the
  ECO sites on the base database, and it must find at least 12 on
  ``clk_core`` and 4 on ``clk_fab``.

14.2 Stop and resume in the core
--------------------------------

The running block's inactivation count is a register of the scheduler's
front. It starts at 0, grows by one in the cycle after the front classifies a
column as newly inactive, and never falls during the block. The LIMIT captured
at START stays in ``cfg_limit`` until the next START. The steps below are in
``clk_core`` cycles, where cycle n is the first cycle of the peel phase in
which LIMIT is not 0 and the count equals LIMIT.

1. The count steps by one, so cycle n falls inside the pick that takes the
   count from below LIMIT to LIMIT or above (old < LIMIT <= new). A pick that
   inactivates two columns and takes the count from LIMIT-1 to LIMIT+1 passes
   through LIMIT and stops. The final sweep runs in a phase of its own and
   never stops. Cycle n occurs at most once in a block, and never when LIMIT
   is above 64.
2. The stop register is set at the end of cycle n. It drives the selector's
   hold input, whose single gate at the issue (issue = offer and not hold) is
   the only way by which the stop enters the selector loop. While it is set,
   no row is issued, the final sweep does not start and the peel does not
   end. In cycle n the front is still busy with the update that made the
   count, so the peel cannot end before the stop holds it.
3. The front holds at most two picks. The picked row that reached LIMIT, and
   at most one row picked after it and issued no later than cycle n, complete
   their forward substitution, status updates and walk.
4. The PAUSED level is a register of the sequencer. It is set one cycle after
   a cycle in which the stop register is set, the front and the walk are idle
   and no pivot flag waits for the row-degree store. It is shown only while
   the sequencer waits for this block's schedule.
5. A CONTINUE reaches the core as a one-cycle resume (section 14.3). A resume
   in a cycle in which the stop register is set clears it at the end of that
   cycle, and the selector may issue from the next cycle. A resume in cycle n
   is dropped, because the stop has priority, and a resume while the stop is
   clear has no effect. PAUSED falls one cycle after the stop clears.
6. A failure of the block clears PAUSED in the cycle in which ERROR is set,
   and the stop when the scheduler leaves the peel phase. The next START and a
   core reset clear both.

A pause only delays the selection, so the schedule, the operation trace, the
egress and the result registers are those of the same block without a pause,
in decode and in encode. BLOCK_CYCLES counts the paused cycles. With LIMIT 0
the ECO revision runs every block cycle for cycle as the base revision.

14.3 Crossing and registers
---------------------------

PAUSED crosses to ``clk_fab`` as a level through a two-flop synchronizer and a
delay flop, as BUSY and ERROR do. The displayed STATUS.PAUSED flop is the edge
detector. LIMIT_FLAG takes (LIMIT_FLAG and not a CTRL write with bit 17 set)
or (synchronized PAUSED and not STATUS.PAUSED), so a new edge wins over a
clear, and ``irq`` is registered from the next values of the flags and their
enables. LIMIT_FLAG and STATUS.PAUSED therefore rise at the same edge, the
fourth or fifth ``clk_fab`` edge after the core's PAUSED rises. A fabric reset clears LIMIT,
LIMIT_FLAG, LIMIT_IE, the displayed level and the synchronizers, so a pause
still in progress shows PAUSED and sets LIMIT_FLAG again from the fourth
``clk_fab`` edge after the release.

A CTRL write with bit 16 set toggles the continue request flop at the end of
its data phase. The flop is cleared while the fabric sees the core in reset
(CORE_IN_RESET), so a CONTINUE then is dropped. The toggle has no
acknowledge, because each of its levels lasts at least one ``clk_fab`` period
of 13.333 ns, longer than the ``clk_core`` period, and the core samples every
level. The core takes it through a two-flop synchronizer and a delay flop,
three stages as on the command request, and compares it with the level it saw
last. A difference is the resume unless the core sees the fabric reset, which
arrives in two stages, one ahead of the toggle that it clears. While the
fabric reset is seen, the core's last-seen level is cleared. The path has the
depth of the command request, so the reset lengths of section 7.4 hold
unchanged. The stop register clears at the fourth or fifth ``clk_core`` edge
after the end of the CONTINUE write, and STATUS.PAUSED reads 0 in transfers
whose address phase falls on the eighth ``clk_fab`` edge after the edge that
ends the write's data phase, or later.

14.4 Reference model
--------------------

The reference model takes CTRL.LIMIT as the parameter ``limit`` of a block's
configuration (``pause_limit`` of the schedule builder). Its default, none,
is the base revision, in which no block stops and the 65th inactivation ends
the block with INACT_LIMIT. With a value from 0 to 127 the model records the
pick after which the selection stops (its number, its row and the count
before and after it) and the count at which the final sweep began, and then
goes on. The schedule, the trace and the egress do not depend on the limit,
and the bench compares them with the model across a pause and a continue. The
model does not see the front's pipeline, so the RTL can complete one row more
before PAUSED rises (step 3 of section 14.2), which is not visible at the
ports. ``model/gen_cases.py`` writes the ECO cases listed in the chapter "Code
and schedule" (section 7).

14.5 Tests of the ECO bench
---------------------------

The ECO bench is the base bench with a patch of its own in eco/, written from
this section and the interface chapter's section on the ECO revision by an
author other than the RTL's. It checks at the ports only and keeps within the
sign-off's limit of twelve runs. It must contain the tests in the next table.
Every block is compared with the model's egress, OP_TRACE, SCHED_WORDS and
INACT_COUNT as in the base bench.

==============================  ===========================================================================
Test                            Content
==============================  ===========================================================================
Limit jump                      eco_limit_jump: LIMIT 10, a pick of three columns takes the count from 9 to
                                11, and the block pauses once
Pause and continue              eco_pause (three passes) and eco_encode: PAUSED, LIMIT_FLAG and ``irq``
                                with LIMIT_IE at 1 and at 0, CONTINUE with and without the flag clear in
                                the same write, BLOCK_CYCLES counting the pause, pauses of random length
LIMIT 0, 65 and the sweep       eco_limit0, eco_limit65 and eco_limit_sweep never pause and set no flag
LIMIT 64                        eco_limit64 pauses at 64 and completes. eco_limit64_error pauses at 64,
                                then ends with INACT_LIMIT after the CONTINUE, INACT_COUNT reads 64, and
                                PAUSED reads 0 after the error
Last pick                       eco_limit_last pauses after the last pick, and the dense phase waits for
                                the CONTINUE
Registers                       CTRL fields and reset values, CONTINUE reads 0, LIMIT_FLAG write-one-to-
                                clear while PAUSED stays high, LIMIT_IE, ``irq`` from each of the three
                                enables
Requests that meet              Every row of the interface chapter's table of the ECO revision: CONTINUE
                                while not paused, CONTINUE written at random times around the stop, a
                                flag clear in the cycle of a new edge, START and FLUSH_DONE while paused,
                                a LIMIT write while busy and while paused, two CONTINUE writes
Resets while paused             A fabric reset (flag raised again, LIMIT_IE clear, CONTINUE dropped while
                                CORE_IN_RESET reads 1 and taken after), a core reset (no flag, FLUSHING,
                                a good block after) and both, at the minimum length, and each reset in
                                every cycle of a CONTINUE write
Base behaviour                  The base bench's runs with CTRL written with LIMIT 0 and bits 16 to 18 at
                                0, including the frozen cycle figures of the workload run
==============================  ===========================================================================

The patch is ``eco/tb.patch``, which ``make eco-tree`` applies to the
copy of tb/ and design.json. It keeps the base bench's twelve runs and their
checks, writes CTRL with LIMIT 0 and bits 16 to 18 at 0 in every base block,
and adds the ECO tests to the runs as the next table gives. The encode sweep
of the two encode runs ends at K = 160 instead of 256 and takes ``clk_fab``
at 50 ns as in the base bench, which keeps the twelve runs within 40 s (29.8 s
in run bench-0853), so the systematic index items of K = 161 to 320 are
reached only by the encode blocks at K = 210 and 320.

=============================  ==============================================================================
Run                            ECO tests
=============================  ==============================================================================
``workload``                   None. The throughput block at LIMIT 0 with the frozen figures
``decode`` seed 2              eco_limit0, eco_limit65 and eco_limit_sweep with LIMIT_IE at 1, limit jump,
                               eco_limit_last, eco_pause with the flag cleared by the CONTINUE
``decode`` seed 3              Limit jump, eco_limit64 (its model trace also checked against limit64's),
                               eco_pause with the flag kept to the end and with the flag cleared alone
``encode`` (seeds 4, 12)       eco_encode stopped and continued
``errors``                     eco_limit64_error twice, with START, FLUSH_DONE and CMD 3 while paused
``commands``                   CTRL fields, CONTINUE and a LIMIT write before the stop, commands, enables, a
                               LIMIT write and a flag clear while paused, two CONTINUE writes, a LIMIT write
                               to a running LIMIT 0 block, CONTINUE at 20 times around the stop, and a flag
                               clear in each of 16 cycles around the PAUSED edge
``fab_reset``                  Fabric reset while paused, with STATUS and CTRL read at every edge after the
                               release, and CONTINUE written at ``clk_fab`` edges 1, 2 and 3 after it
``core_reset``                 Core reset and both resets while paused, each followed by a block that stops
``reset_sweep`` (seeds 9, 10)  Core, fabric and both resets 0 to 8 ``clk_fab`` cycles into a CONTINUE write
``reset_min``                  The five minimum-length reset cases during a stop held for a random time
=============================  ==============================================================================

In every block that stops, STATUS.PAUSED must show while BUSY, LIMIT_FLAG
must read 1 with it, ``irq`` must follow LIMIT_IE, no beat may move on
either stream while the bench sees PAUSED, and PAUSED must read 0 from the
eighth ``clk_fab`` edge after the CONTINUE. The limit jump also compares
BLOCK_CYCLES with the same block at LIMIT 0 and the streams never held. It
must exceed it by the cycles for which the stop was seen, less four, and by
no more than 400 cycles beyond them. The CONTINUE sweep requires every block
to match the model with a BLOCK_CYCLES no lower than at LIMIT 0, so that the
stop is taken in every order. The flag clear passes where ``irq`` is high for
exactly the cycle after the edge, which shows that the edge won.

Three points of the table above cannot be seen at the ports. The pick after
which the selection stops is not shown, because the result registers are
not defined while BUSY reads 1. A CONTINUE that reaches the core in the
cycle of the stop cannot be told from one that arrives earlier, since both
leave the block paused, so the sweep shows only that every outcome is an
allowed one. An error raised while paused by a row picked before the stop
needs INACT_LIMIT in the pick after the stopping one, which no case gives,
and a LIMIT_FLAG event cannot meet DONE or ERROR without it.

The ECO bench was first run in run bench-0209, where the ``fab_reset`` run
failed at its last step. The patched RTL took a CONTINUE whose address phase
fell on the third ``clk_fab`` edge after a fabric reset, where the interface
drops it because a STATUS read in that slot shows CORE_IN_RESET at 1. The
patch now drops the CONTINUE strobe while the STATUS copy of the core reset
is high (run bench-0238). All twelve runs then pass, they simulate for 32.5 s
together, and the workload run gives the frozen ``FIGURE decode_cycles
55006``. The runs cover 95.97% of the lines and 91.02% of the branches, and
the bench catches 26 of 30 mutants over all modules and 17 of 20 in control
logic. The six survivors are the base revision's open ones (section 13.2).

In run signoff-1551 the ECO bench covers 96.22% of the lines and 91.18% of
the branches and catches 27 of 30 mutants over all modules and 18 of 20 in
control logic. Its draw is the ECO revision's own, and its survivors stand
as the next table gives.

=========  ===================================================  ================================================
Survivor   Change                                               State
=========  ===================================================  ================================================
13         Selector's LDPC issue without its ripple term        Proved equivalent (section 13.1, run formal-0014)
14         Schedule writer's overflow set term stuck at 0       Open, needs SCHED_OVERFLOW (section 13.2)
29         Column-list port enable without its reset            Open, proof attempted and undecided (section
                                                                13.2, run formal-0058)
92         Sweep flag with its peel-exhausted test inverted     Proved equivalent on the patched tree (run
                                                                formal-2335)
109        LDPC column register loaded in idle and setup        Proved equivalent on the patched tree (run
                                                                formal-2335)
=========  ===================================================  ================================================

The coverage of the ECO bench lists as never taken the arms in which DECIDE
and FOUND wait with a chosen row or wait for a resume, so no ECO case takes a
stop after the selector has chosen a bucket or LDPC row. This is a gap of the
ECO bench.

14.6 Patch and sign-off configuration
-------------------------------------

The ECO revision's RTL is the frozen RTL with ``eco/rtl.patch`` applied. rtl/
and tb/ stay as they are, so make still builds the base revision. ``make
eco-tree`` copies design.json, rtl/, tb/ and the files that the bench and
sign-off read (tests/, model/, doc/, flow/, constraints/) to build/eco/tree,
applies ``eco/rtl.patch``, then ``eco/tb.patch`` where it exists, then any other
patch in eco/ in name order, and stops at the first one that does not apply
exactly. Sign-off reads the paths of design.json from the project's root, so
``eco/tree_design.py`` then puts the tree's folder in front of every path of
the copy. ``signoff/nitratine_fcd_eco.toml`` includes the locked limits of the
ECO revision and names that copy. The [frozen] table and the ECO database's
files join it once the ECO script on the routed base database exists.

The patch changes the modules in the next table. The base register names
stay, so the changed registers can be found in the routed database.

=====================  =========================================================================
Module                 Change
=====================  =========================================================================
``fcd_reg_ahb``        CTRL.LIMIT_FLAG and LIMIT_IE, the PAUSED edge, the CONTINUE strobe, ``irq``
``fcd_cdc``            Continue toggle on ``clk_fab``, its synchronizer, delay and last-seen flops
``fcd_peel_sched``     Hit, stop and once-a-block flops, the hold of the selector, the end of the
                       peel held by the stop, the settled condition for PAUSED
``fcd_ctrl``           PAUSED as a register instead of a constant 0
``fcd_peel_front``     Clock gate of the slot registers also open while a prefetch is pending
``nitratine_fcd``      Wiring of LIMIT, the resume and PAUSED
=====================  =========================================================================

The front's change was found by a development run of the ECO RTL (run
record bench-0045). With LIMIT 10, eco_limit_jump gave SCHED_WORDS 120
against the model's 121. The row that the walk pushed into an empty ripple
during the pause had its word prefetched while the selector held its pick,
and with no pick offered and the front idle, the gated slot registers missed
the word. In the base revision a pushed ripple row is offered at once unless
the front is busy, so the gate is open when the word arrives. After the
change every ECO case, and nine base cases in 17 runs with LIMIT values from 1 to 46,
matched the model.

The flow's synthesis of the patched tree and of the frozen RTL, with the
same settings (run synth-0048), gives 10,046 flops against 10,025. Every flop
of the base netlist keeps its name, and the 21 new ones are listed in the next
table. The flops of the PAUSED path and of ``cfg_limit`` are in the RTL of the
base revision, but that synthesis removed them there because PAUSED is a
constant 0 and nothing reads ``cfg_limit``. Since run synth-0037 the base
synthesis keeps ``cfg_limit`` as a spare (section 14.1), so the ECO adds the
other 14 of these flops to the base netlist. The LIMIT payload
(``u_cdc.cmd_limit``) stays in the base netlist.

=========  =====  =====================================================================================
Clock      Flops  Registers
=========  =====  =====================================================================================
clk_fab    7      ``u_reg_ahb.ctrl_limit_flag``, ``ctrl_limit_ie``, ``status_paused``,
                  ``u_cdc.continue_request``, ``core_paused``, ``u_paused_sync`` (2)
clk_core   14     ``u_cdc.u_continue_sync`` (2), ``continue_delay``, ``continue_seen``,
                  ``u_peel_sched.limit_stop``, ``limit_taken``, ``u_ctrl.paused``, ``cfg_limit`` (7)
=========  =====  =====================================================================================

The plan counted about 15 flops. The leaf-slot count of section 14.1 was
sized for 12 on ``clk_core`` and 4 on ``clk_fab`` at two sites, while the new
core flops lie in the crossing, the sequencer (``cfg_limit`` behind the
configuration clock gate) and the scheduler. The whole netlist of the patched
tree has 95 instances fewer than the base one, because synthesis maps every
cone anew, so it does not measure the cells that an ECO on the routed database
adds or moves. ``make eco`` measures that count on the routed database. The
changed registers are found by proof. Every register, clock-gate and macro
input and every output port of the patched netlist is compared with the
routed base by SAT sweeping, with registers matched by name, and an endpoint
that the proof leaves undecided counts as changed. The
plan of the patch is proved equal to the patched netlist before it is
applied. On the database of run route-0350, which already holds the
``cmd_limit`` and ``cfg_limit`` flops, 307 endpoints changed and the ECO added
14 flops. It added 333 cells, 9 of them antenna diodes, moved none and
removed 140, against the 400 allowed, and every new flop joined an existing
leaf of its clock and an existing chain. The sign-off's equivalence and RTL
checks pass on that layout (run record eco-0843).

A new cell that reads a base net adds its pin and its wire to the base's own
paths, and the repair after the patch keeps the base cells' sizes. On the
base of run signoff-1443 the ECO's loads on the selector's state decode took
``u_peel_sched.u_select.state[2]`` to ``list_addr[8]`` from +0.208 ns to
-0.411 ns at sign-off, where ``_099888_`` (``sg13g2_inv_1``) drove 53 fF in
place of 8 fF (run pathcmp-2017). The stage now puts the new loads of a base
net behind a buffer of their own beside its driver wherever the net's base
loads have less than 0.3 ns of setup on placement estimates. On the same
base this isolated 22 nets and left the path at -0.044 ns, the only miss of
the ECO's timing check (run eco-2019). The rest of the loss came from the
rerouted wires of the path's last three nets.

The ECO leaves the spare cells of the base for the metal-only revision. The
change search offers no spare output and no spare tie net to the new logic,
and the sweep of unread gates passes over spares. After the patch,
``eco/eco_spares.py`` compares every listed spare of the base and the ECO
database (master, place, orientation and the net of every pin) and every pin
of the nets that the spares read, and ``make eco`` fails on any difference.
The ECO copies the base's spare list into its own results folder for the
scan shift simulation. On a copy of the base of run signoff-2325 with three
islands the ECO added 338 cells and left all 81 spares unchanged (run record
signoff-1312).

The base bench, unchanged, was run on the patched tree by the sign-off's
bench check (run bench-0045). Each of its twelve runs fails at its first CTRL
read-back, because the bench writes bits 16 to 18 at random and expects them
to read 0, and LIMIT_IE now reads back. With two lines of the bench changed
in a scratch copy, CTRL written with LIMIT 0 and bits 16 to 18 at 0 and
LIMIT_IE counted as writable, all twelve runs pass on the patched RTL,
INACT_LIMIT included, and the workload run gives the frozen figures
(``FIGURE decode_cycles 55006``). These runs were followed by the ECO bench
of section 14.5 (run bench-0209).

14.7 Local placement density
----------------------------

The ECO's cells are placed beside the registers that it changes, so the room
for them is measured there. The scheduler region is the box that holds every
register of the selector (``u_peel_sched.u_select``), and the register block
the box that holds every register of ``u_reg_ahb``. Each box is widened by
50 um on every side, the reach of the leaf slots, and clipped to the core.
The units are found by their register names, which synthesis keeps, and not
by the places of section 10.2, because the placer decides where the selector
lies. The measure is
defined in the next table.

==================  ==========================================================================
Item                Definition
==================  ==========================================================================
Window              50 by 50 um
Step                2 um in x and in y, from the lower left corner of the core
Windows measured    Every window whose centre lies in the region's box and whose placeable
                    area is at least half the window
Placeable area      Area of the rows inside the window, less hard placement blockages
Cell area           Area of every standard cell inside the window, clipped at the window's
                    edges: logic, flops, clock gates, clock and repair buffers, delay cells,
                    tie cells and antenna diodes. Fillers (LEF class CORE SPACER, which also
                    holds the kit's decap cells) are left out, since the ECO takes their place.
                    The kit has no tap cells
Density             Cell area divided by placeable area
Limit               0.60 in the densest window of each region
==================  ==========================================================================

``make eco-density`` measures any placed database (``ECO_DENSITY_ODB``, by
default the routed database of ``make signoff``) with
``scripts/eco_density.py``. It prints the five densest windows of each region
that do not overlap, and it fails where a window is over 0.60, where a site
has no register and where a cell is not placed.

The routed database of run route-2128 misses the limit in both regions, as
the next table shows. Its densest windows hold 55 to 77% flops, 13 to 30%
buffers and 3 to 22% logic.

==================  ============================  =======  =====  ===============  =======
Region              Box (um)                      Windows  Mean   95th percentile  Highest
==================  ============================  =======  =====  ===============  =======
Scheduler region    (18, 343) to (1,171, 738)     83,524   0.528  0.651            0.750
Register block      (1,544, 445) to (1,851, 659)  16,478   0.646  0.770            0.848
==================  ============================  =======  =====  ===============  =======

The densest windows lie at (140, 681) um, beside the row-degree store, and at
(1,770, 559) um. Run route-2128 routed the global-routed database of run
signoff-1951 again, so the earlier stages are that run's. The densest window
of each stage is given in the next table. Both regions were over the limit
from placement on, and the clock tree added most of the rest. The placed
report of the flow still counts cells by their origin on a fixed 50 um grid
in the boxes of its density limits, so its figures differ from these.

===================  ==============  ================  ==============
Database             Run             Scheduler region  Register block
===================  ==============  ================  ==============
Placed and resized   signoff-1951    0.682             0.731
Detailed placement   signoff-1951    0.690             0.710
Clock tree           signoff-1951    0.735             0.848
Global route         signoff-1951    0.745             0.848
Final                route-2128      0.750             0.848
===================  ==============  ================  ==============

Padding the cells within 110 um of the two units' registers to a row fill of
0.52 at every legalization, with a placer target of 0.52, kept both regions
at 0.567 and 0.555 at global route (run grt-0052), but lost setup there
(-1.054 ns against -0.239 ns) through the selector loop, whose cells it
spread, and added 19% of wirelength. The flow of commit 925849e that ran it
was not adopted, and the limit stays open.

15 Metal-only revision
======================

15.1 Bus errors in the register block
-------------------------------------

The metal-only revision (``nitratine_fcd_meco``) is the ECO revision with
one change in the register block, which the interface chapter gives in its
section on the metal-only revision. It is made on the routed ECO database
with spare cells and metal alone, so the change stays in the ``clk_fab``
domain, adds no port and no crossing, and leaves every other register as it
is.

The change is decoded in the address phase from the word index
(``ahb_haddr[7:2]``), as the size error is. A transfer is refused when the
index is above 0x0D, or when it is a write and the index is 0x00, 0x03 or
0x0A to 0x0D. In the READY state of the response machine a refused transfer
is taken like a size error. ``ahb_hreadyout`` falls and ``ahb_hresp`` rises
for one cycle, then ``ahb_hreadyout`` rises with ``ahb_hresp`` still high,
and the next address phase is decoded in that second cycle. A refused write
still passes to the data phase, where its index selects no writable
register, and a refused read selects the default arm of the read mux, which
gives 0.

The refusal also sets IRQ_STATUS.BUS_ERROR (``u_reg_ahb.irq_bus_error``) at
the edge that ends the address phase. Its next value is the flag and not an
IRQ_STATUS write with bit 2 set, or the refusal, so a refusal wins over a
clear in the same cycle as for the other flags. CTRL.BUS_ERROR_IE
(``u_reg_ahb.ctrl_bus_error_ie``) is written with CTRL, and ``irq`` is
registered from the next values of the flags and their enables, BUS_ERROR
included. Both new flops reset with ``rst_fab_n``. ID reads 0x4E46_0101.

15.2 Patch and sign-off configuration
-------------------------------------

The revision's RTL is the ECO tree with ``meco/rtl.patch`` applied, which
changes ``fcd_reg_ahb`` only. ``make meco-tree`` copies the files of section
14.6 to build/meco/tree, applies the ECO patches in their order, then
``meco/rtl.patch``, ``meco/tb.patch`` where it exists and any other patch in
meco/ in name order, and stops at the first one that does not apply exactly.
``eco/tree_design.py`` then points design.json at the copy. ``make
function-meco`` runs the sign-off's lock, design and bench checks on it with
``signoff/nitratine_fcd_meco.toml``, and ``make function-meco-full`` adds
coverage and mutants. CI runs ``make function-meco``. The configuration includes the
revision's locked limits and names the metal-only database in
build/meco_flow, made from the ECO database in build/eco_flow. Its modes,
macros, scan, crossings and allow lists are those of the ECO revision,
because the new decode reads no address bit that the ECO revision leaves
unread and the change adds no crossing. The [frozen] table and the goals join
it with the layout stage.

15.3 Size of the change
-----------------------

The register block of the ECO tree and of the metal-only tree was
synthesized alone by Yosys (run synth-1249), first onto two-input gates of
the spare kinds (NAND, NOR, AOI21, OAI21, MUX2, XOR2 and inverters) with the
commands below, then onto the whole kit library with ``dfflibmap`` and
``abc -liberty`` on the slow corner's Liberty.

.. code-block:: text

   read_slang build/meco/tree/rtl/fcd_reg_ahb.sv --top fcd_reg_ahb
   synth -top fcd_reg_ahb -flatten -noabc
   abc -g NAND,NOR,AOI3,OAI3,MUX,XOR
   opt_clean -purge
   stat

The counts are given in the next table.

==========================  ============  ===================  ==========
Synthesis                   ECO revision  Metal-only revision  Difference
==========================  ============  ===================  ==========
Spare gate kinds, cells     513           548                  +35
Spare gate kinds, flops     93            95                   +2
Kit library, cells          537           559                  +22
Kit library, area (um2)     8,093.2       8,269.2              +176.0
==========================  ============  ===================  ==========

A resynthesis maps every cone of the block anew, so its difference only
approximates the cells that the change needs on the routed database. On the
spare gate kinds it adds 33 gates, 11 of them inverters, and two flops,
within the 30 to 45 gates and two flops that the spare islands beside the
register block provide. The islands hold two inverters each, so most
inverters of the change must be made from spare NAND2 or NOR2 gates.

15.4 ECO bench on the metal-only RTL
------------------------------------

The ECO bench, unchanged, was run on the metal-only tree by ``make
function-meco`` (run bench-1234). Each of its twelve runs fails at its first
read of ID, which gives 0x4E46_0101 against the bench's 0x4E46_0100. In a
scratch copy of the bench, the ECO bench's expectations that the new function
contradicts were changed, as the next table gives, and all twelve runs then
pass (run bench-1237) with the frozen ``FIGURE decode_cycles 55006``. Only
the ``commands`` and ``fab_reset`` runs reach a contradicted expectation
other than ID. The metal-only bench (``meco/tb.patch``) takes these changes
with its own tests (section 15.5).

===============================================  ==================================  =============================
ECO bench expectation                            Metal-only function                 Runs that reach it
===============================================  ==================================  =============================
ID reads 0x4E46_0100                             ID reads 0x4E46_0101                All twelve, at power-up
CTRL bit 3 reads 0 after a write of 1            BUS_ERROR_IE reads back             ``fab_reset`` (R6 accesses),
(writable mask 0x0004_7F07)                                                          ``commands``
A write to ID gets OKAY                          ERROR                               ``commands``
Writes to INACT_COUNT, SCHED_WORDS, OP_TRACE,    ERROR                               ``commands``
BLOCK_CYCLES and STATUS get OKAY
Writes and reads at 0x38 to 0xFC get OKAY,       ERROR, and BUS_ERROR is set         ``commands``
reads return 0
===============================================  ==================================  =============================

A further scratch run (run bench-1241) read BUS_ERROR at 1 after the
refused transfers, saw ``irq`` rise with BUS_ERROR_IE and fall after the
clear, and found the flag set after an IRQ_STATUS clear followed at once by
a refused read. That run does not show that the two fell in one cycle, and
no bench has yet run the resets of the interface chapter's table on the new
flag.

15.5 Tests of the metal-only bench
----------------------------------

The metal-only bench is the ECO bench with ``meco/tb.patch``, which ``make
meco-tree`` applies after ``meco/rtl.patch``. It was written from the
interface chapter's section on the metal-only revision by an author other
than the RTL's, and it checks at the ports only. It keeps the twelve runs and
the plusargs of the ECO bench. Its changes to the ECO bench's expectations
are those of the table in section 15.4, and two checks were added to the
register test: BUS_ERROR is cleared and read back as 0 after the unmapped
offsets, and IRQ_STATUS reads 0 after the transfers of other sizes. The
metal-only tests are added to the runs as the next table gives.

=============================  ==============================================================================
Run                            Metal-only tests
=============================  ==============================================================================
``commands``                   A write of the inverse to each read-only register while it holds the last
                               block's results. A write and a read at every offset from 0x38 to 0xFC, each
                               write right after a BUS_ERROR clear, so that the clear meets the event, and
                               each read right before a clear of DONE and ERROR. The whole map compared
                               before and after both. BUS_ERROR_IE onto ``irq`` alone, and ``irq`` rising
                               at the edge that ends the refused address phase. Refused transfers mixed
                               with FLUSH_DONE, a CMD read and register reads, and two writes that the
                               master withdraws in the first ERROR cycle. Refused transfers of other sizes
                               and size errors on CTRL with BUS_ERROR set and clear. NONSEQ with
                               ``ahb_hsel`` low, and IDLE and BUSY, at unmapped offsets. Refused transfers
                               in every other cycle up to a stop of eco_limit_jump, and the CTRL and CMD
                               aliases 0x44, 0x88 and 0xC4 with CONTINUE and START while paused. Sixteen
                               refused transfers around the DONE event of encode_k1, twice, one cycle
                               apart, then a clear of DONE right before a refused transfer
``errors``                     Sixteen refused transfers around the ERROR event of error_framing_missing,
                               a clear of ERROR right before a refused write, and a refused write while
                               flushing
``fab_reset``                  A fabric reset with BUS_ERROR and BUS_ERROR_IE set, and a fabric reset in
                               the address phase, in each ERROR cycle and in the cycle after an unmapped
                               write, each followed by a refused transfer at the first edge after the
                               release
``core_reset``                 A core reset with BUS_ERROR and BUS_ERROR_IE set, with refused transfers
                               and read-only writes while the core is in reset
``reset_sweep`` (seeds 9, 10)  Core, fabric and both resets 0 to 6 ``clk_fab`` cycles into an unmapped
                               write, a CTRL write and an unmapped read
``reset_min``                  The five minimum-length reset cases with BUS_ERROR and BUS_ERROR_IE set and
                               eight refused transfers running
=============================  ==============================================================================

Every transfer of these tests must give its response, with no wait state
except on a command write. An ERROR must last exactly two cycles
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and a
refused read must give 0 in both cycles. Where a test asserts the fabric
reset, ``ahb_hreadyout`` must be high and ``ahb_hresp`` and ``irq`` low
0.1 ns later. ``irq`` is judged at the falling edge one cycle after the
change of a flag or an enable, except for the exact edge above.

The bench was run on the metal-only tree of commit fc80b20 with ``make
function-meco`` (run fn-1317). All twelve runs pass, and the workload run
gives the frozen ``FIGURE decode_cycles 55006``. In ``make
function-meco-full`` (run fn-1320) the runs cover 96.22% of the lines and
91.19% of the branches and catch 27 of 30 mutants over all modules and 18 of
20 in control logic. The survivors are the ECO revision's 13, 14, 29, 92 and
109 (section 14.5). ``fcd_reg_ahb`` is the only RTL file that differs
between the ECO and the metal-only trees, so the proofs of 13, 92 and 109
hold as on the ECO tree, and 14 and 29 stay open (section 13.2).

The draw has no mutant in the lines that ``meco/rtl.patch`` adds. Seventeen
faults of those lines were therefore made by hand, each in a copy of the
metal-only tree, and each was run through the six runs above until the first
failure (run fault-1341). Every fault fails a run, as the next table gives.

==============================================================  ==============  ===========================================
Fault                                                           Run             First failure
==============================================================  ==============  ===========================================
ID, STATUS or INACT_COUNT taken as writable (three faults)      ``commands``    Write to it gets OKAY
Offset 0x34 taken as unmapped                                   ``commands``    Read of BLOCK_CYCLES gets ERROR
Refusal without ``ahb_hsel``                                    ``commands``    ERROR without a transfer
Reads of read-only registers refused                            ``commands``    Read of ID gets ERROR
No ERROR response to a refusal                                  ``commands``    Write to ID gets OKAY
ERROR of one cycle, and ERROR to refused reads only             ``commands``    One-cycle ERROR, write to ID gets OKAY
Clear wins over the event                                       ``commands``    BUS_ERROR 0 after a clear and a refusal
BUS_ERROR set by size errors                                    ``commands``    IRQ_STATUS 4 after the size errors
BUS_ERROR cleared by bit 1                                      ``commands``    BUS_ERROR 1 after its clear
BUS_ERROR not onto ``irq``                                      ``commands``    ``irq`` low with the enable
``irq`` from the registered flag and enable                     ``commands``    ``irq`` one edge late
BUS_ERROR_IE written from bit 2                                 ``commands``    CTRL read back
BUS_ERROR or BUS_ERROR_IE without its reset (two faults)        ``fab_reset``   Flag or enable 1 after the fabric reset
==============================================================  ==============  ===========================================

The refused transfers add 1.5% to the simulated time of the twelve runs
(24.28 ms against 23.93 ms of the ECO bench). With the machine at a load of
10 to 19, the runs took 40 s in run fn-1412 against 41 s for the ECO bench
in run fn-1411, where the budget is 40 s.

Two points of the interface chapter's table cannot be seen at the ports. A
BUS_ERROR event in the same cycle as a DONE, ERROR or LIMIT_FLAG event cannot
be told from one a cycle apart, so the tests show only that both flags are
set after refused transfers in every other cycle around the other event. A
refused write whose index selects no writable register cannot show that it
reached the data phase.

15.6 Layout stage
-----------------

``make meco`` makes the revision on the ECO revision's final database of the
same build. It synthesizes the tree with the base's settings and finds the
changed endpoints with the ECO stage's change search. Before the change is
designed it lists every existing net that the change may touch, with that
net's layers (``meco_nets.rpt``). The changed cones are mapped onto the spare
kinds within the free spares of the register block's four islands first. A
kind that runs short there is built from another with a tied or doubled
input (an inverter from a NAND2, NOR2, XOR2, AOI21 or OAI21), and each such
substitute is proved from the Liberty functions. The mapping is proved equal
to the plan by SAT. Each gate is bound to a free spare within 400 um of every
signal that it reads, and like gates are then swapped on an estimate of path
delay. The wire that new loads add to a net whose driver is of size 1 is held
to 250 um.

The used spare flops join a ``clk_fab`` leaf with a free slot, the fabric
reset and the fabric scan chain (chain 8), and leave the spare list that the
stage writes. They keep their instance names, because the sign-off counts an
instance that changes its name as one cell removed and one cell added,
against goals of no cell added or removed. ``register_map.txt`` beside the
results lists the register of the RTL that each one holds, and its Q net
takes the register's name. The sign-off's equivalence check matches the
registers without the names.

Every net whose wire may stay keeps it. A net that only loses a pin is
trimmed, a net that gains pins gets branches to its wire, and new nets are
routed whole. The change is routed on Metal1 to Metal3 in a scratch session
from the DEF, with every other net held as special wiring, and the new wires
are spliced into the database. A branch joins each group of a kept wire at
anchors: for each pin that the branch must reach, the Metal2 or Metal3
segment of the group nearest to it (the middle of a segment of 2 um or more,
or a shorter segment whole where it is 5 um nearer). The anchors of a group
are the shapes of one pin of the scratch session, so the router joins the
group where it is nearest to each pin and never joins the anchors to each
other. A group with no such segment is joined at one of its pins. A pin
that the group already reaches is left alone: joining a group at such a pin
made the router reach it through the group's own held wire (run route-0109,
a Metal1 short with VSS).

Where the router leaves a marker, the held nets beside it are released for
the next pass, up to six passes, and listed (``meco_released.rpt``). A net
on Metal1 to Metal3 only is routed whole. A net that also runs on Via3 or
above keeps those layers: its pieces on Metal1, Via1 and Metal2 within
1.5 um of the marker go, a Metal2 segment through that box is cut short
where 2.5 um or more of it is left, the branches left dangling below Via3
go, and the net gets branches between what remains and the pins that it no
longer reaches (``meco/meco_release.tcl``). Such a net is left as it is
where a group would have no segment to join within 60 um of the marker. A
marker between a branch net and its own held wire on a metal layer is a
join of one net; any other such marker, on a cut layer or a spacing, is
released as above, since it can leave two overlapping cuts in the one net
(run msign-2325). Fill stays in place. Via3 and the layers above stay as
they are, and a touched net already on them keeps its wire there; a piece of
a trimmed wire that lies under a frozen Via3 stays too, since the via's pad
alone is under the minimum area (run msign-2325).

After each splice the stage checks the revision's antennas with the
sign-off's command (``meco/meco_antenna.tcl``). No diode can be added in a
metal-only change, so a gate over the rule is mended by a change of layer.
Its net, which must lie on Metal1 to Metal3 only, is drawn anew through the
routing passes and the splice, and the router sees a ring of Metal2
blockage 3.0 um wide around a window of 0.8 um about the gate's pin. The
gate's own Metal2 then stays inside the window, and the net reaches it on
Metal3, which joins the driver. A gate still over the rule after two such
attempts stops the stage, as does such a net on Via3 or above. In run
signoff-0036 the router had drawn about 200 um of Metal2 between the reset
pin of ``u_cdc.request_delay`` and the D pin of
``u_cdc.u_core_reset_sync.stage1``, which met the driver ``gain12225`` only
on Metal3, and the sign-off read a Metal2 ratio of 227.37 against 200 at
``u_cdc.request_delay`` RESET_B. The check finds the same gate on that
database, and one attempt with the ring on a copy of its routing gave no net
over the rule (run antenna-0417). Jumpers of the global router do not serve
here: on the same routing it read no antenna fault on that net's global
route and put in none (runs antenna-0414 and antenna-0415). In run
signoff-0436, on the ECO revision's database after the clock skew stage, the
check found that gate over the rule after the first splice, and the net
drawn anew with the ring cleared it at the first attempt; the sign-off's
antenna check then passed.

In run signoff-0343, on the ECO revision's final database of the same
build, the change took 58 spares in the register block's four islands and
touched 180 nets (24 of them on Via3 or above, kept). The router left 2 and
then 3 markers, and the third pass none, after four held nets were released
whole and two around their markers. No wire was added above Metal3, and
Via3 and Metal4 were not opened. The revision gave SIGNOFF PASS with no cell
added, moved or removed, the frozen check 15 of 15 and 183 nets rerouted.
