..
   ==========================================================================
   R032_reference_registers.rst  one reference register for each clock
   ==========================================================================

=====================================================================
R032 Reference registers named, and the routed repair against them
=====================================================================

On release 1.3's layout (runs R030 and R031) ``make own-checks`` failed on
flat timing of the base top: its south inputs missed setup at SS by 2.5 ps
on ``edge_data[296]`` into ``u_ingress.g_entry[1].slots[1]``, where
sign-off read +1.6 ps. This run records the cause, the rule that now names
one reference register for each clock and revision, the routed repair of
the base against it, the late ECO rebuilt on that base, and the whole
sign-off of both tops with the own checks. The RTL and the lane are
release 1.3's.

Cause
-----

The SDCs took the port budgets' reference from the sign-off helper while
they were read: the register nearest the mean clock arrival over the
corners loaded in that session. Sign-off times each corner and mode in a
session of its own, so it took a different register at each corner, and
flat timing, in the layout timer with the lanes flat, took yet another.
The registers that release 1.3's sign-off (R031) took for ``clk`` were:

=====  ======  =================================================  =================================================
Mode   Corner  Base top                                           Late top
=====  ======  =================================================  =================================================
func   SS      ``u_merge.out_sum[6][17]``                         ``u_balancer.u_desc_queue.read_index[7]``
func   TT      ``u_merge.buffer_word[162]``                       ``u_merge.buffer_word[92]``
func   FF      ``u_merge.g_entry[48].maximum[4]``                 ``u_ingress.g_entry[1].beat[607]``
=====  ======  =================================================  =================================================

Flat timing took ``u_merge.g_entry[3].id[23]`` for the base at SS, whose
late arrival lies 4.1 ps after that of ``u_merge.out_sum[6][17]``. Every
candidate lies within a fraction of a ps of the mean, so any difference in
the session (corners loaded, lanes as views or flat, timer) moves the pick,
and the chip's budgets counted from a register that no document could
name.

Rule and its tool
-----------------

Integration notes, section 3, now name one register for each clock: the
top's own register whose arrival lies nearest the mean at SS, TT and FF
together (least largest gap, ties to the first name), with the lanes and
SRAMs as macros. ``scripts/reference_registers.tcl`` (``make references``)
evaluates it with all three corners in one session on sign-off's netlist
and extraction of the routed top, checks that the sign-off helper picks
the same register in that session, and writes the registers of each
revision into both SDCs. Sign-off, flat timing, the clock report and the
routed repair take them from there; the stages ahead of the routed repair
keep the helper's pick of their own session, since no routed layout
exists yet, so the base up to ``5_2_route`` is byte for byte release 1.3's.
On release 1.3's layout OpenROAD's timer, given the same inputs with the
three corners loaded, ranked the candidates within 0.3 ps of each other
differently (``u_balancer.u_desc_queue.g_prefetch[1].entry[52]`` first for
``clk``, ``write_index[6]`` fifth), read the ``ring_clk`` mean 1.1 ps
later, and crashed when the second mode was linked; the rule is therefore
evaluated in the layout timer, and the register it names is what every
check takes.
``make reference-check`` fails where an SDC names another register than
the rule picks on the layout under check, and ``reference-check-bad``
shows it failing on an SDC that names ``u_merge.out_sum[6][17]`` and on
one without the block.

Attempts
--------

Sign-off's timing checks ran with ``--only timing`` into folders of their
own, and flat timing on their extraction.

1. Release 1.3's layout, unchanged, with the named register
   ``u_balancer.u_desc_queue.write_index[6]`` (late arrival 673.0 ps at SS
   in flat timing): sign-off read the south inputs at +1.1 ps of setup at
   SS and flat timing at +1.3 ps, both passing, with hold at FF +9.1 ps
   in func and +8.0 ps in shift.
2. The routed repair of the base run again against the named register
   (commit c2a4256; the repair's own timing ended at +4.7 ps at SS in its
   fourth round): sign-off +2.1 ps and flat timing +2.3 ps at SS, hold at
   FF +9.1 ps in func and +8.1 ps in shift. The rule picks the same
   registers on the repaired base (largest gap 0.26 ps for ``clk``, the
   runner-up at 0.27 ps). This layout is kept, since its repair targets the
   register that sign-off and the chip use.

The late ECO, rebuilt on the repaired base, added 86 cells and moved none
(limit 300). On its first build the rule picked other registers for
``ring_clk`` and ``scan_clk`` than release 1.3's late layout had given
(``u_ring_node.settings_word[4]`` for ``u_ring_node.status_copy[7]`` and
``u_balancer.u_desc_queue.write_index[5]`` for ``read_index[2]``, gaps of
0.04 and 0.02 ps); ``make references CHECK_TOP=esu_late`` wrote them, and
the ECO run again on them gave the same DEF.

