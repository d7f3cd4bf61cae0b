..
   ==========================================================================
   README.rst  run table of the implementation
   ==========================================================================

==================
Perdita-ESU runs
==================

1. Run table
============

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the locked uncertainty; the fakeram views
are typical-only, so every slack on an SRAM path is an estimate. The commit is
the one whose RTL and scripts the run used.

=====  ======  ==========  ===========  ========  =========  ===========  ========  =====  ==============
Run    Level   Commit      Stage        WNS (ps)  TNS (ps)   Hold (ps)    Overflow  DRC    Cells
=====  ======  ==========  ===========  ========  =========  ===========  ========  =====  ==============
R001   lane    7f72f3b     synthesis    --        --         --           --        --     42,914
R001   top     7f72f3b     synthesis    --        --         --           --        --     53,881
R002   top     febc92f     synthesis    --        --         --           --        --     38,486
R003   lane    2a5d054     placement    -30.3     -493.2     +15.8        0         --     43,968
R004   top     d0d36bd     placement    -367.1    -407,283   +30.7        45        --     38,486
R005   top     dfaf85f     placement    -96.0     -417.7     --           --        --     45,418
R006   lane    35e764e     sign-off     -4.5      -15.2      +3.3         0         0      52,361
R007   top     e1010f8     sign-off     met       0          -4.0         0         --     65,529
R008   lane    cac5d9c     sign-off     +10.6     0          +7.0         0         0      52,308
R009   top     1e13c84     sign-off     met       0          met          0         --     --
R010   top     7748e21     sign-off     met       0          --           0         --     --
R011   top     0c00673     sign-off     +0.5      0          +10.6        0         0      67,488
R012   lane    8bcacae     sign-off     +10.6     0          +7.0         0         0      52,308
R013   top     9b197d5     mutants      --        --         --           --        --     --
R013   lane    9b197d5     mutants      --        --         --           --        --     --
R014   lane    48b03bc     sign-off     +6.6      0          +7.9         0         0      52,077
R014   top     48b03bc     sign-off     +2.3      0          +9.3         0         0      73,925
R015   late    dafde6e     ECO          +4.9      0          +5.5         --        --     +104, 10 moved
R016   top     2bf12a2     timing       +0.5      0          +3.1         --        --     --
R016   late    140d069     logic        --        --         --           --        --     --
R017   lane    5228040     sign-off     +6.6      0          +7.9         0         0      52,077
R017   top     5228040     sign-off     +0.5      0          +3.1         0         0      72,324
R017   late    5228040     sign-off     +2.8      0          +2.3         0         0      72,422
R018   lane    9ac2711     release      +6.6      0          +7.9         0         0      52,077
R018   top     9ac2711     release      +0.5      0          +3.1         0         0      72,324
R018   late    9ac2711     release      +2.8      0          +2.3         0         0      72,422
R019   lane    009ac91     power        --        --         --           --        --     --
R019   top     009ac91     power        --        --         --           --        --     --
R020   lane    cd44963     sign-off     +9.0      0          +4.5         0         0      52,539
R020   top     cd44963     sign-off     +0.5      0          +1.7         0         0      72,594
R021   lane    bf2e27d     sign-off     +4.7      0          +4.5         0         0      52,994
R021   top     bf2e27d     sign-off     +9.4      0          +0.1         0         0      69,851
R021   late    bf2e27d     sign-off     +13.7     0          +2.2         0         0      69,939
R022   lane    b7ffa2c     sign-off     +4.7      0          +4.5         0         0      52,994
R022   top     b7ffa2c     sign-off     +15.9     0          +5.3         0         0      69,868
R022   late    b7ffa2c     sign-off     +11.6     0          +5.9         0         0      69,960
R023   lane    ded3bde     release      +4.7      0          +4.5         0         0      52,994
R023   top     ded3bde     release      +15.9     0          +5.3         0         0      69,868
R023   late    ded3bde     release      +11.6     0          +5.9         0         0      69,960
R024   lane    986f1d2     routed       +2.4 *    0          --           0         --     40,710 / 53,971
R024   top     986f1d2     routed       +0.3 *    0          --           0         --     46,233
R025   lane    e5623d1     routed       +37.0 *   0          +11.6 *      0         --     --
R025   top     e5623d1     routed       +1.0 *    0          +9.5 *       0         --     --
R025   late    e5623d1     ECO          +0.2 *    --         +6.8 *       --        --     +116, 48 moved
R026   lane    e5623d1     sign-off     +35.7     0          +11.3        0         0      52,017
R026   top     e5623d1     sign-off     +2.8      0          +3.0         0         0      74,394
R027   top     4980e91     timing       +0.5      --         +1.0         --        --     --
R027   top     c4460a5     routed       +0.4 *    0          +6.8 *       0         --     --
R027   top     c4460a5     timing       +0.1      --         +2.5         --        --     --
R027   late    c4460a5     ECO          +0.2 *    --         +7.0 *       --        --     +95, 0 moved
R028   lane    20a04d8     sign-off     +35.7     0          +11.3        0         0      52,017
R028   top     20a04d8     record       +0.1      0          +2.5         0         --     74,763
R028   late    20a04d8     record       +1.2      0          +3.9         0         --     +95, 0 moved
R029   lane    ce52502     release      +35.7     0          +11.3        0         0      52,017
R029   top     ce52502     release      +0.1      0          +2.5         0         0      74,763
R029   late    ce52502     release      +1.2      0          +3.9         0         0      74,848
R029   late    2b34985     timing       -2.7      -2.7       +3.5         0         --     +92, 2 moved
R030   top     add86cc     timing       met       --         -2.3         --        --     --
R030   lane    b39186d     sign-off     +35.7     0          +11.3        0         0      52,017
R030   top     b39186d     record       +1.6      0          +6.8         0         --     75,920
R030   late    b39186d     record       +0.8      0          +7.2         0         --     +83, 0 moved
R031   lane    8eb4714     release      +35.7     0          +11.3        0         0      52,017
R031   top     8eb4714     release      +1.6      0          +6.8         0         0      75,920
R031   late    8eb4714     release      +0.8      0          +7.2         0         0      75,995
R032   top     c2a4256     timing       +1.1      0          +8.0         --        --     75,920
R032   top     c2a4256     record       +2.1      0          +8.1         0         0      75,904
R032   late    7eff899     record       +2.5      0          +8.1         0         0      75,982
R033   lane    e842d84     release      +35.7     0          +11.3        0         0      52,017
R033   top     e842d84     release      +2.1      0          +8.1         0         0      75,904
R033   late    e842d84     release      +2.5      0          +8.1         0         0      75,982
=====  ======  ==========  ===========  ========  =========  ===========  ========  =====  ==============

