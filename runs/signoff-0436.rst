=====================================================================
Run signoff-0436: the three revisions with the clock skew stage
=====================================================================

1 Runs
======

The base layout of run layout-2118 (RTL of commit af0454d) missed the
0.7 ns skew limit of ``clk_core`` at the slow corner by 32 ps (runs
signoff-0036 and skew-0012), and the metal-only routing of signoff-0036
broke the antenna rule on one gate (runs/antenna-0417.rst). Commits e29f5e7
and 3561fc5 add the clock skew stage after routing (``flow/clock_skew.tcl``,
``make skew-stage``, specification section 10.6), and commit f11aff0 the
metal-only stage's antenna check (``meco/meco_antenna.tcl``, specification
section 15.6).

* skew-0405: ``make signoff`` of a clean clone of e29f5e7 in a copy of the
  build folder of signoff-0036. The skew stage stopped at once, since it
  read the index of earlier route pads before the database was loaded.
* skew-0408: the same at commit 3561fc5. The base layout of layout-2118 was
  kept by its digest, and the skew stage ran and wrote its digest. The run
  was stopped during the ECO stage that followed, because commit f11aff0
  changed the metal-only stage.
* signoff-0436: a whole ``make signoff SIGNOFF_RECORD=--record`` of a clean
  clone of commit 2ab1681 with an empty HOME in the same build folder,
  started at 04:36 UTC. The base layout and the skew stage of skew-0408
  were kept by their digests, and the ECO and metal-only stages ran anew.
  It ended at 07:20 UTC (2 hours 44 minutes) with ``make signoff: FAIL``,
  on the local density at the ECO sites and the SRAM flops alone, which
  stand in signoff/pending. Its clone was lost with the machine's session
  before its runs/signoff.csv was committed.
