..
   ==========================================================================
   R009_top_grid.rst  top whole sign-off with the new grid, stopped in DRC
   ==========================================================================

===================================================
R009 Top sign-off with the new grid, stopped in DRC
===================================================

The top was rebuilt on the lane of run R008 with three changes (commit
1e13c84): M6 and M7 straps every 2.7 um over the lanes and M6 every 2.7 um
and M7 every 5.4 um over the SRAMs, feed points wherever an M8 row every
21.6 um meets an M7 strap (written by ``scripts/feed_points.py``), a clock
tree built for 45 ps of slew, and hold repair on extracted wires aiming 15 ps
past zero in the functional mode. The whole sign-off ran with ``--record``
and was stopped after 57 minutes, while its DRC step had checked 143 of its
379 windows, because its clock failures already called for a new layout.

Cause and fix of the drop
=========================

The drop analysis feeds each lane's whole current (about 70 mA) into one
node of each of its 21 M5 pins, at the lane's mid-height. With only the
core's M6 straps every 10.8 um and M7 straps every 21.6 um above the lane,
run R007 read 12.6%. The grid was judged on R007's routed layout with the
command's own analysis script, the grid rebuilt and the load unchanged:

==============================================  ==========  ============
Grid over the lanes and SRAMs                   Feed rows   Worst drop
==============================================  ==========  ============
core straps only (R007)                         43.2 um     12.64%
lane M6 2.7 um, M7 2.7 um x 1.0 um              43.2 um     1.93%
lane M6 2.7 um, M7 2.7 um x 0.544 um            21.6 um     1.60%
lane M6 1.35 um, M7 2.7 um x 0.544 um           21.6 um     1.48%
==============================================  ==========  ============

The third row was taken, because it keeps the M6 and M7 widths that pass the
deck and leaves half of M7 and three quarters of M6 over a lane to signals.
R009 then read 1.66% on VDD and 1.55% on VSS, against 2.0%.

Report lines
============

::

    PASS  slack        36 of 36 items passed, 671 s
    PASS  ir           2 of 2 items passed, 2302 s
    PASS  gatesim      22 of 22 items passed, 2517 s
    PASS  mutants      2 of 2 items passed, 3442 s
    FAIL  clocks       10 of 13 items passed, 2207 s
          fail port_skew/func/SS/clk: 0.082495 ns (at most 0.05555),
          u_balancer.u_desc_queue.write_index[2]; 5 of 1881 port registers over
          fail slew/func/TT: 155.16 ps (at most 60),
          u_balancer.u_desc_queue.read_index[6]; 20 of 10512 pins over

Every other check that finished passed. The two descriptor queue SRAMs had
both been hung on one BUFx4 register leaf, whose slew then reached 155 ps.
Each SRAM now takes a leaf of its own and a BUFx8 beside its clock pin
(commit 7748e21), which brought the worst clock-pin slew to 37 ps
in the layout flow's own timing.

The DRC windows that finished held markers of rules outside the deck's stock
list: 40 under V6.S.1-2-3, all at pdngen's single-row V6 arrays beside the
main arrays of M6 and M7 crossings near the lane and SRAM grids, which are
now removed, and others in the kit's cells and at the 64x256 SRAMs (M4.W.5,
GCUT.AUX.1, ACTIVE.AUX.1, V1.M2.EN.2, M2.A.1, M5.W.5). Whether the command
counts the latter was not seen, because the run did not reach its verdict.
