..
   ==========================================================================
   integration.rst  notes for chip integration
   ==========================================================================

==============================
Perdita-ESU integration notes
==============================

1. Block
========

``esu`` is a hardened block with one instance per HBM3E channel. It holds
four instances of the lane partition ``esu_lane`` and four SRAM macros of its
own. The hand-off views are built by ``make handoff`` into ``build/handoff``:
GDS, LEF, Liberty for the slow, typical and fast corners, the routed netlist,
SPEF and the constraints of both modes.

2. Clocks and resets
====================

The clocks are listed below. They are asynchronous to each other, and the
block contains every synchronizer that their crossings need.

=============  ========  ============================================================
Port           Period    Source at the chip
=============  ========  ============================================================
``clk``        1.111 ns  the channel's pin rate divided by eight
``ring_clk``   5.0 ns    the register ring's clock
``scan_clk``   10.0 ns   the test controller, used while ``scan_mode`` is 1
=============  ========  ============================================================

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. Their
minimum lengths are 8 ``clk`` and 4 ``ring_clk`` cycles (specification,
section 6.2). Both ready outputs, ``result_valid`` and ``ring_out_valid`` fall
combinationally with their reset pin, so the chip must not expect a transfer
in the cycle in which it asserts a reset.

3. Port timing
==============

Every port is registered inside the block. The budgets below count from the
clock arrival at one reference register of the top. It is the top's own
register whose arrival lies nearest the mean arrival over the top's own
registers at the corner, and the lanes' registers take no part in that mean.
Sign-off of the top and the flat timing check of both levels pick the
reference by this rule. The chip's clock tree must therefore deliver ``clk``
to the block pin with the insertion delay that the block's Liberty view
states.

=============================  =================  ==================
Ports                          Input budget       Output budget
=============================  =================  ==================
``edge_*``                     722 ps             722 ps
``node_*``, ``result_*``       500 ps             444 ps
``ring_*``                     2.5 ns             2.5 ns
every port in shift mode       5 ns               5 ns
=============================  =================  ==================

4. Placement at the chip
========================

The south edge faces the gather engine's PHY FIFO, which drives the 608-bit
beat. The north edge faces the descriptor source and the result sink, and the
west edge the register ring. Signals use M1 to M7. The chip's M8 straps must
cross the block every 21.6 um from y = 22.68 um, so that they meet the
block's M7 straps at the feed points named in the power section of the
specification, because the block's drop budget assumes them.

5. Test
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
each through a segment of top registers and one chain of one lane. Chains
shift on ``scan_clk`` with ``scan_mode`` and ``scan_enable`` at 1. Every clock
gate opens while ``scan_enable`` is 1.
