====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below, failed ones too. Stage is
the last flow stage reached. Timing is at the slow corner in the ``func`` mode,
with estimated parasitics after placement, scan flops, clock gates, 5% OCV and
the stated uncertainty. Hold, overflow and DRC are given once a run reaches the
stage that measures them. Area is the standard-cell area reported by the
placer, macros excluded.

=========================  =========  ==============  =========  ========  ======  ========  =====  ==========  =========================================
Run                        Commit     Stage           WNS (ns)   TNS (ns)  Hold    Overflow  DRC    Cells       Record
=========================  =========  ==============  =========  ========  ======  ========  =====  ==========  =========================================
bench-2330                 96ca67f    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         decode_cycles 85,915 (bench-throughput)
place-0010                 65add18+   3_4 placed      -6.189     -7,417    n/a     n/a       n/a    63,487      place-first
place-0150                 dd619ab+   3_4 placed      -3.233     -1,618    n/a     n/a       n/a    65,470      place-first
bench-0145                 dd619ab    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         decode_cycles 54,818 (bench-throughput)
ci-0210                    199cbef    3_4 placed      -14.375    -15,024   n/a     n/a       n/a    66,135      CI flow without setup repair
place-0320                 2625f73    3_4 placed      -0.941     -391      n/a     n/a       n/a    68,871      place-0320
place-0435                 6de6adb    3_4 placed      -0.855     -174      n/a     n/a       n/a    67,376      place-0435
formal-0422                41b2634    RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         fails at step 14 (formal-select)
mutants-0240               f96762e+   RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         26 of 30, 14 of 20 (bench-mutants)
place-0927                 3a37ee7    3_4 placed      +0.008     0.000     n/a     n/a       n/a    64,104      place-0927
grt-0945                   3a37ee7-   5_1 global      +0.021     0.000     n/a     274       n/a    63,195      grt-0945 (stock tree, GRT-0116)
bench-0927                 3a37ee7    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         26 of 30, 16 of 20; coverage 97.8/95.3%
checks-0800                3a37ee7-   3_4 and 4_1     n/a        n/a       n/a     n/a       n/a    n/a         scan shift and four-state check pass
cts-1040                   3a37ee7-   4_1 tree        0.000      0.000     +0.050  n/a       n/a    n/a         cts-1040 (insertion 4.43 ns at slow)
signoff-1038               3a37ee7-   signoff, 4_1    n/a        n/a       n/a     n/a       n/a    n/a         cts-1040: FAIL, 13 passed, no routing
signoff-1110               3a37ee7-   5_1 stopped     n/a        n/a       n/a     n/a       n/a    n/a         cts-1040: make signoff, global route stopped
formal-1120                3a37ee7+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         PASS bounded 24, proved; traces equal (formal-1120)
grt-1115                   df8640c+   5_1 global      +0.005     0.000     -0.622  0         n/a    64,150      grt-1151 (t2, placed WNS; hold at GRT)
grt-1151                   df8640c+   5_1 global      +0.005     0.000     -0.588  0         n/a    64,150      grt-1151 (t3, confirmation)
grt-1228                   c8a1247    5_1 global      -0.070     -0.190    -0.310  0         n/a    n/a         signoff-1400 (t3 with repair at global route)
signoff-1242               3a33866    5_2 stopped     n/a        n/a       n/a     0         n/a    n/a         signoff-1400 (antenna diodes found no room)
route1                     162258d+   5_2 stopped     -1.210     -3.550    -0.180  0         0      n/a         signoff-1400 (EST-0104 in the routing hook)
cov-1253                   494e90c    RTL coverage    n/a        n/a       n/a     n/a       n/a    n/a         97.8/95.4% (bench-1254)
bench-1254                 494e90c    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         27 of 30, 17 of 20 (bench-1254)
cts-1323                   fcd129e    5_1 global      -1.074     -24.4     -0.061  0         n/a    n/a         cts-1323 (insertion 2.882 ns at slow)
grt-1439                   fcd129e+   5_1 global      -0.715     n/a       n/a     0         n/a    n/a         grt-1439 (density limits, not adopted)
signoff-1400               3bd8973    signoff         -2.010     n/a       -0.045  0         0      n/a         signoff-1428 (same DEF, stopped in DRC)
signoff-1428               3bd8973    signoff         -2.010     -281.6    -0.045  0         0      68,442      signoff-1428 (whole run, make signoff)
signoff-1518               a293df2    5_2 stopped     -0.590     -7.090    -0.010  0         0      n/a         signoff-1428 (crash in setup repair)
eco-1645                   a293df2+   5_2 hook        n/a        n/a       +0.050  0         0      n/a         signoff-1428 (hold repair on signoff-1518)
rtl-1849                   f1bdf44-   2_floorplan     n/a        n/a       n/a     n/a       n/a    n/a         rtl-1936 (scan open, not counted)
signoff-1825               6d4f595    signoff         -1.203     -95.16    +0.042  0         0      68,387      signoff-1825 (whole run, make signoff)
drc-1823                   3bd8973    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-1825 (extra rules on signoff-1428)
eco-2013                   fa922de-   5_2 hook        -0.291     -1.535    +0.046  0         0      n/a         eco-2013 (hook in rounds, sign-off timing)
signoff-1951               f1bdf44    signoff         -1.282     -28.65    +0.025  0         0      70,548      signoff-1951 (whole run, kept names)
route-2128                 fa922de    signoff         +0.068     0.000     +0.039  0         0      70,771      route-2128 (hook in rounds on signoff-1951)
drc-2116                   f1bdf44    signoff drc     n/a        n/a       n/a     n/a       0      n/a         route-2128 (extra rules on signoff-1951)
rtl-1901                   f1bdf44-   3_4 placed      n/a        n/a       n/a     n/a       n/a    n/a         rtl-1936 (386 registers differ)
rtl-1917                   f1bdf44-   3_4 placed      n/a        n/a       n/a     n/a       n/a    n/a         rtl-1936 (1,685 registers differ)
rtl-1936                   f1bdf44    3_4 placed      n/a        n/a       n/a     n/a       n/a    n/a         rtl-1936 (registers item passes)
bench-0045                 0a98d2f+   RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         bench-0045 (ECO RTL: base bench 0 of 12, 12 of 12 at LIMIT 0)
synth-0048                 153453c+   1_synth         n/a        n/a       n/a     n/a       n/a    n/a         bench-0045 (ECO tree 10,046 flops, base 10,025)
synth-0037                 18b805a    3_4 placed      +0.002     0.000     n/a     n/a       n/a    65,272      synth-0037 (flops without load dropped)
grt-0028                   2b20533+   5_1 global      -0.494     -81.82    -0.676  0         n/a    n/a         grt-0103 (SRAM flops fixed at 3_3)
grt-0103                   2b20533+   5_1 global      -0.181     -0.489    -0.275  0         n/a    n/a         grt-0103 (SRAM flops fixed at 3_1)
antenna-0036               c450b5c    antenna check   +0.068     0.000     +0.039  0         0      n/a         antenna-0036 (buffer step on route-2128: 0 nets)
cts-0032                   47addf2    5_1 global      -0.239     -1.407    -0.031  0         n/a    n/a         cts-0131 (signoff-1951's tree again, 4 threads)
cts-0051                   2a7f838    5_1 global      -0.005     -0.005    -0.061  0         n/a    n/a         cts-0131 (balance trim)
cts-0108                   2a7f838+   5_1 global      +0.003     0.000     -0.040  0         n/a    n/a         cts-0131 (trim, trunk at 800 um)
cts-0131                   72e41d0    5_1 global      -0.052     -0.060    -0.026  0         n/a    n/a         cts-0131 (insertion 2.947 ns at slow, global)
cts-0811                   547290e    5_1 global      n/a        n/a       n/a     0         n/a    n/a         cts-0907 (547290e tree, 3.464 ns, 0.946 ns)
cts-0825                   547290e+   5_1 global      n/a        n/a       n/a     14        n/a    n/a         cts-0907 (leg buffers, 4.362 ns)
cts-0849                   547290e+   5_1 global      n/a        n/a       n/a     16        n/a    n/a         cts-0907 (pads at the driver, 3.810 ns)
cts-0907                   547290e+   5_1 global      n/a        n/a       n/a     0         n/a    n/a         cts-0907 (trim at global route, 3.344 ns)
cts-0930                   547290e+   5_1 global      n/a        n/a       n/a     13        n/a    n/a         cts-0907 (quadrant hubs, 3.203 ns, 1.536 ns)
grt-0043                   925849e-   3_4 stopped     -1.739     -242.7    n/a     n/a       n/a    n/a         grt-0052 (padding at target 0.60, stopped)
grt-0052                   925849e    5_1 global      -1.054     -56.14    +0.027  0         n/a    n/a         grt-0052 (ECO room 0.567 and 0.555)
grt-0133                   925849e    5_1 global      -1.328     -52.13    -0.288  0         n/a    n/a         grt-0052 (also padded after detailed placement)
signoff-0158               a45efc7    5_2 stopped     -1.522     -32.0     +0.051  0         n/a    74,156      signoff-0158 (whole run, launch-flop nets)
signoff-0233               a5e8319    5_1 failed      +0.001     0.000     +0.050  29        n/a    75,278      signoff-0233 (whole run, bank-channel overflow)
signoff-0309               a96a23b    5_1 failed      -0.268     -0.268    +0.050  13        n/a    75,298      signoff-0309 (whole run, channel mouth)
route-0350                 b73c987    signoff         -0.369     -0.819    +0.048  0         0      76,586      route-0350 (routing of signoff-0309)
drc-0517                   b73c987    signoff drc     n/a        n/a       n/a     n/a       0      n/a         route-0350 (extra rules on route-0350)
bench-0022                 47addf2    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         27 of 30, 17 of 20; 97.8/95.4% (bench-0022)
bench-0051                 47addf2    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         bench alone 37.1 s (bench-0022)
formal-0126                47addf2+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         survivor 92 proved equivalent (bench-0022)
bench-0141                 e0f6d76    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         27 of 30, 17 of 20; bench 45.7 s (bench-0022)
bench-0209                 fc45367    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         bench-0209 (ECO bench 11 of 12, decode_cycles 55,006)
bench-0238                 9234df5+   RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         bench-0238 (ECO bench 12 of 12, 26 of 30, 17 of 20)
bench-0313                 c435aab    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         26 of 30, 18 of 20; mutant 9 lost (bench-0330)
bench-0330                 d200228    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         27 of 30, 18 of 20; bench 40.1 s (bench-0330)
bench-0349                 5bb627a    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         bench alone 36.3 s (bench-0330)
bench-0353                 d436501    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         27 of 30, 18 of 20; bench 37.3 s (bench-0330)
eco-0346                   7236b64    signoff (ECO)   -0.988     -1.763    met     n/a       0      70,885      eco-0346 (160 added, 0 moved; equiv fails)
grt-0814                   0501eba    5_1 global      -0.101     -0.176    -0.859  0         n/a    n/a         grt-0814 (ECO room 0.593 and 0.583, t3)
bench-0808                 0d80f08    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         bench alone 39.0 s; 27 of 30, 18 of 20 (bench-0853)
bench-0853                 3f4c4c4    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         28 of 30, 18 of 20; bench 33.3 s (bench-0853)
fn-0913                    e82ea08    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         make function 14 min 17 s; bench 33.4 s (bench-0853)
signoff-0810               547290e    signoff         -0.095     -0.095    +0.050  0         0      77,030      signoff-0810 (corner capacitance scale)
signoff-1004               b24c1a5    5_2 stopped     -0.494     n/a       +0.050  0         n/a    n/a         signoff-0810 (GRT trim and ECO room)
formal-1051                71d704e    RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         PASS bounded 24, proved; traces equal (formal-1051)
bench-1044                 f5404e2    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         errors run, random start: RTL 119 of 120 (bench-1044)
eco-0843                   e670871+   signoff (ECO)   -0.103     -0.115    +0.047  n/a       0      76,779      eco-0843 (324 added, 0 moved; equiv passes)
bench-1121                 ebe1d79    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         errors run, random start: RTL 120 of 120; 28 of 30, 18 of 20; bench 30.8 s (bench-1121)
cts-1049                   bfe9b2f+   5_1 stopped     -0.063     -0.3      +0.027  2         n/a    n/a         cts-1142 (gate hubs, 3.449 ns on short route)
cts-1142                   bfe9b2f+   5_1 failed      n/a        n/a       n/a     21        n/a    n/a         cts-1142 (run-start buffers, 3.796 ns)
signoff-1044               bfe9b2f    signoff         +0.310     0.000     +0.051  0         0      76,995      signoff-1044 (port skew open; clocks)
eco-1232                   4bb9b52    signoff (ECO)   met        0.000     met     0         n/a    n/a         eco-1232 (on signoff-1044: 337 added, 0 moved)
eco-1403                   21b8980    signoff (ECO)   +0.100     0.000     +0.047  0         n/a    n/a         eco-1232 section 7 (SRAM slew check, 0 over)
cts-1427                   bfe9b2f+   5_1 global      -0.154     -0.2      +0.050  0         n/a    n/a         cts-1427 (port balance, port skew 0.394 ns at GR)
drc-1232                   bfe9b2f    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-1044 (extra rules on signoff-1044)
views-1635                 bfe9b2f    views           n/a        n/a       n/a     n/a       n/a    n/a         views-1635 (output pin capacitance counted once)
signoff-1551               998b3c1    signoff         +0.291     0.000     +0.051  0         0      76,889      signoff-1551 (SIGNOFF PASS; clock skew 0.833 ns at slow)
formal-1800                998b3c1+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         survivor 108 proved equivalent (formal-1800)
bench-1832                 30ed014    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         28 of 30, 18 of 20; mutant 108 read in the netlist (formal-1800)
cts-1612                   998b3c1+   5_1 global      -0.257     -0.5      +0.050  0         n/a    n/a         cts-1740 (every spread gate copied, 2.990 ns)
cts-1644                   998b3c1+   5_1 global      -0.180     -0.2      +0.051  0         n/a    n/a         cts-1740 (far gates copied, 3.082 ns)
cts-1711                   998b3c1+   5_1 global      -0.085     -0.1      +0.050  0         n/a    n/a         cts-1740 (copies on the taps' H-tree, 2.986 ns)
cts-1740                   998b3c1+   5_1 global      +0.008     0.000     +0.050  0         n/a    n/a         cts-1740 (gate copies, 2.973 ns, 0.631 ns at GR)
signoff-1813               c7dfe73    signoff         +0.302     0.000     +0.050  0         0      76,722      signoff-1813 (base PASS, clock tree passes; ECO stage stopped)
drc-1805                   998b3c1    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-1551 (extra rules on signoff-1551, 9,689 s)
release-2013               998b3c1    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-1551 section 6 (ECO PASS; base ended by out of memory)
release-2053               998b3c1    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-1551 section 6 (base PASS)
drc-1931                   998b3c1    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-1551 section 6 (extra rules on the ECO GDS, 9,622 s)
eco-2149                   dd8b41a    signoff (ECO)   +0.265     0.000     +0.050  n/a       0      n/a         eco-2149 (SIGNOFF PASS on the base of signoff-1813)
formal-2335                1592cf0+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         ECO survivors 92 and 109 proved on the patched tree (formal-2335)
formal-0014                1592cf0+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         ECO survivor 13 proved equivalent (formal-0014)
formal-0058                2022c3c+   RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         survivor 28 (ECO 29) proof undecided (formal-0058)
survey-0117                0d3fb8b+   RTL model       n/a        n/a       n/a     n/a       n/a    n/a         longest schedule 5,326 operations of 6,144 (survey-0117)
formal-0108                2022c3c    RTL formal      n/a        n/a       n/a     n/a       n/a    n/a         base mutant proofs pass again after the change (formal-2335)
signoff-2325               1592cf0    signoff         +0.302     0.000     +0.050  0         0      76,722      signoff-2325 (base PASS, clock tree passes)
signoff-2325               1592cf0    signoff (ECO)   +0.265     0.000     +0.050  0         0      76,910      signoff-2325 section 3 (ECO PASS, clock tree passes)
release-0205               1592cf0    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-2325 section 4 (base PASS, 29 checks)
release-0352               1592cf0    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-2325 section 4 (ECO PASS, 30 checks)
drc-0129                   1592cf0    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-2325 section 4 (extra rules on the base GDS, 11,502 s)
drc-0302                   1592cf0    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-2325 section 4 (extra rules on the ECO GDS, 12,335 s)
rtl-2347                   1592cf0+   5_1 global      n/a        n/a       n/a     GRT-0232  n/a    n/a         signoff-0021 (launch copies step 1, 4 threads)
signoff-0021               1592cf0+   5_1 global      n/a        n/a       n/a     GRT-0232  n/a    n/a         signoff-0021 (launch copies step 1, stopped)
rtl-0051                   1592cf0+   5_1 global      +0.020     n/a       +0.042  0         n/a    n/a         signoff-0021 (step 2, 4 threads, one pair 101.8 um)
signoff-0135               1592cf0+   5_1 global      n/a        n/a       n/a     121       n/a    n/a         signoff-0021 (step 2 with a centre limit, stopped)
rtl-0148                   1592cf0+   5_1 global      n/a        n/a       n/a     34        n/a    n/a         signoff-0021 (step 3, 4 threads)
grt-0227                   1592cf0+   5_1 global      n/a        n/a       n/a     34        n/a    n/a         signoff-0021 (step 3, 8 threads)
islands-1237               1592cf0    6_final copy    n/a        n/a       n/a     n/a       0      76,803      signoff-1312 (3 spare islands on signoff-2325's base)
signoff-1312               1b26c59+   signoff, part   n/a        n/a       n/a     n/a       n/a    76,803      signoff-1312 (logic checks with spares, 5 passed)
signoff-1401               1b26c59+   signoff, part   +0.302     0.000     +0.050  n/a       0      76,803      signoff-1312 (layout and timing with spares, 10 passed)
signoff-1524               1b26c59+   signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-1312 (DRC and LVS with spares pass)
signoff-1555               1b26c59+   signoff, part   n/a        n/a       n/a     n/a       n/a    n/a         signoff-1312 (power, IR drop, SDC with spares pass)
eco-1326                   4da72ef+   ECO patch       n/a        n/a       n/a     n/a       n/a    n/a         signoff-1312 section 4 (338 added, 0 moved, spares kept)
grt-1304                   4c83b54-   5_1 global      -0.450     -0.640    met     0         n/a    77,556      grt-1502 (register box at fill 0.40; rebuffer chain)
grt-1345                   656051f    5_1 global      -0.090     -1.550    met     0         n/a    77,571      grt-1502 (fill 0.32; register block 0.620)
grt-1426                   ebd9f93    5_1 global      -0.170     -0.890    met     0         n/a    77,669      grt-1502 (keep-out; register block 0.638)
grt-1502                   7ac321e    5_1 global      -0.270     -2.150    met     0         n/a    77,573      grt-1502 (buf_8 fabric leaves; register block 0.522)
route-1536                 7ac321e    6_report        +0.209     0.000     +0.050  0         0      77,827      grt-1502 section 4 (flow extraction; spares in place)
signoff-1443               8a73c69    signoff         +0.121     0.000     +0.050  0         0      77,931      signoff-1443 (base with spares, PASS, clock tree passes)
meco-1501                  5d8743b    meco routed     -1.380     -3.080    n/a     n/a       42     58 spares   meco-1501 (development ECO database, router markers)
signoff-1615               5d8743b    signoff (meco)  -2.221     n/a       +0.050  n/a       8      58 spares   meco-1501 section 4 (FAIL, frozen layers held)
meco-1652                  f93e60c    meco routed     -0.290     -0.570    n/a     n/a       37     58 spares   meco-1501 section 5 (binding kept in islands)
signoff-1727               f93e60c    signoff (meco)  -0.944     n/a       +0.050  n/a       12     58 spares   meco-1501 section 5 (FAIL, 22 passed, frozen 15 of 15)
eco-1731                   67ab706    ECO stage       n/a        n/a       n/a     n/a       n/a    n/a         eco-2019 section 1 (signal 11 in repair_antennas)
skew-2016                  818849d    4_1 cts         +0.392     n/a       +0.025  n/a       n/a    16 flops    eco-2019 section 3 (useful skew on signoff-1443)
pathcmp-2017               n/a        signoff STA     -0.411     n/a       n/a     n/a       n/a    n/a         eco-2019 section 2 (base +0.208 on the same path)
eco-2019                   962cc0e    ECO timing      -0.044     n/a       +0.050  n/a       n/a    333 added   eco-2019 section 3 (22 nets isolated)
signoff-2021               6775be5    signoff         +0.212     0.000     +0.052  0         0      77,829      signoff-2021 (base PASS; ECO -0.643, rebuffer chain)
signoff-2313               07c9b88    signoff (ECO)   +0.232     0.000     +0.053  0         0      78,026      signoff-2021 section 3 (ECO PASS on signoff-2021's base)
drc-2209                   6775be5    extra DRC       n/a        n/a       n/a     n/a       0      n/a         signoff-2021 section 1 (862 rules, 7,700 s)
drc-0026                   07c9b88    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-2021 section 1 (862 rules, 7,438 s)
signoff-0043               4e47581    meco routed     n/a        n/a       n/a     n/a       3      58 spares   README (route stopped after pass 2, no meco database)
meco-2136                  c039cd9    meco routed     n/a        n/a       n/a     n/a       0      57 spares   meco-2232 section 4 (flow's islands, region budget)
msign-2207                 fdb3a86    signoff (meco)  -0.413     n/a       +0.050  n/a       0      57 spares   meco-2232 section 5 (FAIL, 24 passed, fabric +0.684)
meco-2232                  58403f4-   meco routed     n/a        n/a       n/a     n/a       1      57 spares   meco-2232 section 6 (weak-net bound, trim fixes)
route-2301                 58403f4    meco routed     n/a        n/a       n/a     n/a       0      57 spares   meco-2232 section 6 (held wire of a branch released)
msign-2325                 58403f4    signoff (meco)  -0.413     n/a       +0.050  n/a       3      57 spares   meco-2232 section 6 (FAIL, 26 passed, fabric +0.945)
route-2353                 20968f9    meco routed     n/a        n/a       n/a     n/a       0      57 spares   meco-2232 section 7 (own-wire markers released)
msign-0021                 20968f9    signoff (meco)  n/a        n/a       n/a     n/a       0      57 spares   meco-2232 section 7 (routing, drc, lvs, frozen only)
route-0252                 0fe3c43+   meco routed     n/a        n/a       n/a     n/a       9      58 spares   signoff-0343 section 2 (old anchors, stopped after pass 1)
route-0311                 0fe3c43+   meco routed     n/a        n/a       n/a     n/a       0      58 spares   signoff-0343 section 2 (new anchors, 3 passes)
mecoq-0355                 0fe3c43+   signoff (meco)  n/a        n/a       n/a     n/a       0      58 spares   signoff-0343 section 1 (drc, frozen, routing, lvs only)
signoff-0343               0200136    signoff         +0.212     0.000     +0.052  0         0      77,829      signoff-0343 (base PASS, 29 checks)
signoff-0343               0200136    signoff (ECO)   +0.232     0.000     +0.053  0         0      78,026      signoff-0343 (ECO PASS, 30 checks)
signoff-0343               0200136    signoff (meco)  +0.232     0.000     +0.053  0         0      78,026      signoff-0343 (metal-only PASS, 30 checks, 58 spares)
xcheck-0504                7efb248    four-state      n/a        n/a       n/a     n/a       n/a    n/a         signoff-0343 section 3 (metal-only ID 0x4E46_0101)
ci-0427                    7e19943    CI              n/a        n/a       n/a     n/a       n/a    n/a         signoff-0343 section 1 (571 s)
release-0504               0200136    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0343 section 1 (base PASS, 30; ECO PASS, 31)
release-0533               0200136    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0343 section 1 (metal-only PASS, 31)
drc-0426                   0200136    signoff drc     n/a        n/a       n/a     n/a       0      n/a         signoff-0343 section 1 (extra rules on the metal-only GDS, 7,405 s)
ci-0636                    79d65b2    CI              n/a        n/a       n/a     n/a       n/a    n/a         README (533 s)
figures-0506               7e19943+   views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (figures of signoff-0343 and its views)
ci-0536                    0397e05    CI              n/a        n/a       n/a     n/a       n/a    n/a         README (558 s)
bench-2119                 c6307c5    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         survey-2123 (decode_cycles 61,875, typical 55,006)
survey-2123                1d514a8    RTL survey      n/a        n/a       n/a     n/a       n/a    n/a         survey-2123 (5 of 1,000 blocks over 60,000)
bench-2130                 c6307c5    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         survey-2123 (new checks fail on bad copies)
bench-2132                 edafaf5    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         survey-2123 (16 of 16)
reset-2132                 752cc8c    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         fault-2134 (16 of 16)
fault-2134                 752cc8c    RTL bench       n/a        n/a       n/a     n/a       n/a    n/a         fault-2134 (old results clear: core_reset fails)
mut-2147                   752cc8c    RTL mutants     n/a        n/a       n/a     n/a       n/a    n/a         fault-2134 (28 of 30, 18 of 20; 97.98/95.50%)
layout-2118                af0454d    6 final         n/a        n/a       n/a     0         n/a    77,915      signoff-0036 (base layout, make signoff stopped after the base flow)
signoff-2324               8dccd2a    signoff         +0.355     0.000     +0.050  0         0      77,915      signoff-0036 (base OPEN; ECO net22370 unrouted, stopped)
skew-0012                  8dccd2a    clock probe     +0.355     0.000     +0.050  n/a       n/a    n/a         skew-0012 (skew 0.732 -> 0.687 ns at slow)
ci-2202                    4c10075    CI              n/a        n/a       n/a     n/a       n/a    n/a         README (769 s)
eco-0025                   6ca167c    ECO route test  n/a        n/a       n/a     n/a       n/a    n/a         signoff-0036 (reconnect: FLW 954)
eco-0039                   7c2c97c    ECO route test  n/a        n/a       n/a     n/a       n/a    n/a         signoff-0036 (net made anew: routed, 0 violations)
figures-0121               6d4768a    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (base figures of signoff-0036; stopped at the missing ECO views)
figures-0215               228b214    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (base and ECO figures of signoff-0036; stopped at the missing metal-only views)
figures-0239               85434e5    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (metal-only views and clock tree of signoff-0036, the script's functions)
figures-0240               85434e5    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (slow base model against the block's own timing, 33 to 47 ps)
figures-0243               75229e6    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (figures of signoff-0036 and its views, all three revisions)
signoff-0036               7c2c97c    signoff         +0.252     0.000     +0.050  0         0      78,132      signoff-0036 (base and ECO OPEN on the throughput goal, metal-only FAIL on one antenna net)
drc-2356                   8dccd2a    extra DRC       n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (base GDS of signoff-0036; ended with the session, no verdict)
skew-0405                  e29f5e7    skew stage      n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (stopped at once: index read before the database)
skew-0408                  3561fc5    skew stage      +0.355     0.000     +0.050  n/a       n/a    77,919      signoff-0436 section 2 (clk_core skew 0.732 -> 0.634 ns on its extraction)
antenna-0414               3561fc5    meco route      n/a        n/a       n/a     n/a       n/a    n/a         antenna-0417 (global-route jumpers, margin 50%: 0 inserted)
antenna-0415               3561fc5    meco route      n/a        n/a       n/a     n/a       n/a    n/a         antenna-0417 (global-route jumpers, margin 80%: 0 inserted)
antenna-0417               f11aff0    meco antenna    n/a        n/a       n/a     n/a       n/a    n/a         antenna-0417 (check fails at attempt 0, ring clears net12224)
signoff-0436               2ab1681    signoff         +0.196     0.000     +0.050  0         0      78,136      signoff-0436 (all three OPEN on the throughput goal; clock tree report and antennas pass)
drc-0436                   2ab1681    extra DRC       n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (base GDS; ended with the session, no verdict)
drc-0549                   2ab1681    extra DRC       n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (ECO GDS; ended with the session, no verdict)
ci-0453                    87848a9    CI              n/a        n/a       n/a     n/a       n/a    n/a         README (PASS, 1,113 s beside a layout run)
signoff-1511               0652d7f    signoff         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (all three sign-offs ended by out of memory)
signoff-1740               0652d7f    signoff         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 1 (base part ended by the memory guard)
drc-1509                   0652d7f    extra DRC       n/a        n/a       n/a     n/a       0      n/a         signoff-0436 section 6 (base GDS: PASS, 862 rules, 27,291 s)
drc-1509e                  0652d7f    extra DRC       n/a        n/a       n/a     n/a       0      n/a         signoff-0436 section 6 (ECO GDS: PASS, 862 rules, 26,500 s)
drc-1509m                  0652d7f    extra DRC       n/a        n/a       n/a     n/a       0      n/a         signoff-0436 section 6 (metal-only GDS: PASS, 862 rules, 28,801 s)
signoff-2310               dcc9658    signoff         +0.196     0.000     +0.050  0         0      78,136      signoff-0436 section 1 (base and ECO OPEN on the throughput goal, record written; metal-only ended by out of memory)
release-0012               dcc9658    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 6 (base FAIL, 29; metal-only FAIL, 30; goals alone; ECO ended by out of memory)
signoff-0108               dcc9658    signoff (meco)  +0.196     0.000     +0.050  0         0      78,136      signoff-0436 section 1 (metal-only OPEN on the throughput goal, record written)
release-0108               dcc9658    release         n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 6 (ECO FAIL on the goal alone, 30)
figures-0200               dcc9658    views           n/a        n/a       n/a     n/a       n/a    n/a         signoff-0436 section 7 (stopped: relative build path at OpenSTA)
figures-0204               dcc9658    views           n/a        n/a       n/a     n/a       n/a    n/a         integration notes (figures of signoff-2310 and signoff-0108 and their views)
=========================  =========  ==============  =========  ========  ======  ========  =====  ==========  =========================================

Rows from grt-1228 on give slack on global-route parasitics at the global
route stage and on extracted parasitics after routing, at the worst corner,
and their Cells column counts the standard cells of the routed block without
fillers, taps and antenna cells. The CI row places with repair_design only,
without the setup-repair pass, so its slack is not comparable with the other
placements.

A minus sign after a commit means that the run read the commit's RTL with the
placement setup of an earlier state of the flow files (run grt-0945 read the
RTL of round r14, before the scheduler changes of that commit). A plus sign
means that the run read RTL or files with edits that were committed later, in
the next commit, except for runs rtl-2347 to grt-0227, which read the SRAM
launch-flop RTL change that was kept out of main (runs/signoff-0021.rst). The rtl runs with a minus sign synthesized with part of the
settings of their commit (runs/rtl-1936.rst). Run eco-2013 used the hook of
commit fa922de with a setup margin of 0.2 ns instead of 0.5 ns. Run eco-0843
ran commit e670871 without the tap buffers that commit dfa98af removes. Run
cts-0108 used the trunk spacing of commit 72e41d0 with the balance trim of
2a7f838, which has no pad surplus. Runs cts-0811 to cts-0930 were globally
routed without the stage's repair, so they give no slack, and runs cts-0825,
cts-0849 and cts-0930 read edits of the clock scripts that were not
committed. So did runs cts-1049 and cts-1142, whose short-route figures are
in their record. Run cts-1427 read an edit of flow/clock_finish.tcl that was
committed later as 998b3c1. Runs cts-1612 to cts-1740 rebuilt the tree of
998b3c1 on the placement of run signoff-1044, and runs cts-1612, cts-1644
and cts-1711 read edits of flow/clock_tree.tcl that were not committed. Run
signoff-1813 built commit c7dfe73, whose clock-gate copies were merged into
main and taken out again in commit 2cf69d3. Run eco-2149 ran the ECO stage of
commit dd8b41a on a copy of that run's routed base, with the frozen table
written for that base and not committed. Run grt-0043
gives the slack of the placement stage's setup repair when it was stopped.
Run grt-0133 also sourced flow/eco_room.tcl after detailed placement, which
was not committed.
Run formal-0126 read the proof files that the commit after 47addf2 adds,
with the RTL of 47addf2. Run skew-2016 ran the useful-skew step of
flow/clock_finish.tcl, as committed in 818849d, alone on the clock stage's
database of run signoff-1443. Run eco-2019 ran the ECO stage of 962cc0e with
the base's numbered diodes renamed at its start, an edit not committed, on
the base of run signoff-1443. Runs bench-2130 and fault-2134 ran scratch
copies of their commits with a changed bench or the RTL of an earlier commit,
as their records give. Runs antenna-0414 and antenna-0415 ran the metal-only
routing pass of 3561fc5 with a jumper step added by hand, not committed, on a
copy of the metal-only flow folder of run signoff-0036. The records are in this folder under the name given
in the last column.
