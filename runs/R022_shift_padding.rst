..
   ==========================================================================
   R022_shift_padding.rst  clean make signoff with the ring's shift padding
   ==========================================================================

============================================================
R022 Clock-gated lane: clean make signoff with shift padding
============================================================

``make signoff`` ran from a fresh clone of commit b7ffa2c with no build
folder, from 15:34 to 19:07 (213 minutes), with ``--record``. It
built the lane, the base top and the late top (the ECO stage on the base's
routed database) to GDS, ran the whole sign-off of ``esu_lane``, ``esu`` and
``esu_late`` one after the other, and then ``make own-checks``. The make
ended with status 0: every sign-off level and every own check ran, and
none failed outside the pending list.
The run times per level below are those between the report files' writes;
an earlier version of this record gave 37, 68 and 70 minutes, which those
times do not bear out.

The run differs from R021 (``R021_clock_gating.rst``) in two flow changes
and in nothing else: the lane's RTL, bench, constraints and flow are those
of R021, and the lane's layout and sign-off figures came out the same.

- Commit 7c96d3a: the top's shift repair on extracted wires counts the ring
  registers' own clock branch (the ring clock mux, its copies and the 21
  cells ahead of them that the core clock mux does not share) early, at a
  derate of 0.85 in place of the constraints' 0.95. In shift, ``scan_clk``
  reaches the ring registers about 100 ps before the core registers' mean
  arrival that the port budgets count from, so the hold of the ring
  outputs and of the scan links from the ring into the merge unit rests on
  their own delay, and sign-off's extraction read those paths 12 to 15 ps
  shorter than the router's. In R021 the router read ``ring_out_flit[36]``
  at +10.3 ps where flat timing read -1.7 ps, and the link into
  ``u_merge.g_intake[0].data[27]`` at +15.8 ps where sign-off read
  +0.1 ps. The repair now pads 40 endpoints (42 hold buffers, against 25
  buffers on 23 endpoints in R021). Sign-off reads the constraints as they
  stand.
- Commit b7ffa2c: the late patch's setup repair aims 15 ps past zero and a
  fourth round checks the third round's repair. On the rebuilt base the
  late patch's path into ``u_settings.cfg_keep_whole`` read +8.1 ps on the
  router's wires, +3.0 ps in sign-off and -6.3 ps in flat timing at SS
  before this change, and +14.8 ps, +11.6 ps and +12.4 ps after it
  (trial build, not this run).

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF OPEN        SIGNOFF OPEN        SIGNOFF OPEN
Checks passed          27                  27                  28
Open                   goals               goals, levels       goals, levels
Run time (minutes)     about 28            about 82            about 88
=====================  ==================  ==================  ==================

Every open item is a pending row of ``signoff/pending``. The die-area goals
state release 1.0's outlines, and the 52% rule gives smaller dies for the
clock-gated lane (specification, section 7.4). The levels rows follow,
because the lane's own run is OPEN on its die-area row alone. Nothing else
failed.

Power
-----

Both power goals are met. The figures below are sign-off's, on the
sustained workload at TT with the macros at the specification's powers, in
mW, before (R019, release 1.0's RTL) and after (this run). The lane's are
those of R021 to the last digit; the top's moved by at most 0.02 mW.

=============  =========  =========  =========  =========  ==========
Group          Lane R019  Lane R022  Top R019   Top R022   Late R022
=============  =========  =========  =========  =========  ==========
Total          49.236     39.108     249.508    207.878    207.898
Macro          22.644     22.644     223.178    182.663    182.663
Sequential     12.299     6.001      5.052      5.102      5.107
Combinational  10.191     8.037      17.259     16.346     16.356
Clock          4.102      2.427      4.018      3.768      3.772
Leakage        0.448      0.432      0.604      0.598      0.599
Goal           43.5       43.5       228.0      228.0      228.0
=============  =========  =========  =========  =========  ==========

The top's macro group holds the four lanes at their own run's power. The
power of each changed lane bank and its load rate are in R021 and still
hold, since the lane is unchanged.

Outlines
--------

The outlines are R021's: the lane 113.940 x 170.910 um (19,473.5 um2,
51.9% at start, 62.0% placed, exact 3:2) and the top 592.920 x 296.460 um
(175,777.1 um2 in sign-off, 52.0% at start, 53.8% placed, exact 2:1), with
plain channels of 11.772 um and 11.340 um. Release 1.0's dies were
117.180 x 175.770 um and 607.500 x 303.750 um.

Timing
------

The figures below were printed by ``scripts/signoff_summary.py`` from the
three reports. Slacks are in ps; every slack on an SRAM path and every
power figure rests on the typical-only fakeram views and is an estimate.
TNS is 0 in every mode and at every corner, because no slack is negative.

=====================  =================  =================  =================
Figure                 esu_lane           esu                esu_late
=====================  =================  =================  =================
Verdict                OPEN               OPEN               OPEN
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

