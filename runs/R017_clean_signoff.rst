..
   ==========================================================================
   R017_clean_signoff.rst  lane, base and late top from one clean checkout
   ==========================================================================

=========================================================
R017 Lane, base and late top signed off from one checkout
=========================================================

``make signoff`` ran from a fresh clone of commit 5228040 with no build
folder, from 18:38 to 22:24 (226 minutes). It built the lane, the base top
and the late top (the ECO stage on the base's routed database) to GDS, ran
the whole sign-off of ``esu_lane``, ``esu`` and ``esu_late`` with
``--record``, one after the other, and then ``make own-checks``. The make
ended with status 0.

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Checks passed          28                  29                  30
Not applicable         frozen, antenna,    frozen, antenna,    antenna, rebuilt,
                       rebuilt, levels,    rebuilt, faults,    faults, record
                       faults, record      record
Run time (minutes)     33                  83                  92
=====================  ==================  ==================  ==================

``record`` is not applicable in a run that writes the record: it wrote the
figures of all three levels to ``runs/signoff.csv``. ``antenna`` has nothing
to judge, because the kit has no antenna rules; ``levels`` has nothing to
judge at the lane, which holds no hardened block, and passed at both tops
on the lane's run. ``make own-checks`` passed: scan shift through the lane's
4 chains and the 16 chains of the base and of the late top (with the
settings capture flops held to their scan inputs), flat timing and the
clock report of the base, layout measures of both levels, the feed points
of both tops against the grid, the late revision's equivalence proof and
frozen layout comparison, and the failing cases of the scripts.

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
netlist, which eqcheck compares with the ECO netlist; the late top's
placed cells are the base's with the ECO's changes.

Worst paths
-----------

The top's worst setup path at SS is the south input ``edge_data[391]``
into the ingress beat register, +0.5 ps in the base and +2.8 ps in the late
top, against the 722 ps budget. The layout's own timing read +5.1 ps there.
The worst hold at FF is ``edge_data[322]`` into the ingress register in
func (+3.1 ps), and a ring-to-core scan link in shift (+3.8 ps base, +2.3 ps
late). The lane's worst setup is ``beat_data[581]`` into its port register
(+6.6 ps), its worst hold ``beat_data[378]`` at FF (+7.9 ps). Short excerpts
are in ``esu_lane_signoff_excerpt.txt``, ``esu_signoff_excerpt.txt`` and
``esu_late_signoff_excerpt.txt``, written by ``scripts/signoff_excerpt.py``.

The late change
---------------

The ECO stage added 104 cells, moved 10, resized 13 and removed 6, and
routed 293 nets again; sign-off's goal counts 114 cells added and moved
against the limit of 300. Its rounds on extracted wires read:

=========================  ========  ========  ========
Figure                     Round 1   Round 2   Round 3
=========================  ========  ========  ========
Setup at SS, func (ps)     -447.2    -16.9     +4.9
Hold at FF, func (ps)      +6.7      +6.7      +6.8
Slew and cap. misses       69        0         0
=========================  ========  ========  ========

The figures of the rounds are the layout's own timing
(``build/esu_late/logs/eco.log``); the router reported no violation on the
ECO's routes. Sign-off's frozen check found no change to ports, pins, pin
order, outline or clock tree beyond the six new sinks, and
``scripts/frozen_compare.py`` found the grid and the lanes' and SRAMs'
places equal to the base's.

Flat timing and clocks
----------------------

Flat timing (both netlists, sign-off's parasitics, the top's clock
reference) passed on both revisions, in ps:

===============================  ============  ============
Figure                           esu           esu_late
===============================  ============  ============
Registers, setup at SS, func     +39.3         +39.3
Registers, hold at FF, func      +11.1         +11.1
Ports, setup at SS, func         +1.9          +5.0
Ports, hold at FF, func          +0.8          +3.2
Registers, hold at FF, shift     +4.6          +3.3
===============================  ============  ============

The base's figures come from this run's ``make own-checks``. The late
revision's come from ``make flat-timing-late`` and ``make
clock-report-late`` of commit db8d3e2, run on this run's build after it
ended (``CHECK_BUILD`` naming it). The clock report's figures are in
section 2.1 of the integration notes: ``clk`` reaches its 44,040 sinks in
the base at a mean of 573.7 ps at SS (skew 120.5 ps), 409.9 ps at TT and
316.7 ps at FF.

What the run showed about the make
----------------------------------

The first make of the run built the top before the lane's views existed, so
it used the stand-in views of the placed lane; the sign-off step's own make
found the lane's views and built the top again (19:19 to 19:24), and the
late top after it (20:47). The signed-off databases are the second builds,
on the lane's own views. Commit 4d3829f builds the top in a make of its own
after the lane's views, in ``make signoff`` and ``make handoff``.

``make handoff`` then ran on this build and wrote every view of the lane and
of both revisions into ``build/handoff``. A run of sign-off's groups
(``--only function,logic,layout,decks,timing,goals``) on the late top of an
earlier build of the same scripts, begun at the same time, passed its 28
checks; its base differed from this run's in routing, so its figures are
not quoted.

Release 1.0 needs a ``make signoff RELEASE=--release`` from a clean
checkout of a commit that holds this record: the command refuses
``--record`` with ``--release``, and a release compares its figures with
the record. That run has not been made.
