..
   ==========================================================================
   R008_lane_signoff.rst  lane whole sign-off after the budget change
   ==========================================================================

=============================================
R008 Lane whole sign-off after budget change
=============================================

The lane's beat and settings input budget was lowered from 880 ps to 860 ps
(commit cac5d9c), which gives the lane 251 ps from the mean clock arrival to
its port registers. The lane was rebuilt from synthesis to GDS with the
layout tool's own options taken from ``tools/layout_options.tcl`` (commits
406d129 and 86689f7, no change of value), its views were written one corner
a session, and the whole sign-off ran with ``--record``. The verdict was
SIGNOFF PASS: 27 checks passed, 7 had nothing to judge.

==========  ==========  ================  ==============
Mode        Corner      Setup WNS (ps)    Hold WNS (ps)
==========  ==========  ================  ==============
func        SS          +10.6             +22.0
func        TT          +73.5             +14.4
func        FF          +104.6            +7.0
shift       SS          +1860             +22.0
shift       TT          +1923             +14.4
shift       FF          +1954             +7.0
==========  ==========  ================  ==============

TNS is 0 in every mode and corner. The report's lines:

::

    PASS  slack        36 of 36 items passed, 747 s
    PASS  ir           2 of 2 items passed, 1156 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  clocks       10 of 10 items passed, 1893 s
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The worst setup end is still a port register behind ``beat_data`` (bit
272), now 10.6 ps clear. The figures below compare the run with R006.

=======================  ==============  ==============
Figure                   R006            R008
=======================  ==============  ==============
Setup WNS at SS          -4.5 ps         +10.6 ps
Hold WNS at FF           +3.3 ps         +7.0 ps
Cells placed             52,361          52,308
SLVT share               13.6%           11.6%
IR drop                  0.26%           0.21%
Power (workload, TT)     49.6 mW         49.2 mW
Router violations        0               0
=======================  ==============  ==============

Clock slew peaks at 29.3 ps at TT and port skew at 32.7 ps at SS. The DRC
deck ran on 44 of the die's 216 windows, the command's default draw, and
14,371 markers fell in rules that stock blocks also break, which the command
does not judge. Mutants caught were 26 of 30 and 17 of 20 control mutants
in this run's draw. The SRAM paths and the power rest on the fakeram models'
typical-only views, so those figures are estimates.
