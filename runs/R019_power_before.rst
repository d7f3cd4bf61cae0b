..
   ==========================================================================
   R019_power_before.rst  where release 1.0's power goes
   ==========================================================================

============================================
R019 Power of release 1.0 by group and bank
============================================

The routed lane and base top of commit 009ac91 (the RTL and scripts of
release 1.0) were rebuilt in a worktree of their own, and sign-off's power
check was run on each, ``signoff run signoff/esu_lane.toml --only power``
and then ``signoff run signoff/esu.toml --only power``. The top counts each
lane at the power of the lane's own whole run, so a whole lane sign-off
(SIGNOFF PASS) was run into that worktree's ``build/signoff/esu_lane``
first. Without it the top's power check still passes, at 52.6 mW, with the
lanes left out; the only sign of that is its note on the lanes' power.

The tables were printed by ``scripts/power_breakdown.py`` from the two
reports and their ``power/instances.tsv``. Load fractions come from
``scripts/workload_vcd.sh``, a dump of the RTL on the same sustained
workload (8,412 cycles of ``clk``, 3.9982 edges a cycle), and count the
cycles in which any bit of a bank changes. All figures are at TT and rest
on the fakeram macros' stated powers, so they are estimates.

Groups
------

The sign-off figures of both levels are listed below, in mW.

=============  ========  ========
Group          esu_lane  esu
=============  ========  ========
Total          49.236    249.508
Macro          22.644    223.178
Sequential     12.299    5.052
Combinational  10.191    17.259
Clock          4.102     4.018
Leakage        0.448     0.604
=============  ========  ========

The top's macro figure holds its own SRAMs and the four lanes at 49.236 mW
each (197 mW). Leakage is under 1% at both levels.

Lane units
----------

Synthesis flattens the lane, so its logic cells carry numbered names and
are counted together; registers keep their unit's name.

=======================  ============  ==========
Unit                     Power (mW)    Note
=======================  ============  ==========
``u_queue``              24.689        15.0 of it the three SRAMs
``u_input``              7.127
numbered logic cells     6.460
leaf clock buffers       3.505
repair buffers           2.173
``u_scale``              1.820
``u_accum``              1.306
=======================  ============  ==========

Lane register banks
-------------------

The banks that draw the most are listed below with the share of cycles in
which they load new data.

==========================  =========  ==========  =============
Bank                        Registers  Power (mW)  Cycles loaded
==========================  =========  ==========  =============
``u_input.stage_edge``      3,080      4.509       97.6%
``u_input.port_data``       576        1.092       97.5%
``u_queue.ahead_edge``      912        0.992       0.0%
``u_input.score_features``  512        0.974       97.5%
``u_queue.hold_edge``       608        0.661       0.0%
``u_scale.stage2_scaled``   256        0.453       97.6%
``u_accum.head_partial``    303        0.435       91.4%
``u_scale.stage1_sum``      192        0.399       97.6%
``u_accum.feature_sum``     256        0.386       97.6%
``u_accum.spare_partial``   303        0.305       0.2%
``u_input.score_sum``       72         0.172       97.5%
``u_input.booth_*``         108        0.140       0.0%
==========================  =========  ==========  =============

The staging store shifts toward the drain, so its head entry changes in
97.6% of cycles and entry 7 still in 76.6%, although a lane takes about
one edge a cycle. The SRAM FIFO's holding and read-ahead registers never
load on this workload, because the scale stages take every edge as it
drains. Each score slot loads only when its mask bit is set, but the
registers are clocked every cycle.

The choice that followed from these tables: the staging store is written in
place, so that one entry loads for each edge, and it, the score registers
and the FIFO's registers are clocked through gates. The port register loads
in 97.5% of cycles and has no registered enable, so it keeps its clock. The
scale and accumulate stages load in over 90% of cycles, where a gate would
cost more than it saves.

Top register banks
------------------

The top's own banks draw 5.1 mW in all. The largest are listed below.

==========================  =========  ==========  =============
Bank                        Registers  Power (mW)  Cycles loaded
==========================  =========  ==========  =============
``u_ingress.g_entry.beat``  1,216      1.363       97.5%
``u_merge.g_intake.data``   1,184      0.778       66.4%
``u_router.g_record``       232        0.283       97.5%
``u_merge.add_term``        288        0.245       42.5%
==========================  =========  ==========  =============

The lanes' 197 mW are four fifths of the top's total, so the top's goal
follows from the lane's.

Not done
--------

Load fractions come from the RTL, not from the routed netlist, and glitch
power is left out, because the workload runs without cell delays.
