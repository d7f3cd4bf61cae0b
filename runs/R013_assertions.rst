..
   ==========================================================================
   R013_assertions.rst  invariant assertions and the seed-2 mutant draws
   ==========================================================================

===============================================
R013 Invariant assertions and seed-2 mutants
===============================================

Three invariants of the specification were added to the RTL at commit
9b197d5 as simulation-only assertions, armed like the existing ones after
four cycles of reset. ``esu_lane_input`` rebuilds the router's staging model
from its port register and checks that the edges in its score stage and
staging exceed that model of the cycle before by at most one (section 4.6).
``esu_lane`` counts the edges it receives, loads into the scale stages and
returns as credits, and checks that the queued count stays at or below 512
and that no credit comes before its edge (sections 4.4 and 4.5).
``esu_merge`` checks that a partial is taken only into a free intake, for an
open node of its kind and an entry that holds no partial yet, and that the
select stage never reads an intake or held copy that has been overwritten
(section 4.7). Synthesis of both levels gives byte-identical netlists before
and after (lane 43,968 cells and 8,407 registers, top 45,418 cells and 10,512
registers).

``make ci-function`` passes on commit 9b197d5 with the new assertions: bench
17 of 17 items, coverage 99.9% of lines and 99.7% of branches, and the
default mutant draw 29 of 30 and 20 of 20, as in run R011. Gate simulation
passes at both levels on the R011 netlists (lane 2 of 2 items, top 24 of 24),
so the lane's new assertions ran around the top's netlist and the merge
unit's around the lane's, from every start state.

Each assertion was seen to fail once. ``tests/cases/assertions_negative.sh``,
which ``ci-own`` runs, patches a copy of the RTL six ways and requires the
named message in each run:

::

    assert_staging_release_late caught in workload: esu_lane_input: staging fill 3 above the router's model 1 by more than one
    assert_credit_during_stall caught in workload: esu_lane: 613 credits returned for 612 edges into the scale stages
    assert_router_limit_516 caught in backpressure: esu_lane: queued count 513 above 512
    assert_intake_always_loading caught in workload: esu_merge: lane 2 partial for entry 6, which cannot take it
    assert_held_copy_missed caught in backpressure: esu_merge: select stage reads a held copy of another segment
    assert_select_held_dropped caught in backpressure: esu_merge: select stage reads lane 1's intake after it was reloaded

The router limit case passes every result check of the bench, because the
lane's holding and read-ahead registers take the extra edges. Only the lane's
queued-count assertion sees it.

Mutant draws
============

The seed-2 draws were run with ``signoff run ... --only mutants --seed 2 -j 4``
on commit 99507f9 (before) and 9b197d5 (after). The results are identical,
mutant for mutant, and are listed below.

==================  =========================  =========================  ================
Draw                Before (99507f9)           After (9b197d5)            Time, both draws
==================  =========================  =========================  ================
esu, all            26 of 30                   26 of 30                   731 s, 733 s
esu, control        19 of 20, 1 equivalent     19 of 20, 1 equivalent
esu_lane, all       26 of 30                   26 of 30                   235 s, 233 s
esu_lane, control   14 of 20, 3 equivalent     14 of 20, 3 equivalent
==================  =========================  =========================  ================

The assertions cannot change these counts. The mutants check simulates the
RTL as Yosys reads it, without assertions, so the top's draw runs no RTL
assertion at all. The lane's draw places the mutated lane at ``u_lane0`` of
the top's bench, where only the top's own RTL keeps its assertions, and it
runs the workload alone. The assertions act in the RTL bench, in coverage
and in gate simulation, where the RTL is simulated as written.

The survivors were also simulated outside the draw. Survivors 4, 30 and 96
of the top were written into a copy of the RTL and run through the 12 runs
with every assertion armed. For the lane, the draw's own bench binary was run
with each mutant on in all 12 runs, and the six that none of them caught were
also written into the RTL of all four lanes and run in the same way. The
survivors and their reasons are listed below.

=====  =========  ===================================================  ===========  ==================================================
Id     Draw       Change                                               Caught       Reason
=====  =========  ===================================================  ===========  ==================================================
4      esu        lane 2 credit readiness, run ending at slot 2,       no           Acts only within a few edges of lane 2's queued
                  counts slot 1's lane twice                                        limit. The bench takes the credit path in 2
                                                                                    cycles in all, and in the RTL the existing
                                                                                    readiness assertion never fired, so no decision
                                                                                    changed. An edge over the limit would not reach
                                                                                    the ports (see the router limit case above).
12     esu        clock of ``u_merge.g_entry[5].u_end_gate``           no           Entry 5's lane mask loads half a cycle early. It
                  inverted                                                          is read only together with the entry's end flag,
                                                                                    which loads at the rising edge, so zero-delay
                                                                                    simulation cannot show it.
