==========================================================
Bank block routability: channels, column street, ingress
==========================================================

1 Runs
======

All runs read one copy of the RTL, taken from the working tree at the start
of this work, and used four threads. Each went through placement with setup
repair, the floorplan check and the early sign-off run, then detailed
placement, the clock tree of ``flow/cts.mk`` as it stood (the project's own
trunks and taps, with repair after the tree) and global route with
``SKIP_INCREMENTAL_REPAIR=1``. The runs are listed in the next table.

=========  ==========================================================================
Run        Content
=========  ==========================================================================
r3         Previous record, stock clock tree, for reference
t1         Bank channels 150 um wide instead of 110 um
t2         As t1, with a 120 um street between the bank columns kept free of cells,
           ingress pins moved up toward the middle of the bank block, and the
           channel mouth limit moved in front of the mouth (200 um at 30%)
t3         The flow of t2 as copied into ``flow/``, with the clock tree scripts of
           the working tree at 11:16 UTC, which had changed since t2's snapshot
=========  ==========================================================================

2 Cause
=======

The SRAMs block Metal2 and Metal3 over their whole area, and their Metal4
supply pins (``VDD!``, ``VSS!``, ``VDDARRAY!``) and obstructions tile Metal4
across the full width of the macro with no free track between them. Global
route therefore finds no upright capacity over any bank, and only Metal5 runs
over them, east to west, between the macro grid's straps. The bank block is
a wall, 1,220 um tall, for every upright wire. In r3 the wires that cross the
lower bank row (y 894 um) passed as the next table shows.

==========================================  ======  ===================
Crossing at y 894 um (r3)                   Nets    Tracks used
==========================================  ======  ===================
West of the bank block, x 1,250 to 1,478     389    Metal2 297, Metal4 219
Over the banks                                 7    all overflowing
Gap between the columns (40 um)               95    Metal2 38, Metal4 57
East edge strip (30 um)                       99    Metal2 52, Metal4 65
==========================================  ======  ===================

The 40 um gap and the east strip were full, so every other wire between the
engine band and the channels, the AHB read data of the register block (which
the placer puts in the engine band, not at the north edge) and the clock
branches ran up beside the west edge of the bank block, past the lower
channel's mouth. The mouth itself carried 258 nets, most of them inside one
slice. In r3, 540 slice cells (read data, accumulator, stored and hold flops
of the westmost data bits) sat west of the bank block after placement, and
625 after the tree. The ingress pipeline also ran along the lower channel,
since its pins faced it.

3 Changes
=========

The changes are listed by file in the next table.

=============================  ==============================================================
File                           Change
=============================  ==============================================================
flow/macro_placement.tcl       Bank channels 150 um (``bank_channel``), gap between the bank
                               columns 120 um, schedule stores still 40 um apart
flow/tapcell.tcl               Hard blockage over the column gap beside the banks, mouth
                               limit 30% over 200 um in front of each channel mouth only
flow/pin_constraints.tcl       Ingress window centred toward the middle of the bank block,
                               within the middle third of the west edge
scripts/check_floorplan.py     Pair channel checked against 150 um
flow/layout_image.tcl,         Congestion picture of a global-routed database
flow/flow.mk                   (``make flow-congestion``)
=============================  ==============================================================

4 Results
=========

Slack is at the slow corner with estimated parasitics, in the flow's
constraints. r3 read an older copy of the RTL and had the stock clock tree,
so its figures compare only in kind. The figures of the runs are given in
the next table.

==========================================  ===============  ===============  ===============  ===============
Figure                                      r3               t1               t2               t3
==========================================  ===============  ===============  ===============  ===============
Bank channel, column gap (um)               110, 40          150, 40          150, 120         150, 120
Ingress pins centred at y (um)              987              988              1,168            1,168
WNS after repair_design (ns)                -1.447           -1.357           -2.006           -2.006
WNS clk_core, func mode, placed (ns)        +0.021           +0.018           +0.005           +0.005
TNS, placed (ns)                            0.000            0.000            0.000            0.000
WNS clk_fab, placed (ns)                    +3.232           +2.731           +2.993           +2.993
Placed cells                                63,195           64,137           64,150           64,150
Scheduler region, highest 50 um window      0.603            0.629            0.712            0.712
Scheduler region, 95th percentile           0.516            0.526            0.536            0.536
Slice cells west of the bank block, tree    625              368              186              n/a
Setup, hold after the tree (ns)             n/a              +0.005, +0.050   +0.016, +0.050   -0.290, +0.050
Global route overflow, total                274              stopped          0                0
Extra iterations of global route            3 rounds         over 30          under 5          9
Global route wirelength (um)                8,269,336        n/a              8,175,636        8,178,033
Global route stage (s)                      1,631            stopped, 1,063   652              659
Setup WNS, TNS at global route (ns)         n/a              n/a              -0.609, -109.0   -0.806, -123.2
Hold WNS, TNS at global route (ns)          n/a              n/a              -0.622, -73.5    -0.588, -60.3
==========================================  ===============  ===============  ===============  ===============

The global route figures per layer are given in the next table.

