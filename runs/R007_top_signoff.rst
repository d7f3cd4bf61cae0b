..
   ==========================================================================
   R007_top_signoff.rst  first whole sign-off run of the top
   ==========================================================================

=======================================
R007 First whole sign-off run of the top
=======================================

The top was routed with the lanes' routed views (commit e1010f8): the lanes
stay on the clock root, so the tree reaches their pins earlier by the
insertion delay their views state, and the SRAM clock pins hang on ungated
register leaves. The reset pins' paths to the ready and valid outputs were
given ``-ignore_clock_latency`` bounds, which removed a -380 ps reading after
the tree. The routed top has no overflow and no router violations.

The first whole run stopped inside its DRC step, so it wrote no verdict.
The checks that had finished are listed below.

=====================  =========  ===========================================
Check                  Result     Figure
=====================  =========  ===========================================
slack                  fail       hold -4.0 ps at FF on ``edge_data[86]``
ir                     fail       2.43% VDD, 2.39% VSS against 2.0%
gatesim                fail       lane assertion before reset (fixed since)
clocks                 fail       63.0 ps clock-pin slew at TT on 15 pins
levels                 fail       the lane's own run is not PASS
equiv, rtl, lvs        pass
routing, power         pass
=====================  =========  ===========================================

The IR drop peaks at the descriptor queue's SRAM in the north band, where
the M7 feed points assumed every 43.2 um leave the SRAM's M5 grid far from a
source. Denser M5 over the SRAM or a finer feed pitch are the candidates.
The power of the top's own cells and SRAMs is about 34 mW; the lanes draw
their own runs' power in the drop analysis.
