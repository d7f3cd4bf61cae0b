..
   ==========================================================================
   R006_lane_signoff.rst  first whole sign-off run of the lane
   ==========================================================================

=========================================
R006 First whole sign-off run of the lane
=========================================

The lane was taken from placement through the clock tree, routing, fill and
GDS (commit 35e764e) and signed off whole with ``--record``. The verdict was
SIGNOFF FAIL: 25 checks passed, and slack and gate simulation failed.

==========  ==========  ================  ==============
Mode        Corner      Setup WNS (ps)    Hold WNS (ps)
==========  ==========  ================  ==============
func        SS          -4.5              +16.9
func        TT          +59.0             +11.6
func        FF          +92.1             +3.3
shift       SS          +1864             +16.9
shift       FF          +1961             +3.3
==========  ==========  ================  ==============

The report's lines:

::

    FAIL  slack   35 of 36 items passed
          fail setup/func/SS: -0.004488 ns, beat_data[422] to
          u_input.port_data[422]; 14 of 17137 endpoints miss, by 0.01518 ns in all
    FAIL  gatesim 0 of 2 items passed
          fail synth/test=workload: esu_router.sv:718: Assertion failed

The setup misses are 14 port registers behind ``beat_data`` whose wire
carries both the fast-corner hold padding and the slow-corner setup. At a
900 ps input budget neither closed; the budget was set to 880 ps, which
leaves these 14 endpoints 4.5 ps short. The next step is to move the port
registers closer to their pins or give the top 20 ps more of the cycle.

The gate-level failure came from the testbench's random start state: the
router's assertion fired before the synchronized reset had acted. The RTL
assertions are now armed only after four cycles of reset (commit 71b6fae),
and the lane's gate simulation then passed from every start state
(``--only gatesim``, 2 of 2 items). Routing left no overflow and no router
violations; DRC, LVS, IR drop (0.26% against 1.0%), clocks and electrical
passed. Power on the sustained workload is 49.6 mW, of which 22.6 mW is the
three SRAMs' own figure. SLVT cells are 13.6% of the cells.
