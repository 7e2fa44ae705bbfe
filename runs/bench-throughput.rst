=========================
Throughput of the decoder
=========================

1 Run
=====

The throughput workload is the bench run ``+test=workload +seed=1`` (K = 320,
symbols of 256 bytes, 336 received, eight banks), run by
``signoff run signoff/nitratine_fcd.toml --only lock,design,bench``. The
figure is ``FIGURE decode_cycles``, counted from the first ingress beat to the
last egress beat.

2 First measurement
===================

The first full-RTL run (commit 96ca67f) measured 85,915 cycles against the
target of 60,000 and the reference model's estimate of 54,514. The bench's
per-pass lines showed where the time went::

    pass 0: ingress  1691 cycles, solve  9920 cycles, egress  4304 cycles
    pass 1: ingress  1343 cycles, solve  4306 cycles, egress  4304 cycles

Regeneration cost about 13.5 cycles per output symbol instead of about 4.5.
The scheduler's address service answered one request at a time, so every
regenerated symbol and every mask expansion of the replay paid the full
latency of the tuple generator and of the column-map read.

3 Fix
=====

The address service was moved into its own pipelined unit
(``fcd_peel_service``). It accepts a request while earlier ones are in
flight, reads the masks ahead of the requests in pivot order and queues the
column-map reads, so that addresses reach the engine back to back across
request boundaries. The sequencer now zeroes the constraint rows beside each
pass's ingress instead of before it.

4 Result
========

The following table compares the runs before and after the fix.

================================  ============  ============  ========
Figure                            96ca67f       dd619ab       Model
================================  ============  ============  ========
decode_cycles                     85,915        54,818        54,514
Replay per pass                   4,266         3,288         3,283
Regeneration per pass             4,659         1,470         1,451
Schedule from its start           7,302         7,302         7,234
================================  ============  ============  ========

The replay, regeneration and schedule lines of the table were read from a
probe on the sequencer in a scratch build, not from the bench itself. The
pass-0 ingress is still held back by the adjacency build (1,679 cycles against
1,344); a deeper ID buffer removed the stall in a scratch copy but did not
change decode_cycles, because the build is limited by the tuple generator.

The target holds up to about 17 inactivated columns by the model's survey
(``python3 model/survey.py all --seeds 1000``). The workload block has 11.
