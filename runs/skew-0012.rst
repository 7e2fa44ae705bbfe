=====================================
Clock skew of the new base layout
=====================================

1 Cause
=======

The base layout made from the RTL of commit af0454d (run layout-2118, kept
in runs signoff-2324 and signoff-0036) misses the 0.7 ns skew limit of
``clk_core`` at the slow corner in the project's clock tree report: 0.732 ns
in both modes (typical 0.443 ns, fast 0.290 ns), with an insertion of
2.692 ns. The sign-off's own clocks check passes. The latest registers are
``u_sym_engine.send_lane[29]`` and ``[30]`` (2.692 ns, of which 1.067 ns in
balance pads). The 99 registers below 1.9924 ns, which is the latest arrival
less 0.7 ns, belong to the scheduler (``u_peel_sched.cols_queue``,
``order_slot``, ``order_data``, ``recent_column``, ``recent_info``,
``cols_write_*`` and ``append_column``, 1.960 to 1.992 ns).

They hang on two branches of the long western leg ``net19963``, driven by
``wire19964`` below the south-west hub. One branch runs through the pad
``clock_pad_28320250`` to taps 47 and 48 (227 registers, 87 of them early),
the other through ``clock_pad_27620243`` and ``clock_pad_27720244`` to tap 49
(76 registers, 12 early). The earliest register outside the two branches,
``u_peel_sched.flag_queue[3][2]``, arrives at 2.0055 ns, so delaying these
branches can bring the skew down to 0.687 ns at best.

2 Probe
=======

Run skew-0012 edited copies of the routed base database outside the flow,
with a script that is not committed: fillers removed, an incremental global
route around the edits with only the edited cells free in legalisation, the
wires of the changed nets removed, detailed routing, fill and
``global_connect``. It was extracted as the sign-off extracts and measured
with ``scripts/clock_tree_report.py`` and OpenSTA in the ``func`` mode. Two
variants were made:

* resize: ``clock_pad_28320250`` and ``clock_pad_27720244`` from
  ``sg13g2_buf_2`` to ``sg13g2_buf_1``, four nets rerouted;
* insert: an ``sg13g2_buf_1`` ahead of each of those two pads.

3 Results
=========

The clock tree of ``clk_core`` gave the figures of the next table (insertion
and skew in ns, both modes alike).

======  ===============  ===============  ===============
Corner  Base             Resize           Insert
======  ===============  ===============  ===============
slow    2.692 / 0.732    2.692 / 0.687    2.692 / 0.687
typ     1.725 / 0.443    1.725 / 0.405    1.725 / 0.405
fast    1.185 / 0.290    1.185 / 0.264    1.185 / 0.254
======  ===============  ===============  ===============

The resize lifts the 303 registers of the two branches by 59 to 67 ps at
slow, and the insert by 105 to 113 ps. Other registers move by at most
3.4 ps. The worst setup (+0.355 ns at slow) and hold (+0.050 ns at fast) of
the design are unchanged in both variants. The worst setup path from a
delayed register falls from +0.571 to +0.512 ns at slow, and the worst hold
into one is +0.085 ns at fast. Both routes end with no router violation.

4 Not checked
=============

In the resize variant ``check_antennas`` flags ``clock_pad_28320250/A`` on
``net19963`` at a ratio of 211 on Metal3 and 213 on Metal4 against 200. The
insert variant is clean on its nets. Neither variant was signed off: the
full antenna check, port skew, DRC, the shift mode and the typical corner's
timing were not run. Neither is part of the flow, because a base layout
change makes the ECO and metal-only revisions again, which did not fit in
the run that this record belongs to. The skew miss stays in signoff/pending.
