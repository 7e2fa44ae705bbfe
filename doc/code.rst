==================
Code and schedule
==================

1 Code
======

Nitratine-FCD uses a systematic binary raptor code. A block of K source
symbols is extended to L intermediate symbols (the columns), which satisfy S
LDPC rows and H dense rows. Every received symbol is the XOR of the columns of
its LT row, which is derived from the symbol ID alone. A decode solves the
columns from the received rows and the precode rows, then regenerates source
symbols 0 to K-1 from their LT rows. An encode solves the columns from source
IDs 0 to K-1 and then generates repair symbols from their LT rows. The block
sizes are given in the next table.

=====  ================================  ======================================
Name   Value                             At K = 320
=====  ================================  ======================================
S(K)   16 for K up to 128, 32 above      32
H(K)   10                                10
L(K)   K + S + H                         362
M(K)   K + S, the span of a dense row    352
W_H    32 segments per dense row         33 columns with the identity column
=====  ================================  ======================================

Columns 0 to K-1 are source columns, K+s is the identity column of LDPC row s
and K+S+h the identity column of dense row h. S + H is 42 at most, so N can
reach 469 at K = 320, which is 1.46 K.

1.1 Hash
--------

Every random value of the code comes from one counter-based hash of 9 rounds
on two 16-bit halves u and v. The input is u = index and v = {domain, key[8:0],
draw[5:0]}, with the domain in bit 15. Each round j (0 to 8) computes

.. code-block:: text

   f = (rotl(u, 1) & rotl(u, 8)) ^ rotl(u, 2)
   (u, v) = (v ^ f ^ C[j], u)

and the output word is w = {u, v} after round 8. The round constants are given
in the next table.

=====  ======  =====  ======  =====  ======
Round  C[j]    Round  C[j]    Round  C[j]
=====  ======  =====  ======  =====  ======
0      0x9E37  3      0x7C15  6      0x5CED
1      0x79B9  4      0xF39C  7      0xC834
2      0x7F4A  5      0xC060  8      0x1082
=====  ======  =====  ======  =====  ======

Note that w[15:0] is u after round 7. The degree is taken from it, so the
hardware compares it beside the last round.

1.2 LT rows
-----------

The LT row of ID x uses the key J(K) when x is below K and 0 otherwise, with
domain 0. Draw 0 gives the degree d, which is 1 plus the number of thresholds
in the next table that w[15:0] reaches (unsigned compare).

=======  =========  ===========
Degree   Threshold  Probability
=======  =========  ===========
1                   3.0 %
2        1,966      48.0 %
3        33,423     16.0 %
4        43,909     9.0 %
5        49,807     7.0 %
6        54,395     5.0 %
7        57,672     12.0 %
=======  =========  ===========

Draws i = 0 to d-1 each give one column. The candidate is c = (w[31:16] x L)
>> 16 from the draw's own word. If c is already a column of the row, the next
value upward is tried, wrapping from L-1 to 0, until a free one is found. The
row lists the columns in draw order, unsorted. A row therefore needs exactly d
draws, and draw i walks at most i steps.

1.3 LDPC rows
-------------

S is a power of two, so every LDPC quantity is a bit field. Source column c
has block g = c >> log2(S), base b = c mod S and step a = (2g + 1) mod S. It
lies in LDPC rows b, b + a and b + 3a (mod S). Identity column K+s lies in
LDPC row s only.

LDPC row s lists, block by block (g = 0 up to ceil(K/S) - 1), the columns
g S + b for the three bases s, s - a and s - 3a (mod S) in ascending order,
skipping any column at or above K, and then its identity column. Its list is
therefore ascending. The column-wise view of column c is its three LDPC rows in
ascending order.

The three rows of a column are always distinct. S is at least 16 and a is odd,
so a, 2a and 3a are non-zero modulo S. No two source columns share their set
of LDPC rows. A second odd step a' gives the same set only if {a', 3a'}
equals {a, 3a}, {-a, 2a} or {-3a, -2a} modulo S. Each case needs either 8a,
7a, 5a or 3a to vanish modulo S, or an even a', which cannot occur. The steps
of different blocks differ while g stays below S/2, which holds for every K up
to 320. An arithmetic progression {b, b + a, b + 2a} would fail this test,
because steps a and -a give equal sets, and was rejected for that reason.

1.4 Dense rows
--------------

