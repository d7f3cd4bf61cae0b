..
   ==========================================================================
   R005_top_restructured.rst  top placement after the RTL restructuring
   ==========================================================================

==================================================
R005 Top placement after the timing restructuring
==================================================

The merge unit now registers every lane partial port before any decision and
decides store writes a cycle later from registers, ``part_ready`` comes from
registers, the normalizer forms its products in carry-save form in stage 2
and adds and rounds in stage 3, and the router computes its slot map a cycle
ahead (commits 66f442f and dfaf85f). Port traces on the sustained workload
still match the baseline RTL, and the bench figures are unchanged
(3.9982 edges a cycle, unsplit latency 19).

=====================  ============  ============
Path group             R004 (ps)     R005 (ps)
=====================  ============  ============
worst slack            -367.1        -96.0
total negative slack   -407,283      -417.7
into lanes             -299.9        -96.0
out of lanes           -367.1        -35.0
top only               -242.8        -12.0
=====================  ============  ============

The remaining worst path is ``cfg_leaky_slope`` from the settings unit into
the far lanes. ``result_ready`` still reaches the normalizer and merge stall
logic combinationally: a registered ready with a skid entry changed the port
trace at the first stall, so it was not taken. Its paths have 44 to 70 ps of
slack after placement.
