=========================================================
Run signoff-0021: SRAM launch-flop copies (not merged)
=========================================================

1 Miss and change
=================

``make sram-flops`` on the release build (run signoff-1551) and on run
signoff-2325 fails on the launch side. 203 flop-to-pin pairs lie over
100 um, all from nine registers that drive pins of two macros or a mask bus
wider than the reach of one flop (``list_rest`` on the row list's 55
``A_BM`` pins at up to 1,054.7 um, the symbol engine's store write data,
address and write enable on both schedule stores, bit 3 of the row-degree
and column-list masks, lane 3 of the dense store's mask and the read enable
of slice 0's upper bank). Seven read enables come from ``en & ~write``
gates in the wrappers.

An RTL change was made for it and kept out of main. Every toggling SRAM
input is driven straight by a flop that serves its macro alone, a mask bit
has one copy per group of pins, and each read enable is a flop loaded from
``en & ~write`` of the next state. The copies carry ``(* keep *)``, since
plain synthesis merges them. It was built in three steps:

===========  ==============================================================  ======
Step         Change                                                          Flops
===========  ==============================================================  ======
1            Read enables from flops, schedule store registers once per      10,094
             store, mask copies per byte and per pin group, ``c_read`` per
             bank
2            Dense lane 3 split at the control pins, row list mask per four  10,102
             pins
3            Read address and port B controls once per bank of a pair        10,178
===========  ==============================================================  ======

The release build has 9,988 flops.

2 Proof and function
====================

A miter of the RTL frozen at 3a37ee7 and the changed RTL, with the macros
cut to ports and every macro pin paired by name, was proved for the four
changed modules by a bounded run of four cycles from a zero start and an
induction at depth 4, on each step (dense solver 1,628 pairs, bank slice
1,551, scheduler 12,944, symbol engine 9,198). A mutant that drops the dense
store's read enable term failed it. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on each step. Step 3 caught 27
of 30 mutants and 17 of 20 control mutants (goals 26 and 14). Two new
survivors appeared: mutant 97 (both row-degree ports writing one word in
the same cycle, where the verdict depends on the order in which the
macro model applies the two writes) and mutant 0 (the sign-off's idle-pin
analysis stopped without a verdict). The ECO patch applied and the ECO bench
passed 16 of 16.

3 Placement and global route
============================

At placement every launch flop of step 3 lay within 70.1 um of its pins,
and within 75.4 um after the clock tree. Global route did not pass at the
sign-off's eight threads, as the next table gives. Runs rtl-2347, rtl-0051
and rtl-0148 are the same steps at four threads.

=============  ====  =======  =====================================================  ===========
Run            Step  Threads  Global route                                           Over 100 um
=============  ====  =======  =====================================================  ===========
signoff-0021   1     8        first route clean; stopped after the placement          not reached
                              repair on one Metal3 track over the clock hubs at
                              the core centre (GRT-0232, gcell 1461.6, 986.4)
signoff-0135   2     8        with a 50% density limit over 100 um at the core       not reached
                              centre: 121 tracks over (Metal3 33, Metal4 5,
                              Metal5 83) around the limit's edge and at both ends
                              of bank slice 1's channel
grt-0227       3     8        34 tracks over (Metal3 11, Metal4 2, Metal5 21),       0 at CTS
                              30 of 32 cells at the east end of bank slice 1's
                              channel (x 2,059 to 2,110 um, y 936 to 1,094 um)
rtl-2347       1     4        stopped after the repair (GRT-0232), slice 1's         1 (107.0 um)
                              channel, west end
rtl-0051       2     4        no overflow, setup +0.020 ns, hold +0.042 ns           1 (101.8 um)
rtl-0148       3     4        34 tracks over, east end of slice 1's channel          0 at CTS
=============  ====  =======  =====================================================  ===========

Run signoff-0021 was a whole ``make signoff`` of step 1. It and run
signoff-0135 ran the remaining make steps on a missing database, and run
signoff-0135 was stopped there. The density limit of run signoff-0135 was a
wrong fix: the core centre lies at the west end of the bank channels, and
the limit pushed cells into them.

4 Cause and state
=================

The bank channels are the routing hot spot of the floorplan
(``flow/global_route_setup.tcl`` already keeps Metal3 at 0.25 for them).
Step 3 puts 19 more flops into each bank pair's channel, beside the upper
bank's pins, and their wires take the tracks at the channel's east end.
Step 2 routes, but its shared read address and write controls of a bank
pair sit 88 to 102 um from the two facing banks, so the clock stage's and
the repair's moves decide whether one crosses 100 um. The change therefore
stays out of main. The next attempt must give the copies of step 3 room in
the channels (cells of the slices that need not sit there moved out, or the
channel's east end kept for the copies) before the change is routed and
signed off. The ``sram_flops`` row stays in signoff/pending.
