..
   ==========================================================================
   R014_clean_signoff.rst  both levels from a clean checkout on exact outlines
   ==========================================================================

=================================================
R014 Both levels from a clean checkout
=================================================

``make signoff`` ran from a fresh clone of commit 48b03bc with an empty
build folder. It built the lane and the top to GDS on their exact outlines
(lane 117.180 x 175.770 um, 3:2; top 607.500 x 303.750 um, 2:1), ran the
whole sign-off of ``esu_lane`` and then of ``esu`` with ``--record``, and then
``make own-checks``. The build took 6 minutes, the lane's sign-off 33 and
the top's 76.

The lane ends in SIGNOFF PASS. The top passes 28 checks and fails one:

::

    FAIL  constrained  18 of 19 items passed, 2023 s
            fail port_hold: 609 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): edge_data[0], ...
    SIGNOFF FAIL esu (not signed off): 28 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults, record

The cause is the shift-mode exception of commit 7b64a04 that cut hold from
the south inputs into the ingress flops, which take SI while the chains
shift. The command does not accept a hold cut on a port that is timed for
setup. Commit 2bf12a2 takes the exception back and closes the same paths
by the repair instead: the shift repair on extracted wires aims 5 ps past
zero, because the functional padding already covers most of those input
paths, and the functional repair aims 5 ps past zero in setup. On that
commit's routed top the layout reads setup +5.1 ps at SS and hold +6.7 ps
at FF in func and +6.1 ps in shift, and sign-off's timing group
(``--only timing``) was run on it (see the run table).

``make own-checks`` failed at ``scan-check-esu`` only, because the capture
map's ingress prefix also named the ingress clock gates (fixed in commit
dc7c6be, and the prefix is gone again since commit 2bf12a2). Flat timing
passes, port paths included: setup +5.1 ps on ports and +39.3 ps between
registers at SS, hold +12.2 ps on ports and +11.1 ps between registers at
FF. The clock report's figures are in section 2.1 of the integration notes.

The figures of both levels are below.

==========================  ======================  ======================
Figure                      esu_lane                esu
==========================  ======================  ======================
Setup WNS func SS/TT/FF     +6.6 / +66.7 / +98.6    +2.3 / +120.8 / +171.6
Hold WNS func SS/TT/FF      +27.1 / +18.4 / +7.9    +33.4 / +22.1 / +11.9
Setup WNS shift SS          +1855.6                 +2829.6
Hold WNS shift FF           +7.9                    +9.3
TNS                         0                       0
Router violations, DRC      0, 0                    0, 0
IR drop                     0.24%                   1.71%
Power (TT, workload)        49.2 mW                 249.4 mW
Cells synth / placed        43,965 / 52,077         46,175 / 73,925
Die area                    20,596.7 um2            184,528.1 um2
Utilization placed          58.6%                   53.9%
Clock slew at TT            27.9 ps                 34.1 ps
SLVT share                  14.9%                   9.0%
Mutants, control            26 of 30, 17 of 20      29 of 30, 20 of 20
Coverage lines, branches    99.4%, 99.4%            99.9%, 99.7%
==========================  ======================  ======================

Slacks are in ps, and every slack on an SRAM path and every power figure
rests on the typical-only fakeram views, so they are estimates. One clean
run at one commit with SIGNOFF PASS at both levels is still to be made.