Dense row h (domain 1, key 0) takes one column from each segment j = 0 to 31
of columns 0 to M-1 and then its identity column K+S+h. Segment j starts at
(j M) >> 5 and has length len_j = ((j+1) M >> 5) - start_j. With the hash word
w of draw j, the column is start_j + ((w[31:16] x len_j) >> 16). An empty
segment (M below 32) gives no column. The list is ascending, so the columns are
distinct. Dense rows stay out of the adjacency lists and out of peeling.

1.5 Systematic index
--------------------

J(K) is the smallest value from 0 to 511 for which the encode system of K
(IDs 0 to K-1 in order, N = K) completes the schedule of section 3 with no
error. It is held as a constant table of 7-bit values, given below with 16
values a line, the first line holding K = 1 to 16.

.. code-block:: text

     0,  0, 12,  6,  0, 25, 12, 42,  4,  4,  5, 34,  4,  0,  9,  6,   K =   1 to  16
     6,  5,  2,  4,  2,  1,  5,  7,  0,  0,  0,  3,  6,  0,  3,  0,   K =  17 to  32
     7,  3,  4, 11,  9,  1,  3,  8,  2, 13,  4,  1,  2,  3,  3,  4,   K =  33 to  48
     0,  6,  6,  9,  0,  2,  0,  4,  2,  3,  0,  2,  4,  0, 22, 13,   K =  49 to  64
     0,  0, 10,  1,  4,  0,  4, 11,  0, 13,  0,  0,  2,  0,  2, 13,   K =  65 to  80
     9, 14,  0,  3,  6,  0,  2,  8,  2, 10,  2,  2,  6,  4,  4, 11,   K =  81 to  96
    12,  2,  0,  2,  4,  2,  1,  8,  6,  2,  4,  0,  0,  1,  2,  4,   K =  97 to 112
     8, 12,  4,  2, 10,  0,  2, 13,  4,  1,  4, 17, 17,  4, 23,  1,   K = 113 to 128
     6,  2,  7,  4, 18,  4,  4,  5,  1,  1,  4,  1,  4,  6,  4,  1,   K = 129 to 144
     5,  2,  4,  4,  0, 31,  4,  4,  8, 20, 21,  2, 15,  8,  2,  5,   K = 145 to 160
     5,  2,  5,  4,  4,  5,  5, 11,  4,  6,  4,  0,  2,  6,  6,  6,   K = 161 to 176
     6,  3,  2,  5,  1,  3,  2,  0,  2,  4,  0,  1,  2,  0,  2,  0,   K = 177 to 192
     0,  3,  1, 11,  6,  1, 10,  2, 10,  2,  8, 12,  6,  0,  6,  4,   K = 193 to 208
     1, 17,  0,  2,  5,  2, 11,  6, 18, 10,  4,  0, 40,  6, 11,  8,   K = 209 to 224
    34,  6,  2,  2,  6,  2,  0,  2,  4,  1, 14,  0,  3,  1, 21,  2,   K = 225 to 240
     0, 10,  1, 10,  8,  6,  3, 10,  6,  0,  2, 18, 34, 15, 13,  0,   K = 241 to 256
     5,  1, 20,  6, 11,  1,  0, 10,  6,  6,  6,  7,  2, 10,  2, 20,   K = 257 to 272
     2, 16, 21,  2, 20, 13, 25, 17,  2,  8,  1, 21, 34, 15,  8,  2,   K = 273 to 288
     8,  5, 34, 39,  0, 14, 14,  2,  8,  0, 10, 14, 25,  0, 22,  1,   K = 289 to 304
    12, 17,  1, 35,  2, 26, 33,  0,  2, 11, 77, 13, 17, 27,  2, 38,   K = 305 to 320

2 Tuple generator
=================

``fcd_tuple_gen`` gives the column lists of section 1, one value a cycle. The
scheduler owns its single port and also serves the regeneration lookups of
the engine through it. Its ports are given in the next table.