Sign-off and own checks
-----------------------

``make signoff-esu SIGNOFF_FLAGS=--record`` ran at commit c2a4256 from
08:02 to 09:32 (90 minutes), and ``make signoff-late SIGNOFF_FLAGS=--record``
at commit 7eff899, which only adds the late revision's reference check to
the own checks, from 09:32 to 10:54 (82 minutes), one after the other on
the same build. Both wrote their figures to ``runs/signoff.csv``. The lane
was not signed off again: its DEF is byte for byte R030's and R031's, and
the tops' power counts each lane with R030's 42.011 mW. The DEFs of the
base and late tops have SHA-256 7474f052... and 3f471a1b....

=====================  ==================  ==================
Verdict                esu                 esu_late
=====================  ==================  ==================
Sign-off               SIGNOFF PASS        SIGNOFF PASS
Checks passed          29                  30
Not applicable         frozen, antenna,    antenna, rebuilt,
                       rebuilt, faults,    faults, record
                       record
Release bars           no (record run)     no (record run)
=====================  ==================  ==================

The figures below were printed by ``scripts/signoff_summary.py`` from the
two reports. Slacks are in ps, worst over register and output paths.

=====================  =================  =================
Figure                 esu                esu_late
=====================  =================  =================
Setup WNS func SS ps   +2.1               +2.5
Setup WNS func TT ps   +89.8              +89.8
Setup WNS func FF ps   +136.1             +136.1
Hold WNS func SS ps    +14.0              +14.2
Hold WNS func TT ps    +10.9              +11.0
Hold WNS func FF ps    +9.1               +8.9
Setup WNS shift SS ps  +3717.3            +3701.0
Setup WNS shift TT ps  +4123.3            +4114.1
Setup WNS shift FF ps  +4347.8            +4339.9
Hold WNS shift SS ps   +14.0              +14.2
Hold WNS shift TT ps   +10.9              +11.0
Hold WNS shift FF ps   +8.1               +8.1
TNS ps                 0                  0
Cells synth / placed   45,955 / 75,904    46,137 / 75,982
Router violations      0                  0
DRC violations         0                  0
IR drop %              1.79               1.79
Power mW               226.1              226.1
Wire length um         1,173,860          1,177,190
Lines, branches %      100.0, 99.8        100.0, 99.8
Mutants, control %     96.7, 100.0        96.7, 100.0
Edges a cycle          3.9983             3.9983
Unsplit latency        19                 19
=====================  =================  =================

The worst setup at SS is ``edge_valid`` into ``u_ingress.edge_ready_q`` in
the base and ``edge_data[311]`` into ``u_ingress.g_entry[0].beat[311]`` in
the late top, both counted from ``u_balancer.u_desc_queue.write_index[6]``;
the worst hold at FF is ``edge_data[309]`` into
``u_ingress.g_entry[1].beat[309]`` in shift in both. Port skew of ``clk``
at SS: 44.2 ps in the base and 44.1 ps in the late top (limit 50). IR drop:
1.55% on VDD and 1.79% on VSS at ``u_lane0``'s supply pins in both. Power
at TT: 226.115 mW in the base, of which 58.07 mW its own, and 226.130 mW
in the late top; they rest on the fakeram views and are estimates.
``runs/esu_signoff_excerpt.txt`` and ``runs/esu_late_signoff_excerpt.txt``
hold the excerpts.

``make own-checks`` then ran on this build, 10:55 to 11:01, and passed,
each failing case caught: the reference registers of both tops (the rule
picks the registers that the SDCs name; the gaps are those of integration
notes, section 3), flat timing of the base (registers +33.3 ps setup at
SS and +9.1 ps hold at FF, ports +2.3 ps setup at SS and +8.3 ps hold at
FF in shift) and of the late top (ports +2.7 ps setup at SS, +8.3 ps hold
at FF), scan shift through every chain, the clock reports of both
revisions (``clk`` in func: mean 613.3 ps at SS and 339.6 ps at FF over
44,120 sinks; the tables of integration notes 2.1), the layout measures
(SLVT 8.6% in the lane, 15.5% in the top), the feed points, the pin
comparison with release 1.1's list, the late equivalence and the frozen
comparison.

``scripts/beat_minimum.tcl`` ran on the same build at FF in both modes:
the earliest beat arrival at a lane pin is 82.0 ps after that lane's mean
register clock (``u_lane2/beat_node[1]``) and the earliest settings
arrival 106.2 ps (``u_lane0/cfg_leaky_slope[11]``, shift), as in R030,
against the lane's minimum of 40 ps.

Not run
-------

No ``make signoff`` run over all three levels at one commit, no release
run with ``--release`` and no hand-off were made on this layout. CI
(``.ci/run``, which holds no whole sign-off) passed 10 of 10 steps in a
clean clone with an empty HOME on commits 7eff899 and 49bf437.
