..
   ==========================================================================
   R033_release.rst  release run of the main line at commit e842d84
   ==========================================================================

==================================================
R033 Release run of the main line, commit e842d84
==================================================

``make signoff RELEASE=--release`` ran from a fresh clone of commit e842d84,
whose ``runs/signoff.csv`` holds run R032's record of the two tops and run
R030's of the lane, with no build folder, an empty home folder and the
locked limits beside it, from 12:27 to 16:15 (228 minutes). It built the
lane, the base top and the late top to GDS in 9 minutes, ran the whole
sign-off of ``esu_lane``, ``esu`` and ``esu_late`` with ``--release``, one
after the other, and then ``make own-checks``. The make ended with status
0.

The DEFs of the lane, the base top and the late top are byte for byte those
of R032's build (SHA-256 059a4431..., 7474f052... and 3f471a1b...); the
lane's is also R030's and R031's. The late ECO stage added 86 cells and
moved none.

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
Run time (minutes)     33                  89                  89
=====================  ==================  ==================  ==================

Each report (``build/signoff/NAME/report.json``) says ``release: true`` and
lists no check as not run. ``record`` passed at every level: every figure
equals the record to the digits that the file keeps (R030's for the lane,
R032's for the tops).

Figures
-------

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps, worst over register and output paths.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Verdict                PASS               PASS               PASS
Setup WNS func SS ps   +35.7              +2.1               +2.5
Setup WNS func TT ps   +138.0             +89.8              +89.8
Setup WNS func FF ps   +180.9             +136.1             +136.1
Hold WNS func SS ps    +29.7              +14.0              +14.2
Hold WNS func TT ps    +18.1              +10.9              +11.0
Hold WNS func FF ps    +11.3              +9.1               +8.9
Setup WNS shift SS ps  +3445.0            +3717.3            +3701.0
Setup WNS shift TT ps  +3517.3            +4123.3            +4114.1
Setup WNS shift FF ps  +3553.6            +4347.8            +4339.9
Hold WNS shift SS ps   +29.7              +14.0              +14.2
Hold WNS shift TT ps   +18.1              +10.9              +11.0
Hold WNS shift FF ps   +11.3              +8.1               +8.1
TNS ps                 0                  0                  0
Cells synth / placed   40,707 / 52,017    45,955 / 75,904    46,137 / 75,982
Die area um2           19473.5            175777.1           175777.1
Die width x height um  113.940 x 170.910  592.920 x 296.460  592.920 x 296.460
Utilization placed %   61.9               54.2               54.2
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.32               1.79               1.79
Power mW               42.0               226.1              226.1
Wire length um         366,336            1,173,860          1,177,190
Lines, branches %      100.0, 99.8        100.0, 99.8        100.0, 99.8
Mutants, control %     100.0, 85.0        96.7, 100.0        96.7, 100.0
Edges a cycle          3.9983             3.9983             3.9983
Unsplit latency        19                 19                 19
=====================  =================  =================  =================

The worst setup paths at SS are the south inputs: ``edge_valid`` into
``u_ingress.edge_ready_q`` at the base, ``edge_data[311]`` into
``u_ingress.g_entry[0].beat[311]`` at the late top. The worst hold at FF in
shift mode is ``edge_data[309]`` into ``u_ingress.g_entry[1].beat[309]`` at
both tops. Power at TT on the sustained workload: lane 42.011 mW (design
target 42.5 mW, goal 43.5 mW), base top 226.12 mW (goal 228.0 mW), late
top 226.13 mW; they rest on the fakeram views and the macros' stated
powers and are estimates. The DRC deck ran on 360 of each top's 1,800
windows and 44 of the lane's 216, as the command draws them, and found
nothing outside the rules that stock blocks break too.

The lane caught 30 of 30 mutants and 17 of 20 control mutants; both tops
caught 29 of 30 and 20 of 20, the survivor inverting an SRAM's clock in
``esu_clock_mux.sv``, which zero-delay simulation cannot show.

Own checks and hand-off
-----------------------

``make own-checks`` passed on this build, each failing case caught:

- reference registers of both revisions equal to those that the SDCs name
  (``clk``: ``u_balancer.u_desc_queue.write_index[6]``, largest gap 0.26 ps
  at the base and 0.25 ps at the late top);
- flat timing from those registers: base registers +33.3 ps setup at SS and
  +9.1 ps hold at FF, base ports +2.3 ps setup at SS and +8.3 ps hold at FF
  (shift); late registers +33.3 ps and +9.0 ps, late ports +2.7 ps setup at
  SS and +8.3 ps hold at FF (shift);
- scan shift through every chain, the clock reports of both revisions,
  whose figures are byte for byte R032's (``clk`` in func: mean 613.3 ps at
  SS and 339.6 ps at FF over 44,120 sinks), the layout measures (SLVT 8.6%
  in the lane, 15.5% in the top), the feed points, the pin comparison with
  release 1.1's list, the late equivalence and the frozen comparison.

``make handoff HANDOFF_RUN=R033`` then ran on the same build, 16:15 to
16:16, and wrote 228 files (2,424,189,741 bytes) into ``build/handoff``:
for the lane, the base top and the late top the routed database, GDS, LEF,
Liberty at SS, TT and FF, netlist, DEF, SPEF and SDC of both modes, the
router's and sign-off's timing reports, and the port-trace comparisons,
which it ran again and which passed (10,782 trace lines of the top against
the baseline and against release 1.0, 35,288 lane trace lines against
release 1.0, and the late RTL with ``keep_whole`` at 0 against the base).
``MANIFEST.tsv`` names commit e842d84 and run R033 for each file.

Short excerpts of the three sign-off reports are in
``esu_lane_signoff_excerpt.txt``, ``esu_signoff_excerpt.txt`` and
``esu_late_signoff_excerpt.txt``.