================  =====  =====  ==================================================
Port              Dir    Width  Function
================  =====  =====  ==================================================
clk, rst_n        in     1      Core clock, synchronized core reset
scan_mode         in     1      Test enable of the pipeline clock gate
tg_k              in     9      K of the block, stable while a block runs
tg_s_rows         out    6      S, registered from tg_k
tg_h_rows         out    6      H, registered from tg_k
tg_l_cols         out    9      L, registered from tg_k
tg_req_valid      in     1      Request handshake
tg_req_ready      out    1      Request buffer empty
tg_req_kind       in     2      0 LT row of an ID, 1 LDPC row, 2 dense row, 3 LDPC rows of a column
tg_req_index      in     16     ID, row or column
tg_col_valid      out    1      Column handshake
tg_col_ready      in     1      Stalls the whole pipeline, so it must come from a flop
tg_col            out    9      Column (kinds 0 to 2) or LDPC row (kind 3)
tg_col_last       out    1      Last value of the request
================  =====  =====  ==================================================

Values come in request order. A request whose row or column has no members (an
LDPC or dense row number out of range, a kind 3 column at or above K+S)
returns the single value 511 with tg_col_last. A kind 3 column from K to
K+S-1 returns its one LDPC row.

The generator has nine pipeline stages, which are given in the next table. All
stages share one clock gate, enabled when the output is empty or taken, so a
stall holds every stage at once.

=====  ==============  ====================================================================
Stage  Name            Work
=====  ==============  ====================================================================
0      Issue           Takes a request from the buffer, walks draws, blocks or segments
1      Hash 1          Rounds 0 to 2, LDPC member values b, b +- a, b +- 3a
2      Hash 2          Rounds 3 to 5, LDPC sort and pick
3      Hash 3          Rounds 6 to 8, degree thresholds beside round 8
4      Scale 1         16 x 9 partial products in carry-save form, drop and last flags
5      Scale 2         Carry-propagate add, candidate column
6      Probe           Candidates c + 0 to c + 6, each reduced once by L, and the dense offset
7      Check           First candidate not taken by an earlier draw of the row
8      Output          tg_col, tg_col_last, tg_col_valid
=====  ==============  ====================================================================

The first value of a request leaves 8 cycles after the request is accepted.
The issue stage needs a row's degree at draw 4, when draw 0 has reached stage
3. Draws 0 to 3 are therefore always issued, and those at or past the degree
are dropped before the output. The cost of each kind in the issue stage is
given in the next table.

=======  ===========================  =====================
Kind     Cycles                       At K = 320
=======  ===========================  =====================
0        max(d, 4)                    4.53 mean
1        3 ceil(K/S) + 1              31
2        33                           33
3        3 (column below K)           3
Single   2 (one value only)           2
=======  ===========================  =====================

A back-to-back run measured 6,877 cycles for 1,000 LT rows, every LDPC and
dense row and all 362 columns at K = 320, against 6,827 issue cycles plus the
latency and the single-value requests. The synthesis figures are given in the
next table. Both runs read the slow library with ``read_liberty -lib`` for the
clock gate cell before ``read_slang rtl/fcd_tuple_gen.sv rtl/fcd_clock_gate.sv``.

====================================================  =====  =====  ==========
Yosys run                                             Cells  Flops  Area (um2)
====================================================  =====  =====  ==========
``synth -top fcd_tuple_gen``                          4,858  632    n/a
``synth -flatten``, ``dfflibmap``, ``abc -D 8474``    5,028  632    73,700
====================================================  =====  =====  ==========

OpenSTA on the mapped netlist, with the slow library, 5 % late derate and
0.25 ns of uncertainty, gives a worst setup slack of 1.58 ns before placement.
The worst path is the request select of the issue stage, whose fanout is not
yet buffered.

3 Schedule construction
=======================

The scheduler builds one schedule per block from the received IDs of pass 0.
The operation encodings, the word format and the trace are given in the
Schedule section of the specification. The rows, their columns and the order in
which they are used are defined here, and the RTL and the reference model must
produce the same operations.

Peeling uses the LDPC rows and the received rows. Dense rows are never active
and are only used in the dense solve. For each row the list order of section 1
holds. The rows that contain column c are visited LDPC rows first (ascending),
then received rows (ascending entry).

3.1 Peeling
-----------

Every LDPC and received row starts ACTIVE with its list length as degree, and
every column starts ACTIVE. The ripple is a FIFO that starts with every row of
degree 1 in ascending entry order. The loop below runs until no column is
ACTIVE.

1. If the ripple is not empty, its head r is popped. A popped row of degree 0
   becomes REMAINING and the loop restarts.
2. If the ripple is empty, r is the lowest-numbered ACTIVE row of the smallest
   degree of 2 or more. If no such row exists, every ACTIVE column is
   inactivated in ascending order and peeling ends.
