..
   ==========================================================================
   R021_clock_gating.rst  clean make signoff of the clock-gated lane
   ==========================================================================

=============================================
R021 Clock-gated lane: clean make signoff run
=============================================

``make signoff`` ran from a fresh clone of commit bf2e27d with no build
folder, from 10:45 to 13:45 (180 minutes), with ``--record``. It built
the lane, the base top and the late top (the ECO stage on the base's routed
database) to GDS, ran the whole sign-off of ``esu_lane``, ``esu`` and
``esu_late`` one after the other, and then ``make own-checks``. The make
ended with status 2, because ``make own-checks`` failed (below).

=====================  ==================  ==================  ==================
Verdict                esu_lane            esu                 esu_late
=====================  ==================  ==================  ==================
Sign-off               SIGNOFF OPEN        SIGNOFF OPEN        SIGNOFF OPEN
Checks passed          27                  27                  28
Open                   goals               goals, levels       goals, levels
Run time (minutes)     about 37            about 68            about 68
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
mW, before (R019, release 1.0's RTL) and after (this run).

=============  =========  =========  =========  =========
Group          Lane R019  Lane R021  Top R019   Top R021
=============  =========  =========  =========  =========
Total          49.236     39.108     249.508    207.877
Macro          22.644     22.644     223.178    182.663
Sequential     12.299     6.001      5.052      5.102
Combinational  10.191     8.037      17.259     16.345
Clock          4.102      2.427      4.018      3.768
Leakage        0.448      0.432      0.604      0.598
Goal           43.5       43.5       228.0      228.0
=============  =========  =========  =========  =========

The top's macro group holds the four lanes at their own runs' power
(156.4 mW against 196.9 mW). The top's own logic, 51.4 mW, is within
1.1 mW of release 1.0's. The banks that changed in the lane are listed
below, with the share of cycles in which each loads new data on the same
workload (``scripts/power_breakdown.py`` and ``scripts/workload_vcd.sh``).

===============================  =========  ===========  ===========  ==========
Bank                             Registers  R019 (mW)    R021 (mW)    Loaded
===============================  =========  ===========  ===========  ==========
staging store                    3,060      4.509        0.320        4.9% each
score features and sums          584        1.146        0.388        96.5%
read-ahead registers             912        0.992        0.190        0.0%
holding registers                608        0.661        0.127        0.0%
port register                    576        1.092        1.093        97.5%
===============================  =========  ===========  ===========  ==========

Each staging entry now loads in 4.9% of cycles, about one edge a cycle over
20 entries. The store had 3,080 registers in R019, with the final flag of
each entry, which now sits on the free clock. The score registers still
load in most cycles, because the workload fills about one slot a cycle in
each lane, so their saving is the clock of the slots that are empty. The
leaf clock buffers fell from 3.5 to 1.8 mW.

Outlines
--------

======== ========================  ============  ==============  ============
Level    Die (um)                  Area (um2)    Start util.     Placed util.
======== ========================  ============  ==============  ============
esu_lane 113.940 x 170.910, 3:2    19,473.5      51.9%           62.0%
esu      592.920 x 296.460, 2:1    175,777.1     52.0%           53.8%
======== ========================  ============  ==============  ============

Release 1.0's dies were 117.180 x 175.770 um (20,596.7 um2) and
607.500 x 303.750 um (184,528.1 um2). The lane synthesizes to 5,974.3 um2
of cells against 6,534.7 um2, because the staging entries no longer shift,
and the 52% rule at exact 3:2 and 2:1 then gives the dies above. The plain
channels inside each pair of lanes stay within 12 um (11.772 um west and 11.340 um east).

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
Setup WNS func SS ps   +4.7               +9.4               +13.7
Setup WNS func TT ps   +68.3              +119.0             +116.0
Setup WNS func FF ps   +101.1             +168.3             +166.6
Hold WNS func SS ps    +20.1              +14.1              +16.1
Hold WNS func TT ps    +14.3              +11.7              +8.7
Hold WNS func FF ps    +4.5               +7.4               +7.5
Setup WNS shift SS ps  +1853.7            +3428.6            +3423.8
Setup WNS shift TT ps  +1917.3            +3931.3            +3926.6
Setup WNS shift FF ps  +1950.1            +4207.5            +4205.1
Hold WNS shift SS ps   +20.1              +15.5              +13.7
Hold WNS shift TT ps   +14.3              +10.4              +8.2
Hold WNS shift FF ps   +4.5               +0.1               +2.2
TNS ps                 0                  0                  0
Cells synth / placed   39,994 / 52,994    46,175 / 69,851    45,819 / 69,939
Die area um2           19473.5            175777.1           175777.1
Die width x height um  113.940 x 170.910  592.920 x 296.460  592.920 x 296.460
Utilization placed %   62.0               53.8               53.8
Router violations      0                  0                  0
DRC violations         0                  0                  0
IR drop %              0.23               1.71               1.71
Power mW               39.1               207.9              207.9
Wire length um         345,498            1,179,119          1,183,047
Lines, branches %      100.0, 99.8        99.9, 99.7         99.9, 99.7
Mutants, control %     100.0, 85.0        96.7, 100.0        96.7, 100.0
Edges a cycle          3.9982             3.9982             3.9982
Unsplit latency        19                 19                 19
=====================  =================  =================  =================

The lane's worst setup at SS is on the beat inputs' port registers, as in
release 1.0 (+6.6 ps). The router's own timer reads the same paths 5 ps
lower (-0.6 ps on ``port_data[263]``), against sign-off's +4.7 ps. The
top's worst setup at SS is still on the south inputs
(``edge_data[243]``), at +9.4 ps against +0.5 ps in release 1.0, and its
worst functional hold at FF is +7.4 ps against +3.1 ps.

The lane's worst internal paths at SS, by the router's timer on the routed
lane of each build, are listed below in ps.

===================================  ========  ========
Paths                                R019      R021
===================================  ========  ========
internal, worst                      +27.9     +30.9
into the staging store               +30.3     +30.9
accumulate loop                      +65.9     +61.8
clock gate enables, setup at SS      --        +108.3
clock gate enables, hold at FF       --        +150.0
===================================  ========  ========

The 34 clock gates have at least 108 ps of setup slack, because their
enables come from lane registers. The drain now passes a 20-way
selection, which was budgeted against the 345 ps of slack on the drain
paths of R019, and no drain path is among the worst.

Mutants
-------

The lane's draw now runs every bench run that reaches the lanes (11 runs
of ``designs/esu_lane.json``; the scan run caught nothing that the others
missed and is left out). The default draw is this run's; the draw at seed 2
ran on the same RTL with ``--only mutants --seed 2``.

