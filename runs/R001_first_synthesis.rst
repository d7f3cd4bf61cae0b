..
   ==========================================================================
   R001_first_synthesis.rst  first synthesis of both levels
   ==========================================================================

===================================
R001 First synthesis of both levels
===================================

Both levels were synthesized at full size with the 1.111 ns clock from
commit 7f72f3b, the lane with ``FEATURE_COLUMNS`` = 8 and the top with the
lanes as black boxes.

=========  ========  ========  =========  ==========
Level      Planned   Cells     Registers  Ceiling
=========  ========  ========  =========  ==========
esu_lane   24,000    42,914    8,407      72,000
esu        17,000    53,881    9,630      51,000
=========  ========  ========  =========  ==========

The top was over its ceiling. Of its 9,630 registers, 9,372 were load-enable
registers, each with its own multiplexer (10,343 AO32 cells), and 5,558 sat
in the merge unit (1,536 bits of node ids, 1,184 of intake registers and 512
of segment maxima). Synthesis inferred no clock gates for them, so 225 gates
were instantiated through ``esu_clock_gate`` (commit febc92f).

=========  ========  ========
Level      Before    After
=========  ========  ========
esu        53,881    38,486
=========  ========  ========

The port traces of the sustained workload matched the baseline RTL line for
line after the change. The specification now takes 43,000 and 45,000 cells as
the planned sizes. The lane was left without clock gates, because it is far
under its ceiling.