=====  ===============================  ========  ========  ========  ========  ==========
Run    Point                            Metal2    Metal3    Metal4    Metal5    Total
=====  ===============================  ========  ========  ========  ========  ==========
r3     final, GRT-0116                  24        15        104       131       274
t1     extra iteration 25, stopped      n/a       n/a       n/a       n/a       208 gcells
t2     final                            0         0         0         0         0
t3     final                            0         0         0         0         0
=====  ===============================  ========  ========  ========  ========  ==========

t1 went through the first 30 extra iterations and was stopped in the second
round, after the router had taken the non-default rule off a clock net, to
leave time for t2. Its overflow stood at 147 gcells after 15 iterations, 73
after 20 and 208 after 25, all between x 1,400 and 1,700 um and y 800 and
1,200 um, at the west ends of the lower pair and the mouth between them, as
in r3. The congestion reports give no layer for a gcell, so its split by
layer is not known.

t2 needed fewer than five extra iterations, and t3 nine. At the fifth, 450
(t2) and 458 (t3) gcells still overflowed around the dense store and the row
list (x 0 to 800 um, y 1,300 to 1,600 um), in the strip between them and the
west edge, and none were left at the end. The placed database of t3 has the
same checksum as that of t2, so the two differ only in the clock tree. Its final lines were::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          557321        221078           39.67%             0 /  0 /  0
    Metal3          824421        363572           44.10%             0 /  0 /  0
    Metal4          844494        144839           17.15%             0 /  0 /  0
    Metal5          995858        189803           19.06%             0 /  0 /  0
    Total          3222094        919292           28.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8175636 um

In t2, 236 nets cross the lower bank row through the street (Metal2 67,
Metal4 169), 346 beside the west edge of the bank block and 48 in the east
strip. The congestion of t2 is shown below, with the macros drawn as full.
The street and the west half of the lower channel are the most used areas.

.. image:: img/grt-1115-congestion.png
   :width: 600

The same picture of r3 (run grt-0945) was drawn but is not kept here.

5 What failed or went unchecked
===============================

* t1 was stopped during global route, so its final overflow and its split by
  layer are not known.
* The three changes of t2 went in together. Which of them global route
  needed, and by how much, was not measured. The ingress pipeline of t2 still
  lies along the lower channel (median y 985 um), so the pin move did not
  take it out of the channel.
* The scheduler region's highest 50 um window rose from 0.603 (r3) to 0.712,
  against the 60% that the ECO needs, because the bank block moved 80 um west.
  Its 95th percentile rose from 0.516 to 0.536. Where that window lies was not
  traced.
* At global route, with its estimated parasitics and no incremental repair,
  t2 reads a setup WNS of -0.609 ns and a hold WNS of -0.622 ns. The worst
  hold path is a scan shift from ``u_sym_engine.out_data[1][52]`` into
  ``g_slice[1].u_slice.hold_data[52]`` (pin ``SCD``), whose capture clock
  arrives 1.3 ns after the launch clock. The tree and its repair were left as
  ``flow/cts.mk`` has them. With the newer clock scripts, t3 ends the tree at
  -0.290 ns of setup.
* The register block (``u_reg_ahb``, ``u_cdc``) is still placed in the engine
  band, about 1,300 um from its AHB pins, instead of at the north edge. The
  egress registers sit in the upper channel instead of the east end of the
  engine band, and the ingress FIFO in the lower channel. A fence for the
  egress flops was written and tested on a floorplan, but not run, since
  global route cleared without it.
* In t2, 69 read-data capture flops still lie more than 100 um from their
  SRAM pin in x alone (at most 433 um, r3 71 and 456 um), against the
  floorplan's 100 um. Placed timing meets, but nothing in the flow holds
  them to the rule.
* The strip between the dense store, the row list and the west edge held the
  last overflow in t2 and t3, and the lower channel and the street are the
  most used areas. Detailed routing was not run, so their effect on it is not
  known.
* The specification and the architecture still give 110 um bank channels,
  bank columns 40 um apart and ingress pins centred on the middle of the west
  edge. They, and the design review, need the new figures.
* The early sign-off runs used the configuration of the snapshot's commit.
  t2 was also run against the working tree's configuration (``t2_early_wt``),
  and passed the same items. The floorplan check was run with
  ``scripts/check_floorplan.py`` from each snapshot, which is what
  ``make flow-check`` runs. Its new channel figure fails r3's database, as it
  should.

6 Flow in the working tree
==========================

After t2 passed placement, the floorplan check and the early run, its
``flow/macro_placement.tcl``, ``flow/tapcell.tcl``,
``flow/pin_constraints.tcl`` and ``scripts/check_floorplan.py`` were copied
into the working tree. t3 ran from a new snapshot of that tree, with the
congestion picture added to ``flow/layout_image.tcl`` and ``flow/flow.mk``,
which were copied after its placement passed. Its picture is made by
``make flow-congestion FLOW_WORK=...`` on the run's folder.

The placement of t3 (run grt-1151) is shown below.

.. image:: img/grt-1151.png
   :width: 600
