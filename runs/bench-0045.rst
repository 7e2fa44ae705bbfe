============================================
Base bench and development runs on ECO RTL
============================================

1 Runs
======

The ECO revision's RTL is the frozen RTL with eco/rtl.patch applied by
``make eco-tree`` (build/eco/tree). Three kinds of run were made on it at
about 00:45. The sign-off's bench check ran the unchanged base bench through
``signoff run signoff/nitratine_fcd_eco.toml --only bench -j 2``. The same
bench, with two lines changed in a scratch copy, was built with the
sign-off's Verilator flags and run with the twelve plusargs of design.json.
Development runs used a scratch copy of the bench that runs one case twice
with a LIMIT from its plusargs, writes CONTINUE by forcing the CTRL strobe,
and prints the selector's issues and the stop. None of the scratch benches is
committed, and none is the ECO bench of the specification.

2 Results
=========

The unchanged base bench fails all twelve runs at their first CTRL
read-back, as in this line of the workload run.

.. code-block:: text

   BENCH FAIL workload: CTRL read back: register 0x04 read 0x00046806,
   expected 0x00006806 under mask 0xffffffff at 1104.655 ns

The bench writes bits 16 to 18 of CTRL at random and expects them to read 0,
as they do in the base revision. In the ECO revision bit 18 (LIMIT_IE) reads
back, and a random LIMIT can also stop a block. The runs are therefore not
applicable to the ECO revision as written.

The scratch copy writes CTRL with LIMIT 0 and bits 16 to 18 at 0 in every
block's configuration and counts bit 18 as writable in the register test.
With it all twelve runs print BENCH PASS on the patched RTL. The workload run
gives ``FIGURE decode_cycles 55006`` and the frozen per-pass figures, and the
errors run ends error_inact_limit with INACT_LIMIT and INACT_COUNT 64, as the
base revision does.

The first development run, eco_limit_jump at LIMIT 10, failed with the
following line.

.. code-block:: text

   BENCH FAIL eco: case eco_limit_jump SCHED_WORDS: register 0x2c read
   0x00000078, expected 0x00000079

The pick order left the model's after the pause: LDPC rows 0 and 6 kept a
degree one too high, because row 65, pushed into the empty ripple while the
selector was held, was tokenized from the slot registers' old word. Its
prefetched word had arrived while the front's clock gate was closed, since
the held selector offered no pick and the front was idle. The patch opens the
gate while a prefetch is pending. With that change the results below were
read, every run compared with the model's egress, OP_TRACE, SCHED_WORDS and
INACT_COUNT.

==================  =====================  ======  =======
Case                LIMIT                  Stops   Verdict
==================  =====================  ======  =======
eco_limit_jump      10                     yes     PASS
eco_limit0          0                      no      PASS
eco_pause           6                      yes     PASS
eco_limit_last      8                      yes     PASS
eco_encode          20                     yes     PASS
eco_limit_sweep     18 (final sweep)       no      PASS
eco_limit64         64                     yes     PASS
eco_limit65         65                     no      PASS
eco_limit64_error   64                     yes     PASS
decode_inact        1, 2, 3, 5, 7, 9       yes     PASS
decode_inact        10 (final sweep)       no      PASS
decode_inact46      23                     yes     PASS
decode_inact46      46 (final sweep)       no      PASS
limit64             1, 32                  yes     PASS
decode_repair_only  12                     yes     PASS
decode_multipass    5                      yes     PASS
encode_k210         20                     yes     PASS
stale_a             4                      yes     PASS
decode_repeated     3                      yes     PASS
workload            5                      yes     PASS
==================  =====================  ======  =======

No row was issued while the stop was set, and no row was issued after the
cycle in which the count reached LIMIT. A resume forced in that cycle was
dropped and the block paused, and a resume forced in the first stopped cycle
released the stop before PAUSED rose, so no flag was set. The STATUS.PAUSED
level fell six ``clk_fab`` cycles after the CONTINUE toggle in six seeds.

A fabric reset of 60 ns during the pause (eco_pause at LIMIT 6, and
eco_limit_jump at LIMIT 10 in three seeds, with the interrupt enables held on
by force so that the bench could finish) left the stop and the core's PAUSED
set, cleared LIMIT, LIMIT_FLAG and LIMIT_IE, and set LIMIT_FLAG and
STATUS.PAUSED again at the fourth ``clk_fab`` edge after the release, with
``irq`` low. The CONTINUE written afterwards resumed the block, and its
results matched the model.

The flow's synthesis ran on the patched tree (``make flow-step-synth`` with
VERILOG_FILES naming build/eco/tree/rtl, two threads) and on the frozen RTL
with the same settings (run synth-0048). The results are given in the next
table.

==========  ==========  =======  =====================================
Netlist     Instances   Flops    New flops
==========  ==========  =======  =====================================
Base        111,280     10,025
ECO tree    111,185     10,046   21, every base flop name kept
==========  ==========  =======  =====================================

3 Not run
=========

The ECO bench, coverage, mutants, the selector comparison and any layout of
the ECO revision were not run, nor an ECO of the routed base database. A core reset during a pause,
resets at the minimum length and resets during a CONTINUE transfer were not
tried in the development runs.
