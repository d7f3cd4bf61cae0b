..
   ==========================================================================
   R007_top_signoff.rst  first whole sign-off run of the top
   ==========================================================================

========================================
R007 First whole sign-off run of the top
========================================

The top was routed with the lanes' routed views (commit e1010f8): the lanes
stay on the clock root, so the tree reaches their pins earlier by the
insertion delay their views state, and the SRAM clock pins hang on ungated
register leaves. The reset pins' paths to the ready and valid outputs were
given ``-ignore_clock_latency`` bounds, which removed a -380 ps reading after
the tree. The routed top has no overflow and no router violations.

The first whole run stopped inside its DRC step, so it wrote no verdict.
The checks that had finished are listed below; the second run's figures
replace the first run's IR drop.

=====================  =========  ===========================================
Check                  Result     Figure
=====================  =========  ===========================================
slack                  fail       hold -4.0 ps at FF on ``edge_data[86]``
ir                     fail       12.6% VDD, 12.8% VSS against 2.0%
gatesim                pass       all 22 runs in the second run (first run: lane assertion before reset)
clocks                 fail       63.0 ps clock-pin slew at TT on 15 pins
levels                 fail       the lane's own run is not PASS
equiv, rtl, lvs        pass
routing, power         pass
=====================  =========  ===========================================

The first run's drop peaked at the descriptor queue's SRAM in the north
band, where the M7 feed points assumed every 43.2 um leave the SRAM's M5 grid
far from a source. That run found no passed lane run, so the lanes drew no
current. The second whole run (same layout, after the lane's run was
recorded) gives each lane the 49.6 mW of its own run at its M5 pins, and the
drop rose to the figures below.

::

    OPEN  ir   0 of 2 items passed
          fail drop/VDD: 12.638 % (at most 2), 88.5 mV at u_lane3
          fail drop/VSS: 12.775 % (at most 2), 89.4 mV at u_lane3

About 200 mW of lane current reaches the lanes' M5 pins only through the
top's M6 straps, and the feed points are 43.2 um apart. The grid over the
lanes must be rebuilt with denser M6 and M7 straps and more feed points; the
lanes themselves add 0.26%. The top's own cells and SRAMs draw about 34 mW.
The second run also confirmed the hold miss of 4 ps and the clock-pin slew of
63 ps, and passed gate simulation of every bench run on both netlists,
routing, sdc, exceptions, constrained, macros and power.
