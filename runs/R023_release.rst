..
   ==========================================================================
   R023_release.rst  release 1.1: clean make signoff with the release bars
   ==========================================================================

=====================================================
R023 Release 1.1: clean make signoff, release bars
=====================================================

``make signoff RELEASE=--release`` ran from a fresh clone of commit ded3bde
(the commit whose README names it release 1.1) with no build folder and the
locked limits beside it, from 20:29 to 00:03 (214 minutes). It built the
lane, the base top and the late top (the ECO stage on the base's routed
database) to GDS in 8 minutes, ran the whole sign-off of ``esu_lane``,
``esu`` and ``esu_late`` with ``--release``, one after the other, and then
``make own-checks``. The make ended with status 0.

Commit ded3bde differs from b7ffa2c, the commit of R022
(``R022_shift_padding.rst``), in the limits, the pending list, the records
and the documents only: the die-area goals state the clock-gated outlines
(lane 19,280 to 19,670 um2, top 174,000 to 177,550 um2), and the die-area
and levels rows are out of ``signoff/pending``. RTL, bench, constraints,
flow and settings are b7ffa2c's.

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
Run time (minutes)     about 28            about 88            about 84
=====================  ==================  ==================  ==================

Each report (``build/signoff/NAME/report.json``) says ``release: true`` and
lists no check as not run. ``record`` passed at every level: every figure
lies within 2% of R022's record in ``runs/signoff.csv``, and every recorded
figure equals R022's to the digits that the file keeps. The DEF of the lane,
the base top and the late top are byte for byte those of R022 (SHA-256
1b1ce316..., 438fd2f7... and cf2f3bfb...), so no figure below differs from
R022's, and none needs explaining. The run times are those between the
report files' writes; R022's report files give 28, 82 and 88 minutes.
``antenna`` has nothing to judge, because the kit has no antenna
rules; ``levels`` has nothing to judge at the lane, which holds no hardened
block. The pending row ``early/esu:sdc:derate/*``, which only CI's early run
of the top uses, covers nothing in a whole run; the command did not refuse
it with ``--release``, and no check of this run failed.

Goals
-----

=====================  ===========================  =============================
Goal                   Limit                        Measured
=====================  ===========================  =============================
Lane die area          19,280 to 19,670 um2         19,473 um2 (113.940 x 170.910)
Top die area           174,000 to 177,550 um2       175,778 um2 (592.920 x 296.460)
Lane power at TT       at most 43.5 mW              39.108 mW
Top power at TT        at most 228.0 mW             207.878 mW (late 207.898)
Late ECO cells         at most 300                  98 (96 added, 2 moved)
Edges a cycle          at least 3.99                3.9982
Unsplit latency        at most 20 cycles            19
=====================  ===========================  =============================

Sign-off prints the top's die as 1.7578e+05 um2; R022's figures give
175,777.1 um2.

Power
-----

Sign-off's power on the sustained workload at TT, macros at the
specification's powers, in mW, equal to R022's in every group:

=============  =========  =========  ==========
Group          Lane       Top        Late top
=============  =========  =========  ==========
Total          39.108     207.878    207.898
Macro          22.644     182.663    182.663
Sequential     6.001      5.102      5.107
Combinational  8.037      16.346     16.356
Clock          2.427      3.768      3.772
Leakage        0.432      0.598      0.599
=============  =========  =========  ==========

The top's macro group holds the four lanes at their own run's power. Power,
IR drop and every slack on an SRAM path rest on the fakeram models' typical-
only, abstract views and are estimates.

Timing and layout
-----------------

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps; TNS is 0 in every mode and at every
corner, because no slack is negative.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Verdict                PASS               PASS               PASS
Setup WNS func SS ps   +4.7               +15.9              +11.6
Setup WNS func TT ps   +68.3              +119.0             +118.3
Setup WNS func FF ps   +101.1             +168.8             +168.1
Hold WNS func SS ps    +20.1              +16.1              +16.2
Hold WNS func TT ps    +14.3              +11.7              +11.1
Hold WNS func FF ps    +4.5               +7.4               +7.7
Setup WNS shift SS ps  +1853.7            +3426.8            +3446.0
Setup WNS shift TT ps  +1917.3            +3926.8            +3942.6
Setup WNS shift FF ps  +1950.1            +4205.1            +4214.1
Hold WNS shift SS ps   +20.1              +14.5              +15.6
Hold WNS shift TT ps   +14.3              +6.4               +10.6
Hold WNS shift FF ps   +4.5               +5.3               +5.9
TNS ps                 0                  0                  0
Cells synth / placed   39,994 / 52,994    46,175 / 69,868    45,819 / 69,960
Die area um2           19473.5            175777.1           175777.1
Die width x height um  113.940 x 170.910  592.920 x 296.460  592.920 x 296.460
Utilization placed %   62.0               53.8               53.8
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.23               1.71               1.71
Power mW               39.1               207.9              207.9
Wire length um         345,498            1,179,163          1,183,055
Lines, branches %      100.0, 99.8        99.9, 99.7         99.9, 99.7
Mutants, control %     100.0, 85.0        96.7, 100.0        96.7, 100.0
Edges a cycle          3.9982             3.9982             3.9982
Unsplit latency        19                 19                 19
=====================  =================  =================  =================

Every figure equals R022's. The lane's worst setup is on its beat inputs
(+4.7 ps in sign-off, where the router's own timer reads -0.6 ps on the same
paths); the base top's on the south inputs; the late top's on the patch's
path into ``u_settings.cfg_keep_whole``. The DRC deck ran on a fifth of the
top's windows, as the command draws them.

Mutants
-------

The lane caught 30 of 30 and 17 of 20 control mutants (bar: 26 of 30 and
14 of 20). The control survivors are 90, 95 and 106, whose reasons
``R021_clock_gating.rst`` gives: ``push_direct`` never taken, the last
flag of entry 15 that no run can see, and the reset value of
``u_accum.done``, which reloads within two cycles. The base and late tops
caught 29 of 30 and 20 of 20; their survivor inverts an SRAM's clock in
``esu_clock_mux.sv``, which zero-delay simulation cannot show. No draw at
another seed ran in this run; R022's draw at seed 2 (27 of 30, 17 of 20)
stands for the same lane RTL and bench.

Late revision
-------------

The ECO stage rebuilt the late top from the base's routed database with
the same patch and the same result as R022: 96 cells added, 2 moved and 4
removed, 98 of 300 in sign-off's goal. Sign-off's frozen and equiv checks
passed, and so did the own equivalence check (EQUIVALENT, with a copy that
has one patch gate inverted found not equivalent) and the frozen
comparison.

The stage's first timing reading (-573.7 ps at SS in round 1, then -267.8
and -236.3 ps in rounds 2 and 3, before +14.8 ps in round 4) was traced on
R022's build; ``R022_shift_padding.rst`` (Late revision) gives the cause:
the patch's cells at the smallest drives on routed wires before the slew
repair, then the base's hold cells behind ``cfg_threshold``, on an end that
the setup repair set apart until round 3. It is no fault of the stage that
changes its routed result, and the stage was left as it is; this run's log
reads the same rounds to the digit.

Own checks
----------

``make own-checks`` passed, each target with its failing case.

- Flat timing of the whole top, lanes included, with sign-off's parasitics:
  base registers +42.4 ps setup at SS and +7.4 ps hold at FF, ports
  +12.5 ps and +10.4 ps in func; shift ports +6.5 ps hold at FF. Late top:
  registers +12.4 ps and +7.6 ps, ports +17.0 ps and +7.7 ps in func,
  shift ports +8.1 ps hold at FF.
- The clock report gives ``clk`` at the top a mean insertion of 562.4 ps at
  SS (skew 135.3 ps), 403.9 ps at TT and 314.9 ps at FF; ``ring_clk``
  109.9 ps (skew 2.8 ps) at SS.
- Layout measures: SLVT 9.5% in the lane (5,050 of 52,994 cells) and 8.5%
  in the top (5,937 of 69,868); plain channels 11.772 um and 11.340 um.
- Scan shift through the lane's 4 chains and the 16 chains of the base and
  the late top, the settings capture map, the feed points of both tops
  against the grid, the late equivalence and the frozen comparison passed.

Handoff
-------

``make handoff`` ran on this run's build after the make (00:05 to 00:06,
status 0). It rebuilt no layout stage, since every stage's inputs were
unchanged, and wrote the views below. Paths are under the build folder of
the release checkout; each rebuilds from a clean checkout of ded3bde with
``make signoff RELEASE=--release`` (or ``make final-lane final-esu
eco-late``) followed by the target named.

==========================  ===================================================  =====================
What                        Where                                                Target
==========================  ===================================================  =====================
Routed databases            ``build/esu_lane/6_final.odb``,                      the layout stages
                            ``build/esu/6_final.odb``,
                            ``build/esu_late/6_final.odb``
GDS, LEF, DEF, netlist      ``build/handoff/{esu_lane,esu,esu_late}/``           ``make handoff``
SPEF (func and shift)       ``build/handoff/{esu,esu_late}/esu.*.spef``,         ``make handoff``
                            ``build/handoff/esu_lane/esu_lane.spef``
Liberty at SS, TT, FF       ``build/handoff/*/*_{slow,typical,fast}.lib``        ``make handoff``
SDC of both modes           ``build/handoff/*/*.{func,shift}.sdc``               ``make handoff``
Timing reports (router)     ``build/{esu,esu_late}/reports/6_final.*.rpt``       the layout stages
Sign-off reports            ``build/signoff/{esu_lane,esu,esu_late}/``           ``make signoff``
Port-trace comparisons      ``build/trace/`` (top against commit 3624224,        ``make ci-own``
                            lanes against 9ac2711), ``build/late/trace``         ``make late-checks``
                            (late RTL against the base RTL)
==========================  ===================================================  =====================

The trace comparisons are not part of ``make signoff``. They were run on
the release checkout after the make, from 00:06 to 00:07: the top's ports
match commit 3624224's (10,782 lines), the top's and the four lanes' own
ports match release 1.0's (10,782 and 35,288 lines), and ``make
late-checks`` passed (the late RTL with ``keep_whole`` at 0 matches the base
RTL, and each failing case failed). CI runs the same comparisons on every
commit and passed on a clean clone of ded3bde.
