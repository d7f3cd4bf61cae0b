..
   ==========================================================================
   R018_release.rst  release 1.0: clean make signoff with the release bars
   ==========================================================================

=====================================================
R018 Release 1.0: clean make signoff, release bars
=====================================================

``make signoff RELEASE=--release`` ran from a fresh clone of commit 9ac2711
(the commit whose README names it release 1.0) with no build folder, on a
machine with no earlier build, from 00:14 to 03:22 (187 minutes). It built
the lane, the base top and the late top (the ECO stage on the base's routed
database) to GDS, ran the whole sign-off of ``esu_lane``, ``esu`` and
``esu_late`` with ``--release``, one after the other, and then ``make
own-checks``. The make ended with status 0.

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Checks passed          29                  30                  31
Not applicable         frozen, antenna,    frozen, antenna,    antenna, rebuilt,
                       rebuilt, levels,    rebuilt, faults     faults
                       faults
Release bars           yes                 yes                 yes
Run time (minutes)     28                  74                  72
=====================  ==================  ==================  ==================

Each report (``build/signoff/NAME/report.json``) says ``release: true``
and lists no check as not run. ``record`` passed at every level (15, 17 and
18 items): the figures lie within 2% of R017's record in
``runs/signoff.csv``; in fact all 44 recorded figures equal R017's to the
digits that the file keeps, and every figure quoted below equals R017's. The build of
the three levels took 6 minutes; the rest is sign-off and own checks.
``antenna`` has nothing to judge, because the kit has no antenna rules;
``levels`` has nothing to judge at the lane, which holds no hardened block.
The pending row ``early/esu:sdc:derate/*``, which only CI's early run of the
top uses, covers nothing in a whole run; the command did not refuse it with
``--release``, and no check of this run failed.

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps; every slack on an SRAM path and every power
figure rests on the typical-only fakeram views and is an estimate. TNS is 0
in every mode and at every corner, because no slack is negative.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Setup WNS func SS ps   +6.6               +0.5               +2.8
Setup WNS func TT ps   +66.7              +119.9             +118.3
Setup WNS func FF ps   +98.6              +174.6             +174.6
Hold WNS func SS ps    +27.1              +34.8              +34.7
Hold WNS func TT ps    +18.4              +17.6              +16.1
Hold WNS func FF ps    +7.9               +3.1               +3.2
Setup WNS shift SS ps  +1855.6            +2809.2            +2811.2
Setup WNS shift TT ps  +1915.7            +3545.1            +3547.2
Setup WNS shift FF ps  +1947.6            +3945.4            +3946.9
Hold WNS shift SS ps   +27.1              +28.1              +28.6
Hold WNS shift TT ps   +18.4              +17.9              +17.1
Hold WNS shift FF ps   +7.9               +3.8               +2.3
TNS ps                 0                  0                  0
Cells synth / placed   43,965 / 52,077    46,175 / 72,324    45,819 / 72,422
Die area um2           20596.7            184528.1           184528.1
Die width x height um  117.180 x 175.770  607.500 x 303.750  607.500 x 303.750
Utilization placed %   58.6               53.9               53.9
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.24               1.71               1.71
Power mW               49.2               249.5              249.5
Wire length um         372,502            1,194,343          1,197,803
Lines, branches %      99.4, 99.4         99.9, 99.7         99.9, 99.7
Mutants, control %     86.7, 85.0         96.7, 100.0        96.7, 100.0
Edges a cycle          3.9982             3.9982             3.9982
Unsplit latency        --                 19                 19
=====================  =================  =================  =================

The DRC column counts markers outside the rules that stock blocks also
break. The late top's synthesized count is that of the patched RTL's own
netlist; its placed cells are the base's with the ECO's changes.

The late change
---------------

The ECO stage added 104 cells, moved 10 and removed 6 (sign-off's goal
counts 114 cells added and moved against the limit of 300), as in R017.
Sign-off's frozen check found ports, pins, pin order, outline and clock tree
unchanged but for the six new sinks. In the own checks,
``scripts/frozen_compare.py`` found the grid (144,323 VDD and 144,362 VSS
wires, none lost or added) and the 8 macro places of the base equal in the
late layout; eqcheck found the late top's routed netlist equivalent to the
patched RTL's synthesized netlist, and a copy with one patch gate turned from
XNOR to XOR not equivalent; the scan shift check passed through all 16
chains of the late top.

Own checks
----------

``make own-checks`` passed, each check with its failing case: scan shift
through the lane's 4 chains and the 16 chains of the base and of the late
top, the settings capture map, flat timing and the clock report of both
revisions, layout measures of both levels, the feed points of both tops
against the grid, the late equivalence and the frozen comparison. Flat
timing (both netlists, sign-off's parasitics), in ps:

===============================  ============  ============
Figure                           esu           esu_late
===============================  ============  ============
Registers, setup at SS, func     +39.3         +39.3
Registers, hold at FF, func      +11.1         +11.1
Ports, setup at SS, func         +1.9          +5.0
Ports, hold at FF, func          +0.8          +3.2
Registers, hold at FF, shift     +4.6          +3.3
===============================  ============  ============

The clock report of the base gives ``clk`` a mean insertion of 573.7 ps at
SS (skew 120.5 ps), 409.9 ps at TT and 316.7 ps at FF, and of the late top
573.8 ps at SS (skew 120.8 ps), as in section 2.1 of the integration notes.

Hand-off
--------

``make handoff`` ran on this run's build after it ended (at 03:23, in under a minute)
and ended with status 0. It rebuilt no layout stage; it wrote the top's
timing views of both revisions, one corner a session, and copied into
``build/handoff`` the GDS (lanes merged at the top), LEF, Liberty at the
slow, typical and fast corners, netlist, DEF, SPEF and the SDC of both modes
of the lane, the base top and the late top (1.7 GB, none of it committed).