3. The active columns of r in list order are a1 to am. Column a1 becomes
   PIVOT(r), and a2 to am are inactivated in that order, each taking the next
   inactive index. Row r becomes a pivot and joins the pivot order.
4. Forward substitution: for every column of r in list order that is PIVOT(q)
   with q not r, an XOR q is emitted and mask[r] ^= mask[q]. Every INACTIVE(u)
   column flips bit u of mask[r]. The run START r, XOR q and so on is emitted
   only if it holds an XOR.
5. Walk: for each column a1 to am and each ACTIVE row t other than r that holds
   it, deg[t] falls by 1, and t is pushed at the ripple tail when it reaches 1.

A row is pushed exactly when its degree reaches 1 and stays in the ripple until
popped, so an empty ripple leaves no ACTIVE row of degree 1. When peeling ends,
every ACTIVE row, including those still in the ripple, becomes REMAINING. The
65th inactivation, in step 2 or step 3, ends the block with INACT_LIMIT, and
INACT_COUNT then reads 64.

In the ECO revision the loop stops after step 5 of a pick whose step 3 took
the inactive count from below LIMIT to LIMIT or above, and goes on at step 1
after CONTINUE. The inactivations of step 2 never stop it. The order of the
loop, and therefore the schedule, does not depend on the stop.

3.2 Dense solve
---------------

The REMAINING rows are taken in ascending entry order (LDPC, dense, received).
Before each row the number of dense pivots is compared with the inactivated
column count, and the solve stops taking rows when they are equal, so a block
without inactivated columns takes none. For each row r:

1. For every column in list order, PIVOT(q) emits XOR q and mask ^= mask[q],
   and INACTIVE(u) flips bit u.
2. For u = 0 to 63, where bit u is set and dense pivot P[u] exists, mask ^=
   P[u].mask and XOR P[u].entry is emitted.
3. A non-zero mask makes r the dense pivot P[u0] of its lowest set bit u0, with
   that mask. The run START r with its XORs is emitted if it holds an XOR. A row
   whose mask is zero is dependent and emits nothing.

If the dense pivots are fewer than the inactivated columns after the last
REMAINING row, the block ends with RANK. Back elimination then runs for u = 63
down to 0 where P[u] exists, as START P[u].entry followed by XOR P[v].entry for
every set bit v above u in ascending order (only if it holds an XOR). Entry
P[u].entry then holds column u. Back substitution follows in pivot order, as
START p and MASK for every pivot row p with a non-zero mask, and END closes
the schedule.

The column map is map[c] = q for PIVOT(q) and P[u].entry for INACTIVE(u). The
scheduler writes it into the row-degree store once the schedule is complete.

3.3 Errors
----------

Errors are reported in the order in which the schedule is built, and only the
first counts. INACT_LIMIT and SCHED_OVERFLOW can occur during peeling,
SCHED_OVERFLOW during the dense solve, RANK after the last REMAINING row, and
SCHED_OVERFLOW during back elimination and back substitution. The operation
count includes END, and SCHED_OVERFLOW is raised when the 6,145th operation
would be written. After a complete schedule SCHED_WORDS is ceil(operations / 6).

4 Streams
=========

In a decode the egress sends, for every ID x from 0 to K-1, nb_p beats of the
XOR of bank entries map[c] over the columns c of the LT row of x, slice 0
first, with tuser = x. In an encode the output IDs are REPAIR_FIRST + i modulo
65,536 for i = 0 to REPAIR_COUNT-1, generated the same way. An output ID below
K gives back its source symbol. tlast is set on the last beat of each pass.

A later pass whose ID CRC differs from pass 0's ends the block with
ID_MISMATCH at the end of its ingress. The egress of the earlier passes is
then complete and nothing of that pass is sent. A different sequence with the
same CRC is not found. The CRC is given in the specification, section 5.

5 Cycle estimate
================

The reference model estimates the cycles from the first ingress beat to the
last egress beat with the per-step costs of the next table.

======================  ============================================================
Step                    Cost
======================  ============================================================
Ingress                 1 beat a cycle, N x nb_p cycles a pass
Adjacency build         LDPC rows first (3K + S values), then each received row after its ID has arrived, max(d, 4) cycles, plus 8 cycles of latency
Peeling                 2 cycles a pick plus the larger of the row length and the walk visits, 1 cycle an empty pop
Dense solve             Row length plus reductions plus 2 a taken row, 1 a back-elimination op, 1 a masked pivot row, 1 a map entry
Replay                  1 cycle a micro-operation (MASK expanded) plus 6 a pass
Regeneration            max(d, nb_p) cycles an output symbol plus 8 a pass
Zeroing                 Hidden behind the ingress
======================  ============================================================

