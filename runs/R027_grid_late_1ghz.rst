..
   ==========================================================================
   R027_grid_late_1ghz.rst  the top's drop, the late equivalence, the south band
   ==========================================================================

==============================================================
R027 The top's drop, the late equivalence and the south inputs
==============================================================

The builds are of commit 4980e91, of commit c4460a5 and of the steps between,
each from the routed lane of R026 (DEF 059a4431...). Run R026 left the top
failing on static IR drop alone. This run traced the
hot spot, changed the top's grid, and on the way found that the late
revision of the 1.0 GHz base is not equivalent to the late RTL. Each fix
changed the top's layout, and with it the south inputs' closure, which the
routed repair had to be taught again. Slacks marked "router" are the
layout flow's own, on its extraction; the others are sign-off's, from runs
with ``--only`` and an ``--out`` folder of their own. Every build is
deterministic: a clean clone of a commit gives the same DEFs.

1. The hot spot
===============

R026's worst drop, 15.0 mV (2.14%) at (348.7, 39.2) um, lies in the
central column just above the south band, beside u_lane2's lower left
corner. Sign-off's own per-instance powers of that run (its IR script holds
them) put 3.16 mW into the 750 um2 from x = 320 to 350 um and y = 20 to
45 um, about 4.2 W/mm2 against 1.3 W/mm2 over the die: 1.03 mW in 582
``rebuffer`` cells and 0.87 mW in 472 ``load_slew`` cells, which buffer the
ingress select nets to some 1,200 beat registers and toggle every cycle,
0.46 mW in 1,197 hold cells and 0.28 mW in logic. The grid there is the
core grid of release 1.1: M5 straps every 5.4 um, M6 every 10.8 um and M7
every 21.6 um, with the chip's feed points where its M8 straps cross the M7
straps every 21.6 um.

The router's own drop analysis (``analyze_power_grid``) was given the same
instance powers and feed points, with each later build's cells mapped to
R026's powers by name, or by cell type and 10 um bin where a name was new.
It reads R026's layout at 2.32% (sign-off 2.14%); the figures below compare
with that one.

====================================  ========  ========  ==============================
Grid                                  VDD       VSS       Pins and feed points
====================================  ========  ========  ==============================
Release 1.1's (R026 layout)           2.32%     --        as release 1.1
M6 straps every 5.4 um                1.57%     1.41%     M7 pin shapes of VDD and VSS moved
Second M6 set, drawn after the grid   1.27%     1.24%     as release 1.1
====================================  ========  ========  ==============================

Halving the M6 pitch in the grid generator changed the lengths of the M7
straps in the channel between u_lane2 and u_lane3 (the generator trims them
to the M6 straps they cross), so the pin comparison with release 1.1 failed
on VDD and VSS. Commit 4980e91 draws the second M6 set after the grid
generator instead, with the generator's own via arrays at each M5 and M7
crossing, 1.7 um clear of the lanes and SRAMs. The pin comparison and the
feed-point check pass on it.

Sign-off's ``ir`` check on the base of 4980e91 (run with ``power``,
``routing``, ``slack`` and others, ``--only``) read 1.34% on VDD and 1.32%
on VSS. That build had no lane sign-off beside it, so the lanes drew no
power in that analysis (``u_lane0`` at 0.0 W in its script): the figure
leaves out the lanes' current and is not the top's drop. Run R028 measures
it with the lanes.

2. The late revision's equivalence
==================================

``make own-checks`` on the 4980e91 build failed ``equiv-late``: the late
layout is not equivalent to the late RTL, and neither is R026's late layout
(commit e5623d1). The checker names ``remap13818`` and ``remap13817`` (two
OA21 cells) as the points that mend all. The top's first repair, in the
timing-driven placement of ``3_place``, had rebuilt a cone that used the
lane choice's ``split`` from the split gate's own inputs, so that cone no
longer read the net on ``u_balancer.asg_split``'s D pin. The late change
takes over every load of that net, and the rebuilt cone kept the old split.

