==============================================
Antenna gate of the metal-only routing
==============================================

1 Cause
=======

In run signoff-0036 the sign-off's antenna check failed the metal-only
revision on one gate: ``u_cdc.request_delay$_DFF_PN0_/RESET_B`` on
``net12224``, a Metal2 cumulative area ratio of 227.37 against 200. The net
is the core reset from the buffer ``gain12225`` (y = 1,403 um) to the reset
pins of the crossing's flops and the D pin of
``u_cdc.u_core_reset_sync.stage1`` (y = 1,877 um). It was not part of the
change: it crossed a used spare's pin and was routed again as a branch (9
pieces off, ``meco.rpt``). The router drew a vertical Metal2 run of about
200 um near x = 1,226 um between ``u_cdc.request_delay`` (y = 1,763 um) and
the synchronizer's D pin, and that run met the rest of the net, and the
driver's diffusion, only on Metal3. The ECO revision's wire of the same net
had 100 um of Metal2 there and passed.

2 Runs
======

All runs are on copies of the metal-only flow folder of run signoff-0036
(the ECO database of that build), with the routing pass that had ended
without a marker run again.

* antenna-0414: ``repair_antennas -jumper_only -ratio_margin 50`` between
  the global and the detailed route of the routing pass. The global
  router's own check found one net over the rule on its routes
  (``reg_k[3]``, Metal1, 280.78 on its estimate), none on ``net12224``, and
  inserted no jumper ("Inserted 0 jumpers for 0 nets"). Stopped before
  detailed routing.
* antenna-0415: the same with a margin of 80%: the same result. Stopped
  before detailed routing.
* antenna-0417: ``meco/meco_antenna.tcl`` at attempt 0 on the revision's
  database of signoff-0036, then one attempt as ``make meco-patch`` runs it
  (commit f11aff0): routing pass with the gate ringed and its net drawn
  anew, splice, and the check at attempt 1.

3 Results of antenna-0417
=========================

The check at attempt 0 (the check seen failing on the bad database)::

    Metal-only antenna check, attempt 0: 1 nets over the rule
    Antenna gate u_cdc.request_delay$_DFF_PN0_/RESET_B on net12224, over the rule on Metal2
    Metal-only antenna check: 1 gates on 1 nets go to attempt 1

The routing pass of attempt 1 (``5_meco_route_antenna1_1.log``)::

    Changed nets: 197, 91 of them as branches, routed on Metal1 to Metal3
    Antenna guard: Metal2 ring around u_cdc.request_delay$_DFF_PN0_/RESET_B on net12224
    Router markers: 0, and 0 shorts between branch nets and their own held wires

The router's violation count fell from 1,080 to 0 over 36 iterations, as
the pass of signoff-0036 did (1,077 to 0). The splice read::

    meco_splice: 183 wires spliced, 197 nets routed, 197 touched; new wires on Metal1 Metal2 Metal3 Via1_XY Via1_YY Via2_YX

and the check at attempt 1::

    Metal-only antenna check, attempt 1: 0 nets over the rule
    Metal-only antenna check: pass

The longest Metal2 segment of the new ``net12224`` is 152.7 um long and
starts at x = 1,232.5 um, y = 1,510.6 um, on the driver's side. The shape of
the wire at the gate was not drawn or measured; the check reads it.

4 Not checked
=============

The copy was not signed off: the splice step stopped after the wire splice
on a missing ECO scan chain list of the copy, and no report, GDS, DRC or
LVS was made from it. The mend is judged in the whole run that follows the
commit (runs table).
