..
   ==========================================================================
   R030_reset_crossings.rst  reset crossings mended, top laid out again
   ==========================================================================

==================================================
R030 Reset crossings mended and the top laid out
==================================================

Three faults of the settings and status crossings between ``clk`` and
``ring_clk`` let a word from before a reset act after it, in the base and
in the late revision. This run records the RTL change, the bench cases
that show each fault, the new layout of the base and late tops and its
record in ``runs/signoff.csv``. The lane's RTL and layout are unchanged.

Faults and mends
----------------

=====  ==========================================  ==========================================
No.    Fault                                       Mend
=====  ==========================================  ==========================================
1      A ``SETTINGS`` write registered at the      ``esu_reset`` synchronizes ``ring_rst_n``
       first ``ring_clk`` edge after               into ``clk`` as well
       ``ring_rst_n`` falls reached the core. The  (``u_ring_core_sync``). While it shows the
       ring node's registers take the reset from   reset, ``esu_settings`` captures no
       a two-stage synchronizer, so the write      settings word.
       loaded ``threshold`` and ``slope`` and the
       next exchange started with them before
       the reset cleared the request.
2      After a core reset the first nodes were     A request that is pending when the core
       scored with the word from before it. The    reset ends (``stale_request``) is
       ring node's request, started before or      acknowledged without being applied, and
       during the reset, still held the old word   the word of the next exchange is applied
       when the core captured it after settling,   first.
       and a word written during the reset came
       one exchange and a drain later.
3      ``STATUS`` and ``APPLIED`` kept their       The status exchange is reset by the ring
       values through a core reset, since the      reset alone (through the new synchronizer)
       status exchange stopped while the core      and runs on through a core reset, carrying
       was in reset or settling.                   0 while the core is in reset.
=====  ==========================================  ==========================================

The late revision's RTL patch was written again over the changed files
(``eco/late_rtl.patch``: widths only, as before), and its layout patch
(``flow/esu_late/late_patch.sv``) takes the new capture condition, with
the new synchronizer's output as an input, and the new status start.

Bench
-----

The top-level bench gained three cases, run inside the ``core_reset`` and
``ring_reset`` runs (sign-off allows 12 runs): ``reset_ring_write`` (a
write of B registered as ``ring_rst_n`` falls, 25 times at every phase of
the settings exchange, holds of 4 to 500 cycles), ``reset_core_stale`` (B
written during a core reset of 60 to 220 ``ring_clk`` cycles, 30 nodes
offered from the release, four times) and ``reset_core_status`` (STATUS
and APPLIED read through a 2 us core reset with a sequence mismatch
recorded). On the RTL of commit 7de5e30 with this bench, seed 1 at 1.0 ns:

.. code-block:: text

   CHECK reset_core_stale_first_nodes FAIL 120 nodes after 4 core releases, 100 scored with the word from before the reset f5490008
   CHECK reset_core_status_cleared FAIL 52 of 52 STATUS reads in reset were not 0, the last 00000005
   CHECK reset_core_applied_cleared FAIL 52 of 52 APPLIED reads in reset were not 0, the last 12340005
   CHECK reset_ring_write_applied FAIL APPLIED read the dropped word 38a30004 2 times
   CHECK reset_ring_write_results FAIL 3058 results, 48 scored with the dropped word 38a30004 and not with a5c90008 or 33330008

Each case failed at seeds 1 to 12 there, and passes at seeds 1 to 12 on
the mended RTL. Sign-off's bench (``--only lock,design,bench``) passes
with 17 of 17 items at the base.

The port-trace comparisons see no moved cycle: the base against the
baseline RTL matches over 10,782 lines (``clk`` cycles 9 to 8830,
``ring_clk`` cycles 5 to 1964), and the lanes' ports against release 1.0
over 35,288 lines. The four-state reset check and the crossing unit bench
(``tests/unit/esu_ring_tb.sv``, 240 reset trials) pass.

The APPLIED bound of the interface (section 2) was derived from the RTL.
A directed simulation of the ring node and ``esu_settings`` alone, with
random phases and core resets between 1,200 writes, read the written word
at most 17 ``ring_clk`` edges after the write at ``clk`` periods of 1.000
and 1.112 ns, within the stated 18.

Layout
------

The first layout of the mended RTL closed at the router (setup at SS
+6.1 ps, functional hold at FF +10.1 ps) but missed shift hold at FF by
4.6 ps on the south beat registers, and sign-off (``--only slack``) read
-2.3 ps at ``edge_data[526]`` into ``u_ingress.g_entry[0].beat[526]``, 155
endpoints. On this layout the two modes take their port budgets from
reference registers on different copies of the core clock mux, and every
ingress register's hold at FF read 14.7 ps lower in shift than in func,
where R027's router read its worst functional and shift holds at FF within
1.6 ps of each other. The functional repair, which runs last, had padded
those paths to its own margin of 10 ps.

The routed repair (``flow/esu/eco.tcl``) now writes each ingress
register's shift hold at the end of the shift repair, and the functional
repair counts the south inputs earlier by the largest difference less the
5 ps gap between the two modes' margins (10.0 ps here), so that its
padding, trim floor and end condition hold both modes. The trim then took
40 delay cells off the failing chains instead of 669, and made 2,529 of
their RVT cells SLVT.

``make final-esu final-late``, on the files of commit b39186d, then built the base top (SHA-256 of the DEF
1a99d877...) and the late top (4e718fbb...) on the unchanged lane (059a4431...).
The router reads the base at +5.8 ps of setup at SS, +10.1 ps of
functional hold and +5.2 ps of shift hold at FF. The late ECO stage, on
this base, added 83 cells and moved none (83 of 300), and removed the 8
cells of the base's logic that the patch leaves without loads.

