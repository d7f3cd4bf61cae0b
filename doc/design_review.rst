..
   ==========================================================================
   design_review.rst  plan review findings and their coverage
   ==========================================================================

=========================
Perdita-ESU design review
=========================

1. Findings
===========

The plan was reviewed by reading, against the requirements and the locked
limits, before design work started. A second reading of the plan added the
cases S1 to S5. Each finding below gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument in ``designs/esu.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane lying east-west walls its inner 256x128 macro's 267 pins behind
       the outer one, with about 215 tracks for them.
     - serious
     - The lane stands north-south with the two 256x128 macros on the long
       edges, pins facing inward. Beat ports south, partial ports north.
     - ``scripts/check_floorplan.py`` in CI (pin sides, orientation, channels);
       global-route congestion in ``runs/``.
   * - R2
     - A whole node of degree 16 at T = 16 gives its result 29 cycles after
       its last beat, because the lane accumulates one edge a cycle.
     - serious
     - Latency is P + d - ceil(d/4) with P = 13; T is limited to 4 to 8, so at
       most 19 cycles.
     - Bench run ``latency`` (figure ``unsplit_latency_cycles``, goal at most 20).
   * - R3
     - Twelve staging entries overflow on a 16-edge burst into one lane, and
       nothing stopped the overflow.
     - serious
     - 20 staging entries per lane. The router keeps an exact staging model
       and forwards nothing that could overflow it.
     - Bench run ``workload`` (figure ``edges_per_cycle``, goal at least 3.99);
       bench run ``lanes`` (checks ``R3_repeated_whole_nodes`` and
       ``R3_sixteen_edge_run``); the staging assertion in ``esu_lane_input``.
   * - R4
     - A bare toggle for settings loses a write when one domain resets alone.
     - serious
     - Four-phase exchange repeated continuously, idle restored by either
       reset; the core fetches a word after its own reset before raising ready.
       A request pending through a core reset is acknowledged without being
       applied, the core takes no word once its own synchronizer of
       ``ring_rst_n`` shows the ring reset, and the status exchange runs on
       through a core reset.
     - Bench runs ``core_reset``, ``ring_reset`` and ``both_resets`` (APPLIED
       read back equals the settings that the results show);
       ``reset_ring_write`` (a SETTINGS write registered as ``ring_rst_n``
       falls never reaches the core), ``reset_core_stale`` (a word written
       during a core reset scores every node after it) and
       ``reset_core_status`` (STATUS and APPLIED read 0 through a core reset).
   * - R5
     - Ports accepted transfers during the reset synchronizer's delay.
     - serious
     - Each reset pin forces its domain's ready and valid outputs low through
       a gate on the pin.
     - Bench reset runs, with an assertion that no handshake completes while a
       reset pin is low.
   * - R6
     - A degree-0 node, or a split node that misses a lane, stalls in-order
       release for good.
     - serious
     - Degree-0 entries are complete and empty in registers; the router sends
       each split node's lanes-touched mask to the merge unit.
     - Bench run ``degrees`` (degree-0 runs, split nodes over partly filled
       beats).
   * - R7
     - The late rule cannot be built on committed-edge counters alone.
     - serious
     - The balancer keeps queued-edge counters with registered over-256 flags
       in the base revision.
     - Late bench runs ``late_whole``, ``late_exact_half`` (a queue at
       exactly 256), ``late_ties`` and ``late_after_split`` (a node under 2T
       behind a large split node, with empty FIFOs), run by ``make
       late-bench``; the late revision's sign-off ``frozen`` check.
   * - R8
     - The top SRAMs' M4 supply pins reach no grid.
     - minor
     - M5 straps over the top SRAMs, joined to M6.
     - Sign-off ``grid`` and ``macros`` at the top.
   * - R9
     - Even and odd descriptor banks clash at an even fill.
     - minor
     - A one-entry write holding register written into the bank that the read
       leaves free.
     - Bank-clash assertion in ``esu_desc_queue``; bench run ``workload``.
   * - R10
     - The area estimate was too low for the lane's registers.
     - minor
     - Sizes come from the first synthesis.
     - Cell and area count of the first synthesis in ``runs/``.
   * - R11
     - The clock table named six top SRAMs instead of four.
     - minor
     - Corrected to four.
     - Sign-off ``macros`` and ``clocks`` at the top.
   * - R12
     - The cell ceiling is three times the planned size.
     - minor
     - None: the locked figure is a ceiling; counts are reported against the
       planned 24,000 and 17,000.
     - Cell count of the first synthesis in ``runs/``.
   * - R13
     - Combining partials on arrival with a running maximum makes a split
       node's result depend on arrival order.
     - serious
     - Segments are stored apart and shifted once to the final maximum at
       release, which is exact and order-free.
     - Bench run ``lanes``, check ``R13_split_node_backlogs`` (one split node
       under different lane backlogs).
   * - S1
     - A beat [A0 B0 B1 B2] with B unassigned because A and 63 degree-0 nodes
       hold every entry deadlocks tag allocation against ``edge_ready``.
     - serious
     - The router forwards the slots of assigned nodes from the ingress buffer
       and leaves the rest waiting; ``edge_ready`` depends only on the buffer.
     - Bench run ``degrees``, check ``review_shared_beat_after_empty_nodes``.
   * - S2
     - A lane cannot tell which edge of a split node ends its segment when the
       node's last edge goes to another lane in a later beat.
     - serious
     - A lane holds its newest split edge until its next edge of that node or
       the node's last slot in any lane's slot.
     - Bench run ``degrees``, check ``review_degree9_partial_beats``.
   * - S3
     - A slope change between two beats that each hold a node boundary scores
       one node with two slopes.
     - serious
     - A new word stops assignment; the assigned nodes' edges are forwarded
       and scored, then the word applies.
     - Bench run ``ring``, check ``review_slope_change_node_boundaries``.
   * - S4
     - Committed counters drift after split nodes in partly filled beats and
       starve two lanes.
     - serious
     - Split edges are counted when forwarded to their actual lane.
     - Bench run ``lanes``, check ``review_whole_after_split_rate`` (4.0
       edges a cycle in the second phase).
   * - S5
     - The top's IR analysis would leave out the lanes' load.
     - serious
     - The top's analysis draws each lane's own power at its M5 supply pins.
     - Top sign-off ``ir``, in which each lane counts with its own run's power
       (run R007: 12.6% against 2.0% with the lanes' load, open).

2. Findings on the 1.0 GHz grade
================================

The plan of the 1.0 GHz grade (section 6.1 of the specification) was read
against the requirements, release 1.1 and the locked limits before its first
run. The budget arithmetic and the claim that the 1.0 GHz set implies every
900 MHz constraint were recomputed and hold. The findings are numbered apart
from those above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two levers that the plan offered, a look-ahead loop compare and a tree
       that meets the lanes early, were in release 1.1 already, so the
       expected deficits had no lever left but synthesis and threshold
       voltage.
     - serious
     - The first measurement decides the RTL work, and each RTL change keeps
       every port's trace.
     - Run R024 (worst paths by class): the lane's internal paths and loop
       close after repair at 1.0 ns, so the lane's RTL stays. Trace
       comparisons in CI on every commit.
   * - S2
     - The south inputs lose 39 ps of window, and clock skew alone recovers
       about 10 ps, because hold at FF against the minimum of 0 takes back
       most of what setup gains.
     - serious
     - The ingress occupancy takes the beat offer as a last select, the hold
       repairs before detailed routing count the south inputs later than
       their minimum, the routed repair pads them to a smaller margin, takes
       back delay cells that a failing path does not need, makes every RVT
       hold cell on a failing path SLVT and pads it again with LVT and SLVT
       cells only, and gives a failing control register's short branch a
       delay cell of its own.
     - The south inputs' setup at SS and hold at FF in runs R024, R025,
       R027 and every sign-off run; in release run R029, +0.06 ps setup at
       SS and +2.5 ps shift hold at FF; in release run R033, +2.1 ps setup
       at SS and +8.1 ps shift hold at FF.
   * - S3
     - The late patch's failing path runs from ``cfg_threshold`` through the
       base's hold cells and the settings compare into ``cfg_keep_whole``.
     - serious
     - The base registers the settings compare at the capture
       (``u_settings.captured_word_differs``), so the apply path that the
       patch taps starts from registers. The base holds the net on the
       split register's D pin against repair, so that every user of the
       split stays on the net that the patch takes over (R027).
     - The late ECO stage's timing and cell count, the late equivalence and
       sign-off of ``esu_late``. In release run R029 the late top passed
       every check but ``clocks``: the new ``cfg_keep_whole`` register,
       placed by the split register, was clocked from its unit's leaf 98 um
       away (122.7 ps of slew against 60). Commit 2b34985 clocks new
       registers from the nearest leaf of their domain; that late top is
       not signed off (R029). The late top of release run R033 passes every
       check, ``clocks`` included (34.8 ps of slew at TT).
   * - S4
     - Lane and top margins on power overlap, since the top counts four
       lanes at their own power.
     - serious
     - The lane's design target is 42.5 mW, and the top's own logic keeps
       what 228 mW leaves after four lanes.
     - Sign-off's power at both levels in every whole run.
   * - S5
     - A lane minimum input delay taken from clock-to-output alone can pass
       the lane while flat hold fails.
     - minor
     - The lane's 40 ps minimum on its beat and settings inputs lies below
       the earliest arrival that flat timing at FF with the early derate
       shows, the router leaves' offset included: half of it on release
       1.1's layout, 46% of 86.8 ps in run R026 and 57% of 70.3 ps in run
       R028 (``scripts/beat_minimum.tcl``).
     - Flat timing's hold at FF on the beat paths into the lanes
       (``make flat-timing``, in ``make own-checks``).
   * - H1
     - ``make handoff`` left the routed databases, the timing reports and
       the trace results where the flow wrote them.
     - serious
     - ``make handoff`` gathers them for the lane and both revisions of the
       top, with a manifest of each file's commit and run, and refuses a
       build that lacks one.
     - ``make handoff`` on the release build (run R029) and ``make
       handoff-bad``.
