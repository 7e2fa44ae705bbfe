===============================================
Schedule length with reordered remaining rows
===============================================

1 Cause
=======

SCHED_OVERFLOW needs a schedule of more than 6,144 operations, and no case
has one (specification, Verification, Open items). The searches of run record
"Mutant survivors and coverage at RTL freeze" changed the set of IDs and
reached 5,182 operations. They kept the order in which the IDs arrive, which a sender
controls as well.

2 Method
========

The dense solve takes the remaining rows in row order, and a received row's
number is its place in the ID stream, so the order of the IDs decides which
remaining rows become dense pivots and how many reductions each one takes.
``model/overflow_order.py`` builds blocks of repair IDs at K = 320 with the
largest NUM_RX that START accepts (469, since S + H + NUM_RX must not exceed
511), three quarters of them drawn at degree 5 or more. For each decoded
block it moves the IDs of the remaining received rows, among their own places
in the stream, into the order that a greedy choice gives. Each step takes
the row with the most operations: its XORs and reductions in the dense solve
and, scaled by ``--weight``, its mask bits above its pivot, which the back
elimination later reads. The reordered stream is then built again by the
reference model, and its schedule is counted.

3 Results
=========

Run survey-0117 gave the following lines (two runs of 2,000 blocks, about
four minutes each on one thread).

.. code-block:: text

   K = 320, N = 469, share 0.75, weight 1.0, seed 1, 2000 blocks, 1716 decoded
   longest schedule: block 1800, 64 inactivated columns, 5326 operations (5079 in stream order), 888 words
     peel 1216, dense solve 2402, back elimination 1113, mask runs 297
     store limit 6,144 operations, 818 short
   K = 320, N = 469, share 0.75, weight 2.0, seed 2, 2000 blocks, 1717 decoded
   longest schedule: block 25, 64 inactivated columns, 5322 operations (5073 in stream order), 887 words
     peel 1226, dense solve 2348, back elimination 1177, mask runs 285
     store limit 6,144 operations, 822 short

The figures before and after are given in the next table.

=========================================  ==================  ==================
Figure                                     Before              After
=========================================  ==================  ==================
Longest schedule found in the model        5,182               5,326
Gap to the schedule store (6,144)          962                 818
=========================================  ==================  ==================

The order gains about 250 operations over the stream order, nearly all in
the dense solve and the back elimination. The remaining rows' masks after
the peel are close to random, so a greedy choice among about 170 of them
moves each count only a few standard deviations above its mean. The
staircase masks that would reach the bound (I(I-1)/2 operations in each
elimination part) were not found.

4 Not run
=========

The result is the reference model's, and no block of this kind was run on
the RTL or in the bench. Whether any input through the ports reaches
SCHED_OVERFLOW is still not decided, and survivor 14 keeps no test. The
searches did not combine the reordering with the ID-set searches of the
earlier record.