========  ===============  ===============  ===========================
Draw      All              Control          Bar
========  ===============  ===============  ===========================
default   30 of 30         17 of 20         26 of 30, 14 of 20 control
seed 2    27 of 30         17 of 20         26 of 30, 14 of 20 control
========  ===============  ===============  ===========================

The survivors and the reasons that probes of all 11 runs gave:

- Default 90, ``esu_lane_queue.sv:63``, ``push_direct`` never taken: edges
  pass through a holding register one cycle later, with the same data and
  order, which the bench does not time.
- Default 95, ``esu_lane_input.sv:467``, the last flag of entry 15 updated
  also when the store empties: the entry is written in full before it is
  read again, so no run can see it.
- Default 106 and seed 2's 90, reset values of ``u_accum.done`` and
  ``u_queue.direct``: both reload within two cycles, and every reset of the
  bench lasts eight or more.
- Seed 2's 18, ``hold_new_tag`` bit 0 forced: the node's next edge always
  follows in the runs and releases the held edge anyway.
- Seed 2's 19, a Booth digit of the slope: it needs slope bits [3:1] = 011,
  which only the ring run uses, and there it moves one score by one LSB,
  which rounding removes.
- Seed 2's 28, the zero threshold of the fixed-point score at 20 instead of
  16: only inputs with exponents 115 to 118 show it, and the bench draws
  none.
- Seed 2's 98, ``~pairs_full`` forced: the SRAM FIFO never fills (252 of 256
  pairs at most).
- Seed 2's 106, the follow condition of slot 0: no run puts another node's
  edge in slot 0 while an edge is held.

No survivor of these draws needs a clock gate's timing to be seen. A draw
at seed 2 on the earlier RTL of commit 14a0a87 left one clock gate's scan
override stuck at 0 alive, because no bench run shifts the lanes' chains;
the scan shift check on the routed netlist exercises that pin, but is not
part of the draw.

Late revision
-------------

The ECO stage rebuilt the late top from the new base's routed database
with the same patch. It added 92 cells, moved 2 and removed 4; sign-off's
goal counts 94 of 300 (release 1.0: 114). Sign-off's frozen check found
ports, pins, outline and clock tree unchanged but for the six new sinks,
and its ``equiv`` check passed. Two fixes to the ECO script were needed on
the new base, as run R020 describes: each new register is chained after a
neighbour whose scan link stays in its own clock domain, and the patch's
hold repair aims no higher than the base's own worst hold.

Own checks
----------

``make own-checks`` failed on three of its targets; the rest passed.

- ``flat-timing`` and ``flat-timing-late``: flat timing of the whole top,
  lanes included, with sign-off's parasitics, finds the output hold of
  ``ring_out_flit[36]`` in shift mode at FF short, by 1.7 ps in the base
  and 5.4 ps in the late top. The path runs from the ring node's register
  ``ring_out_flit[36]`` to its port, which in shift mode is clocked by
  ``scan_clk`` through the ring clock mux. Sign-off's own shift hold at FF,
  which times the lanes by their views, is +0.1 ps (base) and +2.2 ps
  (late). Every other flat figure passed: base registers +42.4 ps setup at
  SS and +7.4 ps hold at FF, ports +16.2 ps and +7.7 ps in func; shift
  registers +0.8 ps hold at FF. This miss is open; its fix is hold padding
  of the ring outputs in the shift-hold stage, which needs a new run.
- ``flat-timing-bad``: its failing case with a 500 ps clock did fail, but
  by 96.2 ps where the case expected a three-digit miss, so the case
  itself reported a mismatch. Commit e6f403d accepts any negative slack
  there; on this run's build the corrected case passes.

The others passed, each with its failing case: scan shift through the
lane's 4 chains and the 16 chains of the base and the late top, the
settings capture map, the clock report of both revisions, layout measures
of both levels (SLVT 9.5% in the lane and 8.5% in the top), the feed
points of both tops against the grid, the late equivalence (EQUIVALENT)
and the frozen comparison of the late top against the base.

The clock report gives ``clk`` at the top a mean insertion of 562.4 ps at
SS (skew 135.3 ps), 403.9 ps at TT and 314.9 ps at FF, against 573.7,
409.9 and 316.7 ps (skew 120.5 ps) in release 1.0. The lane's own mean
insertion fell from 326.5 to 302.5 ps at SS, and the top's tree meets the
lanes' clock pins earlier by the difference, as their new views state.

Not run
-------

The release bars were not applied, because the die-area rows stay pending
until the limits state the new outlines. ``make handoff`` was not run.
