..
   ==========================================================================
   R029_release.rst  release run of release 1.2, the 1.0 GHz grade
   ==========================================================================

============================================
R029 Release run of 1.2, the 1.0 GHz grade
============================================

``make signoff RELEASE=--release`` ran from a fresh clone of commit ce52502,
whose ``runs/signoff.csv`` holds run R028's record of the same build
(``R028_record_1ghz.rst``), with no build folder and the locked limits
beside it, from 12:56 to 16:27 (211 minutes). It built the lane, the base
top and the late top (the ECO stage on the base's routed database) to GDS in
19 minutes, ran the whole sign-off of ``esu_lane``, ``esu`` and ``esu_late``
with ``--release``, one after the other, and then ``make own-checks``. The
make ended with status 2, since ``signoff-late`` failed; every part ran.

The DEFs of the lane, the base top and the late top are byte for byte those
of R028 and of R027's last build (SHA-256 059a4431..., 7d7218cc... and
fbbe9a6b...).

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF PASS        SIGNOFF PASS        SIGNOFF FAIL
Checks passed          29                  30                  30
Failed                 --                  --                  clocks
Not applicable         frozen, antenna,    frozen, antenna,    antenna, rebuilt,
                       rebuilt, levels,    rebuilt, faults     faults
                       faults
Release bars           yes                 yes                 yes
Record items passed    16 of 16            17 of 17            18 of 18
Run time (minutes)     32                  82                  82
=====================  ==================  ==================  ==================

Each report (``build/signoff/NAME/report.json``) says ``release: true`` and
lists no check as not run. ``record`` passed at every level: every figure
equals R028's record to the digits that the file keeps. The run times are
those of the lane's step and between the report files' writes (lane 13:04 to
13:36, base 13:36 to 14:58, late 14:58 to 16:20).

Release 1.2 is therefore signed off at ``esu_lane`` and ``esu`` with the
release bars, and not at ``esu_late``.

The late top's miss
-------------------

``clocks`` fails on clock-pin slew at TT: 122.71 ps against 60 ps at
``u_settings.cfg_keep_whole$_DFFE_PP_/CLK``, 3 of 10,523 pins over, in both
modes. The ECO stage clocked each new register from the leaf of its scan
chain neighbour, the nearest register of its unit. ``cfg_keep_whole`` is
placed by the register it feeds, ``u_balancer.asg_split``, at
(338.2, 215.2) um, and its neighbour ``u_settings.idle_count[0]`` sits at
(240.4, 212.2) um, so its leaf buffer (BUFx4 at 240.2 um) drove 98 um of
wire to it. R028's record runs left ``clocks`` out, so the miss was first
seen here; at 900 MHz (R023) the patch's register lay near its unit.

Figures
-------

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps, worst over register and output paths.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Verdict                PASS               PASS               FAIL
Setup WNS func SS ps   +35.7              +0.1               +1.2
Setup WNS func TT ps   +138.0             +88.5              +87.7
Setup WNS func FF ps   +180.9             +135.6             +135.4
Hold WNS func SS ps    +29.7              +15.9              +17.2
Hold WNS func TT ps    +18.1              +12.6              +12.0
Hold WNS func FF ps    +11.3              +4.9               +4.9
Setup WNS shift SS ps  +3445.0            +3303.4            +3285.1
Setup WNS shift TT ps  +3517.3            +3831.7            +3819.8
Setup WNS shift FF ps  +3553.6            +4125.5            +4119.4
Hold WNS shift SS ps   +29.7              +12.1              +9.5
Hold WNS shift TT ps   +18.1              +10.9              +9.9
Hold WNS shift FF ps   +11.3              +2.5               +3.9
TNS ps                 0                  0                  0
Cells synth / placed   40,707 / 52,017    46,167 / 74,763    45,830 / 74,848
Die area um2           19473.5            175777.1           175777.1
Die width x height um  113.940 x 170.910  592.920 x 296.460  592.920 x 296.460
Utilization placed %   61.9               54.1               54.1
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.32               1.79               1.79
Power mW               42.0               225.4              225.5
Wire length um         366,336            1,195,653          1,199,639
Lines, branches %      100.0, 99.8        100.0, 99.8        100.0, 99.8
Mutants, control %     100.0, 85.0        96.7, 100.0        96.7, 100.0
Edges a cycle          3.9983             3.9983             3.9983
Unsplit latency        19                 19                 19
=====================  =================  =================  =================