24     esu        ``issue_max[0]`` of a whole node 0x10, not 0x00      no           Equivalent. A whole node issues slot 0 alone, and
                                                                                    its own and the node's maximum are both
                                                                                    ``issue_max[0]``, so the shift stays 0. The proof
                                                                                    did not finish within the check's limit.
30     esu        lane 2 credit term dropped for slot 0 when no        no           Can only hold slot 0 for one more cycle at lane
                  slot moved in the cycle                                           2's limit, never forward without room. The bench
                                                                                    reaches that state in no cycle of its 12 runs.
96     esu        ``stall_predicted`` stuck at 0                       no           Equivalent in function. The intake of a segment
                                                                                    in the select stage is freed at once, and the
                                                                                    held copy, taken at the same edge, keeps the word.
                                                                                    Only ``part_ready`` rises earlier. The merge
                                                                                    assertions hold under it in all 12 runs, which
                                                                                    reach the case in 5 cycles of backpressure.
19     esu_lane   release of a held edge at staging entry 13 keeps     no           At lane 0 a held edge is always released by its
                  its last flag                                                     node's next edge, so the flag is 0 as stored.
                                                                                    Elsewhere it needs 14 staged edges behind it at
                                                                                    its node's end. In all four lanes' RTL it passes
                                                                                    all 12 runs.
20     esu_lane   held tag bit 0 forced to 1 unless slot 1 is held     in the RTL   At lane 0 it only delays the release, and results
                                                                       bench        are unchanged. In the RTL the existing assertion
                                                                                    "edge written behind a held split edge" catches
                                                                                    it in 11 of 12 runs.
21     esu_lane   Booth digit 1 of slot 0 drops the window 011         no           Acts only for slopes whose bits 3 to 1 are 011,
                                                                                    on negative scores. The draw runs at 0x3333, and
                                                                                    no slope of the bench exposed it.
26     esu_lane   zero flag of feature column 2 loads during a stall   other runs   Caught by degrees, ring, the three reset runs,
                                                                                    lanes and scaling. The lane's draw runs the
                                                                                    workload alone.
97     esu_lane   SRAM write allowed while the SRAM is full            no           Equivalent within the unit. It needs 514 edges in
                                                                                    the lane, which the 512 queued limit forbids.
100    esu_lane   ``segment_open`` stuck at 0                          other runs   Caught by 9 of the 12 runs, the workload not
                                                                                    among them.
101    esu_lane   zero flag of feature column 4 loads during a stall   other runs   Caught by degrees, ring, ring_reset, lanes and
                                                                                    scaling.
102    esu_lane   holding register 3 written by every push             no           Equivalent. Register 3 holds an edge only when all
                                                                                    four are full, and then no push is accepted.
105    esu_lane   slot 0 in the mask counts as the held node's next    no           Equivalent under the router's slot order. While a
                  edge                                                              lane holds a split edge, slot 0 of every later
                                                                                    beat up to the node's last slot is that node's.
108    esu_lane   ``tail_held`` never set                              other runs   Caught by 9 of the 12 runs, the workload not
                                                                                    among them.
=====  =========  ===================================================  ===========  ==================================================

Two gaps of the bench remain. Its runs take the router's credit path in only
two cycles, so the credit logic at the queued limit is barely exercised, and
no run uses a slope whose bits 3 to 1 are 011. The lane's draw would catch
26, 100, 101 and 108 if the lane's bench listed more runs than the workload.

Scan capture check
==================

The top's scan shift check now asserts at every shift edge that each
``u_settings.captured_word`` flop loads the chain element on its SI pin. On
the routed netlists of run R011 all 20 flops passed, each with 486 to 754
known edges, at 63 to 268 of which its D pin held the other value. The
failing case ties one flop's scan enable low (caught in simulation) and, in a
second copy, connects its SI pin to its D net (caught by the map):

::

    SCAN CAPTURE u_settings.captured_word[5]$_DFFE_PP_ from u_merge.g_intake[1].data[27]$_DFF_P_: checked 596 mismatched 0 unknown 2289 functional_differs 111
    settings capture: 20 flops loaded their scan-in source at every known edge
    scan_shift_check: PASS (esu, 16 chains, 4 s)
    ERROR: ... SCAN CAPTURE u_settings.captured_word[5]$_DFFE_PP_ loaded x at a shift edge, its source u_merge.g_intake[1].data[27]$_DFF_P_ gave 1 (scan_enable 1)
    scan_capture_map: FAIL: net _40717_ is driven by _75888_ pin Y (AO32x1_ASAP7_75t_R), not by a chain element

Not run
=======

No whole sign-off was run, and no level was rebuilt. Gate simulation and the
scan check ran on the R011 layouts, whose synthesized netlists equal those of
commit 9b197d5; the scan check used netlists exported again from their DEF
files.
