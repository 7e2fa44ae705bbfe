===================================================
Run antenna-0036: antenna gate buffer on route-2128
===================================================

1 Run
=====

The routed database of run route-2128 (``5_2_route.odb``, after the hook's
diode rounds) was copied with its flow folder, and the antenna buffer step of
``flow/route_edits.tcl`` was applied to it in one OpenROAD session at three
threads: fillers out, a ``buf_8`` beside every gate still over the rule,
legalisation of the new cell, incremental global route and detailed routing of
the changed nets, diode rounds while a net stayed over the rule, fillers back
in. The ORFS finishing targets then ran one by one (``do-5_3_fillcell`` to
``do-gds``), and the sign-off ran on the copy with ``--only antenna`` and
``--only slack,routing,electrical``.

2 Cause
=======

The sign-off's antenna check and OpenROAD's ``check_antennas`` on the routed
database gave the same net.

.. code-block:: text

   Net: net18650
     Pin:   u_peel_sched.u_column_list.rdata\[25\]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       Layer: Metal3
         Cumulative area ratio:  211.43
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
       Layer: Metal4
         Cumulative area ratio:  214.27
         Required ratio: 56544.00 (Cumulative area)

Metal4 is the first layer at which diffusion joins the gate. Before the hook
the net ran straight on Metal3 from its ``buf_4`` driver and passed. The hook
sized the driver to ``buf_8`` and routed the net again, with a Metal4 jog at
x = 436 um between two Metal3 tracks, which left 235 um of Metal3 at the flop
without diffusion. The three diodes of the last round's diode loop (its
checks found 2, 1, 1 and 1 nets, and ``GRT-0015`` inserted 2, 1 and 1 diodes)
sit at x = 695.5 to 698.4 um, two rows below the flop, whose data pin is at
x = 671 um, because the flop's row and the rows beside it were 93 to 99% full
within 25 um. The router joined them to the net through a Metal5 run from
x = 670 um, so they count only from Metal4 up. The hook then set its buffer
flag for the next plan, but the next pass only reports.

3 Result
========

The step placed one ``buf_8`` 17 um from the flop, removed and routed one
wire, and the router ended with 0 violations. Every later ``check_antennas``
found 0 nets. The sign-off figures are given in the next table, against the
sign-off of run route-2128.

==================================  ==============  ==============
Item                                route-2128      antenna-0036
==================================  ==============  ==============
Antenna nets                        1               0
Setup at the flop's D, slow, func   +0.507 ns       +0.400 ns
Setup, worst                        +0.068 ns       +0.068 ns
Hold, worst                         +0.039 ns       +0.039 ns
Slack items and routing check       all pass        all pass
Electrical (SRAM pins)              8 / 13 pins     8 / 13 pins
==================================  ==============  ==============

The antenna check failed only on its pending row, which the check asks to be
removed once nothing fails under it. The row stays until a whole run with the
changed hook.

4 What failed or went unchecked
===============================

* The whole hook with the change was not run. The step ran once, on a
  database that had already been through the old diode rounds.
* DRC, LVS, IR drop, power and the other sign-off checks were not run on the
  new GDS.
* The buffer adds 0.107 ns on this SRAM read path. A path with less slack
  than that would lose setup, and the hook has no round after the last one to
  repair it.