Against release 1.1 (R023, 900 MHz), the base top's setup at SS fell from
+15.9 to +0.1 ps and its hold at FF from +7.4 to +4.9 ps (shift +5.3 to
+2.5 ps); the lane's setup at SS rose from +4.7 to +35.7 ps and its hold at
FF from +4.5 to +11.3 ps. IR drop at the top is 1.55% on VDD and 1.79% on
VSS, both at ``u_lane0``'s supply pins, against 2.0% (R023: 1.71%); the
lane's is 0.32% against 1.0%. The DRC deck ran on 360 of the top's 1,800
windows and 44 of the lane's 216, as the command draws them, and found
nothing outside the rules that stock blocks break too.

Power at TT on the sustained workload: lane 42.011 mW (design target
42.5 mW, goal 43.5 mW), base top 225.440 mW (goal 228.0 mW; four lanes
168.043 mW and 57.397 mW of its own), late top 225.470 mW. They rest on
the fakeram views and the macros' stated powers and are estimates.

Mutants and coverage
--------------------

The lane caught 30 of 30 mutants (3 others proved equivalent) and 17 of 20
control mutants; its control survivors are 90, 95 and 106, as in R023. The
base and late tops caught 29 of 30 and 20 of 20; their survivor inverts an
SRAM's clock in ``esu_clock_mux.sv``, which zero-delay simulation cannot
show. Coverage: lane 742 of 742 lines and 468 of 469 branches; top 2,156 of
2,156 lines and 1,122 of 1,124 branches.

Own checks and hand-off
-----------------------

``make own-checks`` passed on this build: flat timing of both revisions
(base registers +25.1 ps setup at SS and +8.7 ps hold at FF, ports +2.7
and +6.0 ps; late registers +22.2 and +5.0 ps, ports +3.9 and +5.0 ps),
scan shift through every chain, the clock reports of both revisions
(``clk`` in func: mean 605.2 ps at SS, skew 115.8 ps with the SRAMs), the
layout measures (SLVT 8.6% in the lane, 13.0% in the top), the feed points,
the pin comparison of the routed base and late tops with release 1.1's list
(974 pins and the die), the late equivalence and the frozen comparison,
each with its failing case caught.

``make handoff HANDOFF_RUN=R029`` then ran on the same build, 16:29 to
16:32, and wrote 228 files (2,444,224,665 bytes) into ``build/handoff``:
for the lane, the base top and the late top the routed database, GDS, LEF,
Liberty at SS, TT and FF, netlist, DEF, SPEF and SDC of both modes, the
router's final timing reports and sign-off's timing reports, and the
port-trace comparisons, which it ran again and which passed.
``MANIFEST.tsv`` names commit ce52502 and run R029 for each file.

The late change after the run
-----------------------------

Commit 2b34985 clocks each new register of the ECO stage from the nearest
leaf buffer whose clock root is that of its chain neighbour, and keeps the
neighbour for the scan chain alone. ``make final-late`` on the same base
then placed ``cfg_keep_whole`` 4 um from a BUFx12f leaf
(``clknet_leaf_119``) and added 92 cells and moved 2 (94 of 300); the
router's own timing reads setup +0.2 ps at SS, hold +8.0 ps at FF and shift
hold +6.3 ps.

Sign-off of that late top ran only in part, with ``--only`` lock, size,
placement, frozen, equiv, structure, routing, slack, clocks, electrical,
power and record, in a folder of its own, from 16:07 to 16:43. ``clocks`` passed (13 of 13 items; no clock pin over
60 ps at TT), and so did every other check that ran but ``slack``, record
included (power 225.46 mW, hold +3.5 ps at FF). ``slack``
failed on one endpoint: setup at SS -2.7 ps on the south input
``edge_valid`` into ``u_ingress.entry_valid[1]``. The port budgets count
from the register nearest the mean clock arrival at every corner, and the
new clock connection changed which register that is: the base counts from
``u_merge.u_store_low.read_data[99]`` at 666.9 ps, R029's late top from
``u_merge.g_intake[0].data[40]`` at 665.8 ps and the rebuilt one from
``u_merge.g_entry[56].id[5]`` at 669.6 ps, 3.8 ps later. The south inputs'
+0.06 ps in the base leave no room for that. The whole sign-off of the
rebuilt late top, with the release bars, has not run, so ``esu_late`` is
not signed off at 1.0 GHz.