* signoff-1511: ``make signoff SIGNOFF_RECORD=--record`` of a clean clone of
  commit 0652d7f in the same build folder, every layout stage kept by its
  digest, beside the three extra DRC runs below. The machine's
  out-of-memory handler ended all three sign-off runs (each near 10 GB
  beside the three DRC runs' 31 GB), so it wrote no record.
* signoff-1740: ``make signoff-base SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``
  alone, the first of the three parts that ``make signoff`` runs side by
  side, in a clean clone of 0652d7f on the same build beside the DRC runs,
  with a guard that ends it when the machine's free memory falls below
  1.5 GB. The guard ended it at 17:53 UTC, 16 minutes in.
* signoff-2310: ``make signoff SIGNOFF_RECORD=--record`` of a clean clone of
  commit dcc9658 on the same build, started once the DRC runs had ended,
  every layout stage kept by its digest. The base and ECO sign-offs ran to
  SIGNOFF OPEN on the throughput goal alone and wrote their rows of
  runs/signoff.csv; the out-of-memory handler ended the metal-only sign-off,
  since the three sign-offs, started together, each reach about 15 GB.
* signoff-0108: ``make signoff-meco SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``
  in the same clone, the metal-only part of signoff-2310 again, beside
  release-0108 alone.
* drc-1509, drc-1509e and drc-1509m: ``make signoff-drc-extra``,
  ``make signoff-drc-extra-eco`` and ``make signoff-drc-extra-meco`` at two
  jobs each, in clean clones of 0652d7f on the same build, on the GDS files
  of signoff-0436. Runs drc-0436 and drc-0549 on the base and ECO GDS, and
  drc-2356 on the base GDS of signoff-0036, were ended with the machine's
  session before they gave a verdict.

Layouts, figures and logs are in the build folder of these runs; what is
quoted below was read from the logs and reports named.

2 Clock skew stage
==================

The stage read the register arrivals of skew-0408 on its own extraction of
the routed base (``5_4_clock_skew.log`` among the base flow's logs)::

    SKEW timing round 1, corners slow fast: setup 0.3551 ns, hold 0.0499 ns
    SKEW clk_core round 1: 9755 registers, latest 2.6924, earliest 1.9604, skew 0.7320 ns (target 0.640)
    SKEW clk_core plan: latest 2.6394 ns expected, lower bound 1.9994 ns, 3 edits, 0 early registers left
    SKEW clk_core edit: remove clock_pad_14520112 1 {pad of 0.1195 ns above 2 registers, 2.6922 to 2.6924 ns}
    SKEW clk_core edit: insert clock_pad_28320250/A 1 {branch of 227 registers, 1.9630 to 2.1515 ns}
    SKEW clk_core edit: insert clock_pad_27620243/A 1 {branch of 76 registers, 1.9604 to 2.1327 ns}
    SKEW clk_fab round 1: 256 registers, latest 1.3011, earliest 1.2582, skew 0.0429 ns (target 0.640)
    SKEW timing round 2, corners slow fast: setup 0.3551 ns, hold 0.0499 ns
    SKEW clk_core round 2: 9755 registers, latest 2.6394, earliest 2.0055, skew 0.6339 ns (target 0.640)
    SKEW nets over the antenna rule: 0 (before the stage: 0)

The two buffers are ``clock_pad_route_122310`` and ``clock_pad_route_222311``.
The antenna repair after the stage's routing added three diodes, so the base
holds 77,919 placed cells, four more than layout-2118.

3 Sign-off
==========

The verdicts of signoff-0436 were read from its log (``make`` output, the
sign-offs without ``-v``), since its reports were emptied by the later runs
in the same folder. Runs signoff-2310 (base and ECO) and signoff-0108
(metal-only) gave the same verdicts, setup, hold and power, and their
reports give the rest of the next table.

==================================  ==============  ==============  ==============
Item                                nitratine_fcd   ECO             metal-only
==================================  ==============  ==============  ==============
Verdict                             OPEN, 28        OPEN, 29        OPEN, 29
Setup, slow (ns)                    +0.355          +0.196          +0.196
Hold, fast (ns)                     +0.050          +0.050          +0.050
Port skew, clk_core slow (ns)       0.325           0.326           0.326
Clock figure of the sign-off (ns)   0.604           0.602           0.602
IR drop, VDD / VSS (%)              0.157 / 0.115   0.157 / 0.115   0.157 / 0.115
Power (mW)                          98.79           98.87           98.89
Placed cells                        77,919          78,136          78,136
Cells added / moved / removed       n/a             375 / 0 / 165   0 / 0 / 0
Nets rerouted                       n/a             1,279           196
Frozen check                        n/a             7 of 7          15 of 15
Antenna, DRC, LVS, routing, IR      pass            pass            pass
Lines / branches covered (%)        97.98 / 95.50   96.22 / 91.18   96.22 / 91.19
Mutants, all / control (%)          93.3 / 90.0     90.0 / 90.0     90.0 / 90.0
Bench runs' time (s)                55.4            50.1            52.4
Goals                               1 of 2          2 of 3          4 of 5
bench_decode_cycles                 61,875 (open)   61,875 (open)   61,875 (open)
==================================  ==============  ==============  ==============

The mutant survivors are 14, 28, 92 and 108 in the base draw and 13, 14,
29, 92 and 109 in the ECO and metal-only draws, as in signoff-0036. The
bench's time was read with other sign-offs running beside it; it was
39.3 s in signoff-0036.

4 Project checks
================

===================================  ==================  ==================  ==================
Check                                nitratine_fcd       ECO                 metal-only
===================================  ==================  ==================  ==================
clk_core insertion / skew, slow      2.639 / 0.634       2.640 / 0.632       2.640 / 0.632
clk_core skew, typical / fast        0.395 / 0.254       0.394 / 0.253       0.394 / 0.253
clk_fab insertion / skew, slow       1.302 / 0.043       1.305 / 0.042       1.344 / 0.047
Clock tree report                    pass                pass                pass
Leaf slots                           pass                reported            n/a
Spares                               pass, 0 used        pass, 0 used        pass, 60 used
Scan shift                           pass, 9 chains      pass, 9 chains      pass, 9 chains
Four-state check                     pass                pass                pass
Local density at the ECO sites       fail (0.743)        n/a                 n/a
SRAM flops                           fail                fail                n/a
===================================  ==================  ==================  ==================

The SRAM flop check reads capture flops within 50.1 um and 203 launch pairs
over 100 um (worst 984.3 um) with 7 read enables from gates, in both
revisions. It and the local density stay in signoff/pending.


5 Metal-only antenna check
==========================

The metal-only stage of signoff-0436 routed the change in two passes: the
first left four router markers and released the held nets beside them, the
second ended with none. The antenna check after the splice then found the
gate of signoff-0036 again::

    Metal-only antenna check, attempt 0: 1 nets over the rule (.../meco/meco_antenna_0.rpt)
    Metal-only antenna check: 1 gates on 1 nets go to attempt 1

``meco_antenna_0.rpt`` names ``u_cdc.request_delay$_DFF_PN0_/RESET_B`` on
``net12224``. Attempt 1 routed the net anew with the Metal2 ring around the
gate's pin::

    Router markers: 0, and 0 shorts between branch nets and their own held wires
    meco_splice: 182 wires spliced, 196 nets routed, 196 touched; new wires on Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX
    Metal-only antenna check, attempt 1: 0 nets over the rule (.../meco/meco_antenna_1.rpt)
    Metal-only antenna check: pass

The sign-off's antenna check passes on the result (section 3).

6 Extra DRC rules and release bars
==================================

The three extra DRC runs ended with PASS, 862 rules and no marker on each
GDS: drc-1509 on the base (27,291 s), drc-1509e on the ECO revision
(26,500 s) and drc-1509m on the metal-only revision (28,801 s). Each also
found no database shape missing from its GDS and no cell differing. With
``SIGNOFF_JOBS=2`` the sign-off runs the extra deck in one KLayout process
with ``threads=1``, and each held one core and about 7.4 GB; the earlier
extra DRC runs (drc-2209, drc-0026 and drc-0426, 7,405 to 7,700 s) ran at
the make target's default of eight jobs, so the thread count is the likely
cause of the longer runs; this was not measured.

The release bars ran as the three command lines of ``make signoff-release``
side by side at four jobs each in the clone of signoff-2310 (release-0012).
The base and metal-only lines give SIGNOFF FAIL on the throughput goal
alone, with 29 and 30 checks passed; their record checks pass against
runs/signoff.csv (17 of 17 items). The machine's out-of-memory handler ended
the ECO line, which was run again beside signoff-0108 (release-0108): SIGNOFF
FAIL on the throughput goal alone, 30 checks passed. Three sign-offs started
together with their layouts kept each reach about 15 GB, more than the
48 GB machine holds, which ended sign-offs in signoff-1511, signoff-2310 and
release-0012.

7 Not checked
=============

No layout picture of the metal-only register block was made. The picture
runs/img/signoff-0436.png shows the base's final database after the skew
stage, drawn with ``flow/layout_image.tcl``. The integration figures were
read by ``scripts/integration_figures.py`` in run figures-0204; its first
run, figures-0200, stopped at the OpenSTA step because the script passed a
relative build path to OpenSTA, which runs in a folder of its own, and the
script now makes the path absolute. No CI dry run was made of the commits
after ci-0453, which change documents, run records, signoff/pending,
runs/signoff.csv and that script only.
