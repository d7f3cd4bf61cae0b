..
   ==========================================================================
   R004_top_placement.rst  first placement of the top
   ==========================================================================

===============================
R004 First placement of the top
===============================

The top was placed from commit d0d36bd with a stand-in lane view made from the
lane's floorplan (inputs needed by 667 ps, outputs valid 778 ps after the
clock). The die is 600.0 x 302.4 um with 51.9% starting utilization and
plain channels of 11.66 um.

Placed setup at the slow corner failed by far:

=====================  ==========
Path group             WNS (ps)
=====================  ==========
into lanes             -299.9
out of lanes           -367.1
top only               -242.8
=====================  ==========

The paths showed three structures in the RTL. Lane ``part_valid`` drove the
segment store's pins and the maxima enables through about 20 cells with no
register first. ``result_ready`` reached the lanes' ``part_ready`` through
the normalizer stall and the merge unit. The router's outputs left about 20
cells after its registers, about 730 ps, before the wire to the far lanes.
The normalizer's 32 x 16 multiplies missed by 243 ps in one stage.

Global routing showed 45 tracks of overflow, 32 of them at the lanes' north
edges where the partial bus enters the north band. Those paths are the
subject of R005.