Against R021, the base top's shift hold at FF went from +0.1 to +5.3 ps,
and its worst shift hold is now on the beat input ``edge_data[253]``, not
on a ring link. The base's functional setup at SS went from +9.4 to
+15.9 ps, on the south inputs as before; the late top's from +13.7 to
+11.6 ps, on the patch's path into ``u_settings.cfg_keep_whole``. The lane's
worst paths and clock-gating slacks are R021's (+4.7 ps on the beat inputs
in sign-off; gate enables at least +108.3 ps setup and +150.0 ps hold by
the router's timer).

Mutants
-------

The lane's default draw is this run's; the draw at seed 2 ran with
``--only mutants --seed 2`` on a clone whose lane RTL, bench and
``designs/esu_lane.json`` equal those of b7ffa2c, and caught 27 of 30 and
17 of 20, as in R021, with the same survivors, whose reasons R021 lists.

========  ===============  ===============  ===========================
Draw      All              Control          Bar
========  ===============  ===============  ===========================
default   30 of 30         17 of 20         26 of 30, 14 of 20 control
seed 2    27 of 30         17 of 20         26 of 30, 14 of 20 control
========  ===============  ===============  ===========================

The base top draws 29 of 30 and 20 of 20, with the survivor that inverts an
SRAM's clock, which zero-delay simulation cannot show.

Late revision
-------------

The ECO stage rebuilt the late top from the new base's routed database
with the same patch. It added 96 cells, moved 2 and removed 4; sign-off's
goal counts 98 of 300. Sign-off's frozen and equiv checks passed, and so
did the own equivalence check (EQUIVALENT) and frozen comparison.

The stage's first timing reading, -573.7 ps at SS before any repair, was
read again from this run's log and from a copy of the stage with path
reports added at each round, run on this run's base database; the copy wrote
the same DEF as this run. Excerpts are in ``tools/logs/eco_first_reading.txt``.
The reading is taken after the patch is placed, routed and extracted, so
its cells are timed on their own wires; the cause lies in the patch's cells
and in the base logic that they tap:

- The -573.7 ps path runs into ``u_balancer.tags_free[5]`` through patch
  cells at the smallest drives of the patch's synthesis: an OA331x1 drives
  32.9 fF at 528 ps slew. The first round counts 72 slew and capacitance
  misses, and the slew repair's buffers and sizes bring the worst end to
  -268.4 ps.
- That end is ``u_settings.cfg_keep_whole``. Its path from
  ``u_settings.cfg_threshold[n]`` runs through the two hold cells that the
  base's hold repair put behind each of these registers (two HB4xp67 cells,
  250 to 290 ps at SS), then through the base's compare logic into the
  patch, whose OA22x2 drives 50.3 fF at 417 ps slew before the slew repair.
- The setup repair of rounds 1 and 2 set this end apart as one that lies
  far behind all the others and sized cells on the other ends only, so that
  round 2 read -267.8 ps and round 3 -236.3 ps. In round 3, with two ends
  left, the repair took it up and changed the first hold cell behind
  ``cfg_threshold[1]`` and ``cfg_threshold[3]`` from HB4xp67 to HB1xp67,
  which gave +14.95 ps in its own reading and +14.8 ps in round 4 after the
  wires were routed and extracted again.

None of this is a fault of the stage that changes its routed result: the
rounds are there to repair on routed wires until every end is clean, the
fourth round and sign-off agree (+14.8 ps and +11.6 ps at SS), and the
hold of the resized cells' paths is met in sign-off (+7.7 ps func hold at
FF). The stage was left as it is. The repair needs three rounds where
one could do, and the patch's cells start at the smallest drives.

Own checks
----------

``make own-checks`` passed, each target with its failing case.

- Flat timing of the whole top, lanes included, with sign-off's
  parasitics: base registers +42.4 ps setup at SS and +7.4 ps hold at FF,
  ports +12.5 ps and +10.4 ps in func; shift registers +7.4 ps and ports
  +6.5 ps hold at FF (R021: -1.7 ps on ``ring_out_flit[36]``). Late top:
  registers +12.4 ps setup at SS and +7.6 ps hold at FF, ports +17.0 ps
  and +7.7 ps in func; shift ports +8.1 ps hold at FF (R021: -5.4 ps).
- The clock report gives ``clk`` at the top a mean insertion of 562.4 ps at
  SS (skew 135.3 ps), 403.9 ps at TT and 314.9 ps at FF, as in R021; the
  late top 562.5 ps (skew 135.4 ps) at SS.
- Layout measures: SLVT 9.5% in the lane (5,050 of 52,994 cells) and 8.5%
  in the top (5,937 of 69,868).
- Scan shift through the lane's 4 chains and the 16 chains of the base
  and the late top, the settings capture map, the feed points of both tops
  against the grid, the late equivalence and frozen comparison passed.

Not run
-------

The release bars were not applied, because the die-area rows stay pending
until the limits state the new outlines. ``make handoff`` was run on this
build after the make, as the next section says.

Handoff
-------

``make handoff`` ran on this run's build after the make and wrote, for the
lane and both revisions of the top, the GDS, LEF, Liberty views at three
corners (each written in a session of its own), netlist, DEF, SPEF and the
SDC of both modes into ``build/handoff``. The picture of the routed top,
``doc/images/esu_routed.png``, was redrawn from this build.