Record
------

As in R028, the record was written in parts on this build, with
``--record``:

- ``esu_lane``: the whole sign-off (``make signoff-lane
  SIGNOFF_FLAGS=--record``), 01:04 to 01:35. SIGNOFF PASS, 28 checks
  passed; its 14 figures equal R028's, as the lane is the same layout.
- ``esu`` and ``esu_late``: ``--only`` lock, bench, size, placement,
  routing, power, slack, sdc, constrained, exceptions, frozen, goals and
  record, with clocks, equiv, crossings, electrical and ir as well, 01:08
  to 01:47. Every check run passed at both revisions (16 and 17 checks).
  The checks left out (design, coverage, mutants, gatesim, rtl, structure,
  macros, grid, antenna, drc, lvs, corners, parasitics, rebuilt, levels,
  faults) were not run on this build here.
- Power: ``--only power --record`` ran again at both revisions after the
  lane's whole run, 01:51 to 01:59, so that the top's figure holds the lanes.

This is a record, not a sign-off: neither top is signed off by it.

=====================  ==================  ==========================  ==========================
Figure                 esu_lane            esu                         esu_late
=====================  ==================  ==========================  ==========================
Setup func             +35.7 / +138.0 /    +1.6 / +84.1 / +130.2       +0.8 / +84.1 / +130.8
                       +180.9
Hold func              +29.7 / +18.1 /     +14.2 / +11.0 / +9.1        +14.8 / +11.5 / +8.9
                       +11.3
Hold shift             +29.7 / +18.1 /     +14.2 / +8.8 / +6.8         +14.8 / +9.9 / +7.2
                       +11.3
Power at TT            42.011 mW           226.123 mW                  226.139 mW
Synthesized cells      40,707              45,955                      46,137
Placed cells           52,017              75,920                      75,995
Cell area              7,736.4 um2         10,450.1 um2                10,459.2 um2
Wire length            0.366 m             1.174 m                     1.177 m
IR drop                0.32%               1.25% VDD, 1.22% VSS *      1.25% VDD, 1.22% VSS *
Clock slew at TT       --                  34.6 ps                     34.6 ps
Port skew, clk at SS   --                  44.1 ps (limit 50)          44.0 ps
Excepted endpoints     0                   419                         424
ECO cells              --                  --                          83
=====================  ==================  ==========================  ==========================

Slacks are sign-off's, in ps, at SS / TT / FF (``scripts/signoff_summary.py``),
and TNS is 0 everywhere. The IR drops marked * leave out the lanes'
currents, since these ``ir`` checks ran before the lane's whole run had
written its report; the release run R031 reads 1.55% on VDD and 1.79% on
VSS at ``u_lane0``, as R029 did. Against R028 the base's setup at SS moved
from +0.1 to +1.6 ps and its shift hold at FF from +2.5 to +6.8 ps; its cell
area rose by 0.9%, since
the shift offset keeps 2,529 more SLVT twins and the padding that both
modes need on the south inputs. The late top's setup at SS of +0.8 ps is
on a south input, as is the base's.


The base top's 226.123 mW holds the four lanes at 42.011 mW each and
58.08 mW of its own, against the goal of 228.0 mW; R028 read 225.440 mW.
The figures rest on the fakeram views and are estimates.

CI's early run of the top
-------------------------

CI now places the top on the lane's own slow, typical and fast views of its
clock tree stage (``make views-early-lane``) instead of one stand-in view
for every corner, which sign-off takes as typical-only and judges against
a 10% derate. In a clean clone of commit 186c5b4 with an empty HOME,
``.ci/run`` passed all 10 steps, and the early run's ``derate/func`` and
``derate/shift`` items passed with no pending row. The same early run with
the functional SDC's 5% derates set to 0 failed ``sdc`` on
``derate/func`` ("derated 0% on the whole design, at least 5%"), which the
former row ``early/esu:sdc:derate/*`` would have excused.

Lane inputs and flat timing
---------------------------

``scripts/beat_minimum.tcl`` and ``make flat-timing`` ran on this build with
sign-off's final netlists and extraction (``--only parasitics`` runs of both
tops, 02:22 to 02:35, with the lane's whole run). The earliest beat arrival
at a lane pin is 82.0 ps after that lane's mean register clock
(``u_lane2/beat_node[1]``, both modes) and the earliest settings arrival
106.2 ps (``u_lane0/cfg_leaky_slope[11]``), against the lane's minimum of
40 ps.

Flat timing fails on the base's ports at SS by 2.5 ps: ``edge_data[296]``
into ``u_ingress.g_entry[1].slots[1]``, which sign-off reads at +1.6 ps.
Both take the port budget from the register nearest the mean clock arrival
of the top's registers (628.8 ps in both), but they pick different
registers, whose late arrivals differ by 4.1 ps: sign-off
``u_merge.out_sum[6][17]`` at 672.7 ps, flat timing
``u_merge.g_entry[3].id[23]`` at 676.8 ps. The registers, the fast corner
and the shift mode pass (registers +32.9 ps setup at SS and +9.1 ps hold at
FF, ports +14.2 ps hold at FF, shift ports +7.5 ps hold at FF). A routed
repair that aimed at 10 ps of setup in place of 5, tried on a copy of this
build, ended at +2.6 ps on the router, against +5.8 ps, and +3.4 ps of
shift hold; it is not in the flow.

Not run here
------------

The checks named above as left out, ``make own-checks`` and the hand-off
were not run on this build; the release run runs them all.
