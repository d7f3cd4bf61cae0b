..
   ==========================================================================
   R020_first_gated_run.rst  first whole run of the clock-gated lane
   ==========================================================================

============================================
R020 First whole run of the clock-gated lane
============================================

``make signoff`` ran from a clean clone of commit cd44963, the first commit
with the clock-gated lane, from 08:29 to 10:44. It built all three levels,
signed off the lane and the base top, and was stopped during the late top's
run once the two misses below were found. Its record in
``runs/signoff.csv`` was replaced by the next run's.

=====================  ==================  ==================
Figure                 esu_lane            esu
=====================  ==================  ==================
Verdict                SIGNOFF FAIL        SIGNOFF FAIL
Failed                 rtl, goals          goals (levels open)
Power mW               39.36               210.18
Setup WNS func SS ps   +9.0                +0.5
Hold WNS func FF ps    +4.5                +11.7
Hold WNS shift FF ps   +4.5                +1.7
Die area um2           19,473.5            175,777.1
=====================  ==================  ==================

Both power goals were met on the first try, 39.36 against 43.5 mW and
210.18 against 228.0 mW.

Misses
------

The lane's ``rtl`` check could not read the RTL. The gated registers were
unpacked arrays written from one process per entry, which the check's
reader took as a memory (``$mem_v2``), a cell that no Liberty file holds::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Commit 3eeaeea declares each gated register in its own generate block and
drives the arrays by continuous assignment, as the top's gated banks are
written. The check then passed on that RTL alone, with a note that 376 of
25,936 compare points rest on 20,000 random cycles.

The die-area goals failed as expected, but the pending rows named the goal
(``goals:die_area_um2``) while the failing item is
``goals:die_area_um2/min``, so the command reported both the miss and an
unused row. Commit bf2e27d names the items.

Found in the layout
-------------------

Before this run, the lane's SRAM clock pins were hung on the nearest leaf
buffer of any clock net, and one (``u_odd``) landed behind a clock gate; the
workload then failed on the routed netlist in sign-off's power check.
Commit 57a5341 takes only leaves that buffers alone tie to the clock port.

On the smaller base, the late ECO's first try chained the new ring-domain
register ahead of a core-domain flop without the link's hold padding
(-228 ps in shift at SS) and placed ``cfg_keep_whole`` 260 um from its
loads. Commit 1f65597 chains each new register after a neighbour whose link
stays in its own domain and places ``cfg_keep_whole`` by the split register
that it feeds. After the RTL change of 3eeaeea the base was laid out anew,
and the ECO's hold repair, which aimed 15 ps past zero, padded every base
path below that (1,013 buffers, 1,112 cells added). Commit 0724a39 aims the
patch's hold repair at the base's own worst hold at most, which gave 92
cells added and 2 moved.
