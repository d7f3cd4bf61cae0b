..
   ==========================================================================
   R026_record_1ghz.rst  sign-off of the 1.0 GHz build with --record
   ==========================================================================

==========================================================
R026 Sign-off of the 1.0 GHz grade's build, with --record
==========================================================

A first ``make signoff`` from a fresh clone of commit 7b63bad found the
lane's sign-off failing on shift hold alone, since its beat and settings
inputs still had a minimum of 0 in the shift mode, and the top's setup at SS
at -3.1 ps on south inputs. Commit bc43a26 gave the lane's inputs their
functional minimum of 40 ps in the shift mode too, which no layout stage
reads. That run was stopped.

This run is a fresh clone of commit e15236b with the lock beside it. Its
``make signoff`` built the lane, the base top and the late top from 04:12
and was stopped during the lane's sign-off, once the top's own timing showed
the need of e5623d1's repair (run R025, build 13). The clone was brought to
e5623d1 and the make went on by its own targets: ``make final-esu
final-late`` rebuilt the top and the late top from the routed repair on
(their DEFs are byte for byte those of the same commit in the working build:
base 6135a936..., late 9243af1f...), then ``make signoff-lane`` and ``make
signoff-esu`` ran with ``--record``, one after the other, from 04:56 to
06:41. No lane input changed between the commits, so the lane is the layout
that both clones built (DEF 059a4431...).

The late top's sign-off started at 06:41 and was stopped before its end, so
``esu_late`` has no 1.0 GHz record and ``make own-checks`` was not run on
this build. ``runs/signoff.csv`` holds the 1.0 GHz figures of ``esu_lane``
and ``esu`` from this run and still R022's figures of ``esu_late``.

=====================  ==================  ==========================
Verdict                esu_lane            esu
=====================  ==================  ==========================
Sign-off               SIGNOFF PASS        SIGNOFF FAIL
Checks passed          28                  28
Failed                 --                  ir
Record                 written             written
Run time (minutes)     about 29            about 77
=====================  ==================  ==========================

The top fails on static IR drop alone: 2.141% on VDD and 2.022% on VSS
against 2.0%, both at a repair buffer at (348.7, 39.2) um, in the router's
part of the south band above the ingress registers. Release 1.1 read 1.71%.
That part holds the south inputs' hold padding, which now uses LVT and SLVT
cells, and the SLVT twins of build 13. The top's SLVT cells draw 11.5 mW of
its own 31.2 mW of standard cells on the workload. The cause of the hot spot
is not traced further in this run.

Goals and figures
-----------------

=====================  ====================  ==========================  ==========================
Figure                 Limit                 esu_lane                    esu
=====================  ====================  ==========================  ==========================
Power at TT            43.5 / 228.0 mW       42.011 mW (target 42.5)     226.510 mW
Setup func SS/TT/FF    no negative slack     +35.7 / +138.0 / +180.9     +2.8 / +98.7 / +141.6
Hold func SS/TT/FF     no negative slack     +29.7 / +18.1 / +11.3       +14.7 / +9.8 / +5.2
Setup shift SS         no negative slack     +3445.0                     +3285.8
Hold shift SS/TT/FF    no negative slack     +29.7 / +18.1 / +11.3       +5.5 / +9.2 / +3.0
IR drop                1.0% / 2.0%           0.32%                       2.14% (fails)
Cells                  72,000 / 51,000       40,707 synthesized, 52,017  46,167 synthesized, 74,394
SLVT share             at most 25%           8.6%                        14.4%
Die                    windows of the lock   113.940 x 170.910 um        592.920 x 296.460 um
Edges a cycle          at least 3.99         3.9983                      3.9983
Unsplit latency        at most 20 cycles     19                          19
Mutants, control       26 of 30, 14 of 20    30 of 30, 17 of 20          29 of 30, 20 of 20
Lines, branches        90%                   100.0%, 99.8%               100.0%, 99.8%
=====================  ====================  ==========================  ==========================

TNS is 0 at every corner and mode, and the router and the DRC deck report
no violation outside the stock rules. The SLVT shares are those of
``scripts/layout_measures.py`` on the same layouts.

Power
-----

The lane's 42.011 mW holds 23.457 mW of macros and 18.554 mW of cells; at
900 MHz (R023) it read 39.108 mW. The top's 226.510 mW holds the four lanes
at 42.011 mW each (168.0 mW) and 58.5 mW of its own, 1.5 mW under the goal:
the lane stays under its design target of 42.5 mW, and the top's own logic
under the 60.0 mW that 228 mW leaves after four lanes (finding S4). Both
rest on the fakeram views and the macros' stated powers and are estimates.

Lane inputs
-----------

``scripts/beat_minimum.tcl`` on this run's netlists and extraction, flat at
FF with the early derate, reads the earliest beat arrival at a lane pin
86.8 ps after that lane's mean register clock and the earliest settings
arrival 87.5 ps after it, in the functional and the shift mode alike. The
lane's constraint of 40 ps is 46% of that (finding S5).
