===================================================
Run views-1635: output pin capacitance of the views
===================================================

1 Runs
======

The slow Liberty model of run signoff-1044 (commit bfe9b2f) gives several
outputs a pin capacitance (0.2359 pF on ``ahb_hreadyout``, 0.3130 pF on
``irq``), and OpenSTA adds it to the external load. The question was whether
the model's tables already hold this capacitance, so that the chip's timing
would count it twice.

Two OpenSTA sessions were run from 16:35 UTC. The first read the model alone
in a small top level that connects both clocks and eight outputs, with the
external loads of the functional SDC (0.010 pF, 0.020 pF on the egress
stream), and printed the arc delay with ``report_dcalc``. The second read the
sign-off's own timing inputs of signoff-1044 at slow (netlist, slow SPEF,
functional SDC with its 5% derates and driving cells, propagated clocks) and
printed the arrival at each output.

2 Result
========

At 0.001 pF the model's ``ahb_hreadyout`` arc has a rising edge of 33 ps,
which no driver gives into 0.236 pF of wire. The tables are therefore
indexed by the total load on the block's driver, and the pin capacitance
stands for the block's own wire to the pin. ``report_dcalc`` shows the
index as ``total_output_net_capacitance = 0.2459`` for ``ahb_hreadyout``.

The models are written without the SDC's derates and without the clock
ports' driving cells (``flow/views.tcl``). The next table compares the
model's latest arc, scaled by the 5% late derate, with the block's arrival.

==================  ==============  ===========  ============  ==========  ==========
Output              Index (pF)      Model (ns)   x 1.05 (ns)   Block (ns)  Difference
==================  ==============  ===========  ============  ==========  ==========
ahb_hreadyout       0.2459          3.406        3.576         3.613       +0.037
ahb_hresp           0.2346          3.277        3.440         3.478       +0.037
irq                 0.3230          2.640        2.772         2.809       +0.037
m_axis_tlast        0.0910          3.190        3.350         3.386       +0.036
m_axis_tdata[0]     0.4206          3.687        3.872         3.917       +0.045
m_axis_tdata[35]    0.2504          4.425        4.647         4.688       +0.041
s_axis_tready       0.0175          3.780        3.969         4.002       +0.033
ahb_hrdata[31]      0.0402          6.119        6.425         6.460       +0.035
==================  ==============  ===========  ============  ==========  ==========

The block is later by 33 to 45 ps throughout, which is about the delay of
the ``sg13g2_buf_8`` that the SDC puts on the clock port and the model leaves
out. If the capacitance were counted twice, the model would come out later
than the block, by the delay of about 0.24 pF on ``ahb_hreadyout``
(0.2 ns), so it is counted once.

3 Not checked
=============

Only the slow model, eight outputs and the late arcs were read. Input setup
and hold arcs, the typical and fast models and the ECO revision's models
were not compared with the block's timing. The chip's timing must apply its
own derate to the models' arcs and its own clock source.