The budget of the throughput block is given in the next table, from
``python3 model/survey.py budget`` (K = 320, N = 336, 32 beats, 11 inactivated
columns).

=====  ======  ===============  ===========  ==========  =============  =======
Banks  Passes  Pass 0 schedule  Replay/pass  Regen/pass  Later ingress  Total
=====  ======  ===============  ===========  ==========  =============  =======
6      11      7,234            3,283        1,214       9,744          66,448
8      8       7,234            3,283        1,451       9,408          54,514
10     7       7,234            3,283        1,607       9,072          50,542
=====  ======  ===============  ===========  ==========  =============  =======

At 8 banks the pass 0 schedule takes 7,234 of its 8,000 cycles (build 2,516,
peeling 3,640, dense solve 1,078), and replay with regeneration takes 4,734
cycles a pass, within the share that the specification derives in its cycle
budget. The bench measures 55,006 cycles for this block. The survey's
slowest block (seed 499, 18 inactivated columns) is estimated at 60,739
cycles and takes 61,875 on the RTL, and 5 of the 1,000 throughput blocks take
more than 60,000 cycles on the RTL, as the specification gives in its cycle
budget.

6 Survey
========

The figures below come from ``python3 model/survey.py all --seeds 1000``, which
also records them in the results text of the model folder.

The LT degree over all 65,536 IDs at K = 320 has a mean of 3.315, and the mean
of max(d, 4) is 4.525. The throughput workload (source IDs lost with 5 %
probability, then repair IDs upward) gave the figures of the next table.

===========================  =======  =======
Figure (1,000 blocks)        Mean     Max
===========================  =======  =======
Decode failures              0        0
Inactivated columns          10.9     18
Schedule words               462      498
Micro-operations a pass      3,301    4,015
Mask XORs a pass             820      1,352
Block cycles                 54,764   60,739
Pass 0 schedule cycles       7,290    7,624
===========================  =======  =======

The decode failure rate against the number of received symbols at K = 320,
over 200 blocks a point, is given in the next table.

====  =====  ========
N     Extra  Failures
====  =====  ========
320   0      173
324   4      12
328   8      1
332   12     0
336   16     0
352   32     0
====  =====  ========

Encode succeeds at every K from 1 to 320. The most inactivated columns are 34
(K = 210), the longest schedule is 539 words (K = 306), and J(K) has a mean
of 7.1 and a maximum of 77.

At the highest overhead (K = 320, N = 469, 1,000 blocks) the row lists hold at
most 2,546 edges of 3,584, and one column lies in at most 17 rows. A column
list that starts every column on a new 7-entry word needs up to 512 words. In
the RTL each column starts its own word of six rows and a link, and further
words come from words L to 459. ID sets biased to high degrees can overflow
the column lists from about N = 370, as the specification gives for
ADJ_OVERFLOW in its Error statuses section.

Blocks that peel to exactly 64 inactivated columns were made from repair IDs
biased to degrees 5 to 7 (158 of 4,000 seeds). Each has 80 REMAINING rows. The
incremental dense solve of section 3.2 was rank-deficient in none of them,
while filling the 64-entry dense store with the first 64 REMAINING rows and
then eliminating would have failed in 111. Their schedules hold at most 5,087
operations (848 words of 1,024), and a pass replays up to 11,008
micro-operations, so such a block, whose column lists fit, decodes correctly
but takes about 110,000 cycles.

7 Test vectors
==============

``python3 model/gen_cases.py`` writes the cases into tests/cases and lists
them in index.txt. Each case NAME has three files for ``$readmemh``, each with
a first comment line that names the generator. NAME.cfg.hex holds the 32-bit
words of the next table, one a line.

====  ====================================  ====  ====================================
Word  Content                               Word  Content
====  ====================================  ====  ====================================
0     Mode (0 decode, 1 encode)             8     Expected SCHED_WORDS
1     K                                     9     Expected OP_TRACE
2     NUM_RX                                10    Ingress beats in the file
3     SYM_BEATS                             11    Egress beats in the file
4     REPAIR_FIRST                          12    S
5     REPAIR_COUNT                          13    H
6     Expected ERROR_CODE (0 for success)   14    Cycle estimate of the model
7     Expected INACT_COUNT                  15    Number of passes
====  ====================================  ====  ====================================