2. Records
==========

The records of the runs are in this folder, one file per run that decided
something: ``R001_first_synthesis.rst``, ``R004_top_placement.rst``,
``R005_top_restructured.rst``, ``R006_lane_signoff.rst``,
``R007_top_signoff.rst``, ``R008_lane_signoff.rst``, ``R009_top_grid.rst``,
``R010_top_clock.rst``, ``R011_top_signoff.rst``, ``R012_lane_bench.rst``,
``R013_assertions.rst``, ``R014_clean_signoff.rst``, ``R015_late_eco.rst``,
``R017_clean_signoff.rst``, ``R018_release.rst`` (release 1.0, commit
9ac2711), ``R019_power_before.rst`` (release 1.0's power by group, unit and
register bank), ``R020_first_gated_run.rst``, ``R021_clock_gating.rst``
(the clock-gated lane), ``R022_shift_padding.rst`` (the same with the
ring's shift padding and the late patch's setup margin) and
``R023_release.rst`` (release 1.1, commit ded3bde) and
``R024_first_1ghz.rst`` (release 1.1's RTL and flow at 1.0 GHz) and
``R025_closure_1ghz.rst`` (the routed builds that closed it), whose slacks,
marked with an asterisk, are the router's on its own extraction, and
``R026_record_1ghz.rst`` (sign-off of the 1.0 GHz build with ``--record``:
lane PASS, top FAIL on IR drop) and ``R027_grid_late_1ghz.rst`` (the top's
second M6 straps, the late revision's equivalence and the south inputs on
the rebuilt bases; its "timing" rows are sign-off's ``--only slack``) and
``R028_record_1ghz.rst`` (the record of the 1.0 GHz build ahead of release
1.2: the lane's whole sign-off, and the tops' figures from sign-off runs of
the recorded checks, marked "record") and ``R029_release.rst`` (release 1.2,
commit ce52502: lane and base top PASS with the release bars, late top FAIL
on clock-pin slew; its last row is sign-off's partial run on the late top of
the ECO stage that mends it) and ``R030_reset_crossings.rst`` (the reset
crossings mended in the RTL, the top laid out again and its record; its
first row is sign-off's ``--only slack`` on the first layout of the mended
RTL, whose shift hold missed) and ``R031_release.rst`` (release 1.3,
commit 8eb4714: SIGNOFF PASS with the release bars at all three levels,
own checks failing on the base top's flat port timing) and
``R032_reference_registers.rst`` (the named reference registers, both tops
recorded) and ``R033_release.rst`` (the main line at commit e842d84:
SIGNOFF PASS with the release bars at all three levels, own checks PASS,
hand-off). Short excerpts of R033's sign-off reports,
with the worst setup and hold path per mode and corner, are in
``esu_lane_signoff_excerpt.txt``, ``esu_signoff_excerpt.txt`` and
``esu_late_signoff_excerpt.txt``.
R016 is described in R014 and R015: sign-off's timing group on the top of
commit 2bf12a2, and its logic group (equiv, structure, crossings, frozen) on
the late top of commit 140d069. R015's figures are the layout's own timing.
From R006 on, WNS and hold are sign-off's figures on the routed layout with
extracted parasitics (hold at the fast corner), the DRC column is the sign-off
deck's marker count outside the rules that stock blocks also break, "met"
stands for a slack check that passed in a run that was stopped before its
report, and the cell count is that of the final netlist, taps and repair
buffers included. R019 measured power only. The sign-off excerpts are
written by ``scripts/signoff_excerpt.py``; release 1.1's (R023) stand in
the files at commit ded3bde. The trace excerpts are ``base_trace_excerpt.txt``
(the base RTL against the RTL of commit 3624224) and ``late_trace_excerpt.txt``
(the late RTL with ``keep_whole`` at 0 against the base RTL). ``signoff.csv``
holds the figures that R032 recorded for the two tops and R030 for the
lane, which R033's release run compared its own with. R030's record of
the tops, which R031's release run compared its own with, and R031's
sign-off excerpts of the tops stand in the files at commit a82552d; R031's
excerpt of the lane and R032's of the tops stand in those at commit
e842d84. R032's timing row is
release 1.3's layout timed by sign-off's timing checks alone from the
named reference registers. R028 recorded the figures that R029's release run compared its own with; release 1.1's record (R022) stands in it
at commit ded3bde. Release 1.0's record
(R017, equal to R018's figures) stands in ``signoff.csv`` at commit 9ac2711.