Commit c4460a5 holds that net (and any buffer's net behind it) against
repair from the timing-driven placement on, and the late ECO releases it.
The late layout of every later build is equivalent to the late RTL (the
Lean checker accepted the certificate, mode strict).

3. The south inputs on the new layouts
======================================

Each change above moved the tree and the south band's padding. The builds
below are in order; the figures are the top's functional setup at SS and
hold at FF.

=====  =====================================================  ===================  ===================
Build  Flow                                                   Router               Sign-off
=====  =====================================================  ===================  ===================
1      M6 every 5.4 um (rejected: pins)                       -10.8 / +7.6         --
2      second M6 set; routed repair ends at hold +6 ps and    +5.7 / +6.3          +0.46 / +0.97
       pads a register input alone where hold repair can't    (shift +5.2)         (worst at shift FF)
3      build 2 with the split net held                        -9.4 / +5.3          --
4      3, RVT hold cells on failing paths made SLVT, padded   -0.1 / +6.8          --
       again with LVT and SLVT only
5      4, every ingress input under 26 ps of hold padded      -0.4 / +6.8          -2.9 / +1.1
       alone (1,035 cells)
6      4, a delay cell on a failing control register's        +0.4 / +6.8          +0.06 / +2.5
       short branch (commit c4460a5)
7      6, short branches of registers near the floor too      -2.3 / +6.7          --
8      6, trunk cells trimmed past the floor where the        +2.9 / +0.1          --
       registers behind could be padded                       (shift -1.5)
=====  =====================================================  ===================  ===================

Build 2 closed on its own but carried the non-equivalent late layout.
Holding the split net (build 3) left the south beat paths at -10.7 ps on
the router: their RVT hold buffers sat at the trim floor of 11 ps at FF,
where an RVT buffer gives 2.4 ps at SS for each ps of hold and an SLVT one
1.7. Build 4 closed the beat paths (all above +5 ps) and left the control
register ``u_ingress.entry_valid[1]``, whose hold rests on three SLVT cells
on ``edge_valid``'s trunk, 50 ps of its longest path, shared by the six
control registers behind that port. Build 6 gives its short branch, where
its hold path leaves the longest one at a gate input, a delay cell of its
own; the trunk's cells stay, since ``write_select`` and ``load_entry[1]``
behind them keep 11.6 and 17.8 ps of hold with 19.4 and 13.8 ps of setup.
Builds 7 and 8 went further and were worse; they are not in the flow.

Sign-off's timing of build 6 (``--only slack``) passes, with 0.063 ps of
setup at SS on ``entry_valid[1]`` and 2.5 ps of hold at FF in the shift
mode on ``u_ingress.g_entry[1].beat[268]``. These are the margins that
release 1.2 would carry; the south inputs close to within a fraction of a
ps, and any change ahead of the routed repair moves them by up to 15 ps
(builds 2 and 3 differ only in the held net).

The late top on build 6's base: 95 cells added and none moved (goal 300),
router +0.2 ps setup at SS and +7.0 ps hold at FF, shift +5.3 ps, and
equivalent. Before commit 4980e91 the late ECO aimed 15 ps past zero on
every path, which sized up about 400 of the base's south band cells and
moved 470 to 496 cells, and its compare gates stood by the threshold
registers, 300 um west of the balancer; they now stand at the median of
their other connections and the ECO aims at the base's 5 ps.

4. Checks of this run
=====================

``make own-checks`` on build 2 also failed ``pin-check-bad``: its routed
case moved a pin only if the DEF placed it as PLACED, and the 1.0 GHz tops
place their pins as FIXED (commit c41c28a). The flat timing and clock report
checks need sign-off's extraction and were not run on these builds. Sign-off's
DRC (``--only drc``) on build 2's base, whose grid and second M6 straps are
build 6's, passed: the deck ran on 360 of the die's 1,800 windows, and its
165,684 markers lie in the 14 rules that stock blocks break too.
