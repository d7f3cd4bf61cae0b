..
   ==========================================================================
   R028_record_1ghz.rst  record of the 1.0 GHz build ahead of release 1.2
   ==========================================================================

======================================================
R028 Record of the 1.0 GHz build, ahead of release 1.2
======================================================

This run records the figures of the 1.0 GHz build of commit 20a04d8 (the
layout of c41c28a, run R027) in ``runs/signoff.csv``, so that the release
run compares its own figures with those of the same build. The machine's
build folder was empty, so ``make final-lane views-lane`` and ``make
final-esu final-late timing-final-esu feed-check-esu`` rebuilt the lane,
the base top and the late top to GDS from the commit, from 11:27 to 11:37.
The DEFs are byte for byte those of R027's last build: lane 059a4431...,
base 7d7218cc..., late fbbe9a6b.... The router's own figures of the base
are those of R027 (setup at SS +0.4 ps, hold at FF +6.8 ps, shift hold at FF
+5.2 ps).

The record was written in three parts, to leave the release run the time it
needs:

- ``esu_lane``: the whole sign-off with ``--record`` (``make signoff-lane
  SIGNOFF_FLAGS=--record``), 12:11 to 12:45. SIGNOFF PASS, 28 checks
  passed. Its 14 figures equal R026's record to the digits that the file
  keeps, since the lane's layout is R026's.
- ``esu`` and ``esu_late``: ``--record`` with ``--only`` the checks whose
  figures the record keeps or that they rest on (lock, bench, size,
  placement, routing, power, slack, sdc, constrained, exceptions, frozen,
  goals, record), into folders of their own, 11:38 to 12:11. Each of those
  checks passed at both revisions. The checks left out (design, coverage,
  mutants, gatesim, equiv, rtl, structure, crossings, macros, grid,
  antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, rebuilt,
  levels, faults) were not run on this build here; the release run runs
  them all.
- Power: the top's power in those runs counted no lane, since no whole run
  of the lane stood in the build folder yet (57.4 mW, the top's own logic
  and SRAMs alone). ``--only power --record`` ran again at both revisions
  after the lane's whole run, 12:46 to 12:54, and renewed the power figure.

So this is a record, not a sign-off: neither top is signed off by it.

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Run                    whole, --record     --only, --record    --only, --record
Checks passed          28                  12 of 12 run        13 of 13 run
Record                 14 figures          15 figures          16 figures
=====================  ==================  ==================  ==================

Figures
-------

Slacks are sign-off's, in ps, at SS / TT / FF, worst over register and
output paths (``scripts/signoff_summary.py``). TNS is 0 at every corner and
mode.

=====================  ==================  ==========================  ==========================
Figure                 esu_lane            esu                         esu_late
=====================  ==================  ==========================  ==========================
Setup func             +35.7 / +138.0 /    +0.1 / +88.5 / +135.6       +1.2 / +87.7 / +135.4
                       +180.9
Hold func              +29.7 / +18.1 /     +15.9 / +12.6 / +4.9        +17.2 / +12.0 / +4.9
                       +11.3
Setup shift            +3445.0 / +3517.3   +3303.4 / +3831.7 /         +3285.1 / +3819.8 /
                       / +3553.6           +4125.5                     +4119.4
Hold shift             +29.7 / +18.1 /     +12.1 / +10.9 / +2.5        +9.5 / +9.9 / +3.9
                       +11.3
Power at TT            42.011 mW           225.440 mW                  225.470 mW
Synthesized cells      40,707              46,167                      45,830
Cell area              7,736.4 um2         10,357.4 um2                10,367.1 um2
Wire length            0.366 m             1.196 m                     1.200 m
Excepted endpoints     0                   381                         386
ECO cells              --                  --                          95
=====================  ==================  ==========================  ==========================

The base top's worst setup path is the south input ``edge_valid`` into
``u_ingress.entry_valid[1]`` at +0.06 ps; its worst hold is shift mode at FF,
``edge_data[268]`` into ``u_ingress.g_entry[1].beat[268]``, at +2.5 ps. Against
R026's record the base's setup moved from +2.8 to +0.1 ps, its cell area fell
by 2.0% (the routed repair's SLVT twins and trimmed delay cells) and its
excepted endpoints from 401 to 381. The late top's period and power are
1.0 GHz figures for the first time: R022's record of it was at 900 MHz.

The base top's 225.440 mW holds the four lanes at 42.011 mW each (168.043 mW)
and 57.397 mW of its own, against the goal of 228.0 mW; the lane stays under
its design target of 42.5 mW and the top's own logic under the 60.0 mW that
228 mW leaves after four lanes (finding S4). The late top reads 225.470 mW.
All three rest on the fakeram views and the macros' stated powers and are
estimates.

Own checks on this build
------------------------

``make own-checks`` ran on the same build with sign-off's extraction and
final netlists of these runs (``SIGNOFF_DIR`` pointed at their folders).
Every check passed but ``flat-timing-bad`` and ``clock-report-bad``: four of
their bad constraint cases were patches against the 900 MHz constraints,
which no longer applied to the 1.0 GHz SDC, so the cases ran on a broken
path. Commit 536b74a rewrites the four patches against the 1.0 GHz SDC and
makes a case that does not apply fail by name (seen to fail with the old
patch); both then caught every bad input. Figures of the passing checks:

- Flat timing of the base: registers +25.1 ps setup at SS and +8.7 ps hold
  at FF; ports +2.7 ps setup at SS and +6.0 ps hold at FF (func), +3.1 ps
  shift hold at FF. The late top: registers +22.2 and +5.0 ps; ports +3.9 and
  +5.0 ps, shift hold +3.2 ps.
- Clock report of ``clk`` in func: mean insertion 605.2 ps at SS over 44,117
  sinks (top 620.2, lanes 600.6), skew 115.8 ps over all sinks, SRAMs
  included; at FF mean 338.9 ps, skew 55.6 ps.
- Scan shift: 4 lane chains and 16 top chains of 128 bits each flush.
- Layout measures: SLVT share 8.6% in the lane (4,487 of 52,017 cells) and
  13.0% in the top (9,706 of 74,763), every measure within its limit.
- Feed points of both revisions match the grid; the pin comparison finds
  the 974 pins and the die of the routed base and late tops equal to
  release 1.1's list.
- The late equivalence proves the late layout equal to the late RTL, its
  failing case (one patch gate turned from XNOR to XOR) is found, and the
  frozen comparison passes, with its two bad layouts caught.

Lane inputs
-----------

``scripts/beat_minimum.tcl`` on these netlists and this extraction, flat at
FF with the early derate, reads the earliest beat arrival at a lane pin
70.3 ps after that lane's mean register clock (``u_lane2/beat_node[16]``)
and the earliest settings arrival 109.6 ps after it
(``u_lane0/cfg_leaky_slope[5]``), in the functional and the shift mode
alike. The lane's constraint of 40 ps is 57% of the earliest beat arrival
(finding S5); R026's layout read 86.8 ps.