Words 8 and 9 are 0 when the schedule was not completed. Words 7 to 9 hold the
values of pass 0 for an ID_MISMATCH. NAME.in.hex holds every ingress beat of
all passes and NAME.out.hex every expected egress beat, each as 21 hex digits
{3'b0, tlast, tuser[15:0], tdata[63:0]}. In an encode the ingress tuser is the
symbol number, which the core ignores. After a framing error the remaining
beats of the file are accepted and discarded while the core is flushing. The
cases are listed in the next table.

=====================  ======================================================================
Case                   Purpose
=====================  ======================================================================
workload               Throughput run, K = 320, N = 336, 32 beats
decode_inact           Inactivated columns and back substitution compared beat by beat
decode_repair_only     Repair IDs only, spread over the whole ID range
decode_multipass       Passes of 4, 4 and 2 beats
stale_a, stale_b       Same IDs with different data, run back to back
encode_k1              K = 1, output IDs 0 to 3, ID 0 gives the source symbol back
encode_k320            K = 320, repair IDs 320 to 343
encode_k210            The K with the most inactivated columns, output IDs across the wrap
limit64                Exactly 64 inactivated columns, 1 beat
error_inact_limit      More than 64 inactivated columns
error_rank             Rank-deficient decode
error_id_mismatch      Pass 1 swaps two IDs, egress of pass 0 only
error_framing_early    tlast on beat 10 of 36
error_framing_missing  No tlast on the last beat
decode_inact46         46 inactivated columns, a back elimination run of one pivot alone
decode_wide            K = 8, N = 160, columns of about 15 rows in three list words each
decode_repeated        IDs sent twice, nine directly after themselves and six at the end
error_adj_overflow     N = 469 repair IDs of degree 7, column lists full: ADJ_OVERFLOW
error_framing_late     FRAMING at the end of pass 0 while the scheduler still peels
decode_flag_link       K = 80, N = 301, repair IDs sent up to four times: a ripple link write and
                       a pending pivot flag meet on one row as a walk ends
encode_sweep           Encode at every K from 1 to 320, IDs K-1 and K, one beat each
=====================  ======================================================================

Every decode case is checked by the generator against the source symbols it
encoded. Received rows always lie above the constraint rows, so every decode
case also covers the column map. SCHED_OVERFLOW has no case, because no block
that stays within 64 inactivated columns was found to exceed 5,087 operations.
The expected code of error_adj_overflow follows the list capacity rule of the
specification's section on error statuses (335 list words needed beyond the
heads against 98). The model's own schedule reports INACT_LIMIT for that
block, because it does not model the capacity of the lists, so the generator
writes ADJ_OVERFLOW into the case.
encode_sweep holds 16 configuration words per K, the 320 source beats with
tlast clear, and 2 egress beats per K. The bench's encode runs take K up to
256 of it.

The cases of the ECO revision, named eco_*, have six more configuration
words, given in the next table. The stop changes no other word, so words 0
to 15 are those of the same block in the base revision.

====  ======================================================================
Word  Content
====  ======================================================================
16    LIMIT written into CTRL
17    1 if the selection stops, else 0
18    Number of the pick after which it stops, counted from 1, else 0
19    Inactive count before that pick, else 0
20    Inactive count after that pick, else 0
21    Inactive count at the start of the final sweep, ffffffff without a sweep
====  ======================================================================

The ECO cases are listed in the next table.

=====================  ======================================================================
Case                   Purpose
=====================  ======================================================================
eco_limit_jump         LIMIT 10, a pick of three columns takes the count from 9 to 11
eco_limit0             The block of eco_limit_jump with LIMIT 0, no stop
eco_pause              LIMIT 6 in a decode of three passes
eco_limit_last         LIMIT 8, reached by the last pick of the peel
eco_encode             Encode K = 210 with LIMIT 20
eco_limit_sweep        LIMIT 18, reached only by the final sweep, no stop
eco_limit64            The block of limit64 with LIMIT 64, a stop after pick 157 of 298
eco_limit65            The block of limit64 with LIMIT 65, no stop
eco_limit64_error      The block of error_inact_limit with LIMIT 64, a stop, then INACT_LIMIT
=====================  ======================================================================
