..
   ==========================================================================
   R031_release.rst  release run of release 1.3, reset crossings mended
   ==========================================================================

===================================================
R031 Release run of 1.3, with the reset crossings
===================================================

``make signoff RELEASE=--release`` ran from a fresh clone of commit 8eb4714,
whose ``runs/signoff.csv`` holds run R030's record of the same build
(``R030_reset_crossings.rst``), with no build folder and the locked limits
beside it, from 02:00 to 06:00 (240 minutes). It built the lane, the base
top and the late top to GDS in 12 minutes, ran the whole sign-off of
``esu_lane``, ``esu`` and ``esu_late`` with ``--release``, one after the
other, and then ``make own-checks``. The make ended with status 2, since ``make own-checks`` failed on flat timing alone; every part ran.

The DEFs of the lane, the base top and the late top are byte for byte those
of R030 (SHA-256 059a4431..., 1a99d877... and 4e718fbb...).

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Checks passed          29                  30                  31
Not applicable         frozen, antenna,    frozen, antenna,    antenna, rebuilt,
                       rebuilt, levels,    rebuilt, faults     faults
                       faults
Release bars           yes                 yes                 yes
Record items passed    16 of 16            17 of 17            18 of 18
Run time (minutes)     31                  90                  102
=====================  ==================  ==================  ==================

Each report (``build/signoff/NAME/report.json``) says ``release: true`` and
lists no check as not run. ``record`` passed at every level: every figure
equals R030's record to the digits that the file keeps.

Figures
-------

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps, worst over register and output paths.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Verdict                PASS               PASS               PASS
Setup WNS func SS ps   +35.7              +1.6               +0.8
Setup WNS func TT ps   +138.0             +84.1              +84.1
Setup WNS func FF ps   +180.9             +130.2             +130.8
Hold WNS func SS ps    +29.7              +14.2              +14.8
Hold WNS func TT ps    +18.1              +11.0              +11.5
Hold WNS func FF ps    +11.3              +9.1               +8.9
Setup WNS shift SS ps  +3445.0            +3713.5            +3715.7
Setup WNS shift TT ps  +3517.3            +4121.3            +4123.5
Setup WNS shift FF ps  +3553.6            +4345.7            +4345.8
Hold WNS shift SS ps   +29.7              +14.2              +14.8
Hold WNS shift TT ps   +18.1              +8.8               +9.9
Hold WNS shift FF ps   +11.3              +6.8               +7.2
TNS ps                 0                  0                  0
Cells synth / placed   40,707 / 52,017    45,955 / 75,920    46,137 / 75,995
Die area um2           19473.5            175777.1           175777.1
Die width x height um  113.940 x 170.910  592.920 x 296.460  592.920 x 296.460
Utilization placed %   61.9               54.2               54.2
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.32               1.79               1.79
Power mW               42.0               226.1              226.1
Wire length um         366,336            1,173,962          1,177,289
Lines, branches %      100.0, 99.8        100.0, 99.8        100.0, 99.8
Mutants, control %     100.0, 85.0        96.7, 100.0        96.7, 100.0
Edges a cycle          3.9983             3.9983             3.9983
Unsplit latency        19                 19                 19
=====================  =================  =================  =================

The IR drop of the base is 1.55% on VDD and 1.79% on VSS, both at
``u_lane0``'s supply pins, as in R029; R030's ``ir`` checks had run without
the lanes' currents. The DRC deck ran on 360 of the top's 1,800 windows and
44 of the lane's 216, as the command draws them, and found nothing outside
the rules that stock blocks break too.

Power at TT on the sustained workload: lane 42.011 mW (design target
42.5 mW, goal 43.5 mW), base top 226.123 mW (goal 228.0 mW; four lanes
168.043 mW and 58.080 mW of its own), late top 226.139 mW. They rest on
the fakeram views and the macros' stated powers and are estimates.

Mutants and coverage
--------------------

The lane caught 30 of 30 mutants (3 others proved equivalent) and 17 of 20
control mutants; its control survivors are 90, 95 and 106, as in R029. The
base top caught 29 of 30 and 20 of 20; its survivor inverts an SRAM's clock
in ``esu_clock_mux.sv``, which zero-delay simulation cannot show. The late top caught 29 of 30 and 20 of 20, with the same survivor, and covered 2,165 of 2,165 lines and 1,125 of 1,127 branches.
Coverage: lane 742 of 742 lines and 468 of 469 branches; base top 2,161 of
2,161 lines and 1,125 of 1,127 branches.

Own checks and hand-off
-----------------------

``make own-checks`` ran on this build and failed on one check, flat timing
of the base top: its ports miss setup at SS by 2.5 ps on ``edge_data[296]``
into ``u_ingress.g_entry[1].slots[1]``, which sign-off reads at +1.6 ps.
The two pick different reference registers for the port budgets, whose late
clock arrivals differ by 4.1 ps (R030 gives the paths). Every other part
passed: the base's registers (+32.9 ps setup at SS, +9.1 ps hold at FF) and
its fast corner and shift mode, flat timing of the late top (ports +1.0 ps
setup at SS, registers passing), scan shift through every chain, the clock
reports of both revisions (``clk`` in func: mean 613.2 ps at SS and
339.6 ps at FF over 44,120 sinks, equal to R030's to the tenth of a ps),
the layout measures (SLVT 8.6% in the lane, 15.6% in the top), the feed
points, the pin comparison with release 1.1's list, the late equivalence
and the frozen comparison, each failing case caught.

``make handoff HANDOFF_RUN=R031`` then ran on the same build, 06:00 to 06:02, and
wrote 228 files (2,424,339,933 bytes) into ``build/handoff``: for the lane,
the base top and the late top the routed database, GDS, LEF, Liberty at SS,
TT and FF, netlist, DEF, SPEF and SDC of both modes, the router's and
sign-off's timing reports, and the port-trace comparisons, which it ran
again and which passed. ``MANIFEST.tsv`` names commit 8eb4714 and run R031
for each file.
