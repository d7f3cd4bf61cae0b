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

2.1 Insertion delay and skew
----------------------------

The chip balances its own tree against the insertion delay at ``clk`` given
here. The sinks are the registers of the top and of the four lanes and the
clock pins of all 16 SRAMs. The arrival at each sink is taken midway between
its early and late arrival under the 5% derates, and counts from the clock
edge at the block pin, which the constraints drive with a BUFx4. The figures
below come from ``make clock-report`` on the routed build of run R014
(commit 48b03bc, both levels on their exact outlines), with the parasitics
that sign-off extracted at each corner.

==============  =====  ======  ======  ========  =========  ========  =========
Clock           Mode   Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==============  =====  ======  ======  ========  =========  ========  =========
``clk``         func   SS      44,040  536.9     572.5      658.3     121.4
``clk``         func   TT      44,040  378.6     409.0      466.3     87.7
``clk``         func   FF      44,040  288.7     316.0      357.3     68.6
``ring_clk``    func   SS      120     154.2     156.0      158.6     4.4
``ring_clk``    func   TT      120     109.1     110.0      111.3     2.2
``ring_clk``    func   FF      120     83.6      84.2       85.1      1.5
``scan_clk``    shift  SS      44,160  469.1     687.4      823.5     354.4
``scan_clk``    shift  TT      44,160  320.4     481.3      572.1     251.7
``scan_clk``    shift  FF      44,160  237.5     364.7      429.5     192.0
==============  =====  ======  ======  ========  =========  ========  =========

The sinks of ``clk`` at SS divide as follows.

=====================  ======  ========  =========  ========  =========
Sinks                  Count   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====================  ======  ========  =========  ========  =========
top registers          10,396  551.0     576.2      626.6     75.6
lane registers         33,628  547.8     571.3      624.2     76.4
SRAM clock pins        16      536.9     572.0      658.3     121.4
=====================  ======  ========  =========  ========  =========

At every corner the earliest and latest sinks of ``clk`` are SRAM clock pins,
whose arrivals rest on the typical-only fakeram views and are estimates. The
ring node's registers hang from copies of the ring clock mux, which the tree
builder made, hence the short ``ring_clk`` insertion. In shift mode
``scan_clk`` drives both trees, and it reaches the ring node's registers
about 260 ps before the core's at SS, hence the wide skew.

3. Port timing
==============

The budgets below count from the clock arrival at one reference register of
the top. It is the top's own register whose arrival lies nearest the mean
arrival over the top's own registers at the corner, and the lanes' registers
take no part in that mean. Sign-off of the top and the flat timing check of
both levels pick the reference by this rule. The chip's clock tree must
therefore deliver ``clk`` to the block pin with the insertion delay that the
block's Liberty view states.

=============================  =================  ==================
Ports                          Input budget       Output budget
=============================  =================  ==================
``edge_*``                     722 ps             722 ps
``node_*``, ``result_*``       500 ps             444 ps
``ring_*``                     2.5 ns             2.5 ns
every port in shift mode       5 ns               5 ns
=============================  =================  ==================

Every port other than the clocks is registered inside the block, except for
the three pins in the table below. The reset pins also gate the ready and
valid outputs behind their registers. ``result_ready`` keeps the north
edge's 500 ps input budget against the reference register, with a minimum
of 0. The reset pins have no port budget in the limits of the top. Each is
bounded by a maximum delay from the pin that ignores clock latency, with an
input delay of 0 from the clock edge at the pin, and its hold check is cut.
The output delay of a gated output is taken from that bound, which leaves
the block the remainder.

================  ======================================================  ==========================================
Pin               Internal path                                           Budget in functional mode
================  ======================================================  ==========================================
``result_ready``  result stall: enables of the normalizer's stages and    500 ps input delay from the reference
                  their clock gates, ``free_valid``, and through
                  ``norm_ready`` the merge engine's stall and the
                  intake's direct take
``rst_n``         gates of ``edge_ready``, ``node_ready`` and             1111 ps to the synchronizer, 389 ps to
                  ``result_valid``, and the first stage of the core       ``edge_ready``, 667 ps to ``node_ready``
                  reset synchronizer                                      and ``result_valid``
``ring_rst_n``    gate of ``ring_out_valid`` and the first stage of the   5 ns to the synchronizer, 2.5 ns to
                  ring reset synchronizer                                 ``ring_out_valid``
================  ======================================================  ==========================================

In shift mode both reset pins are bounded by 10 ns, and the 5 ns output
delay leaves 5 ns to the gated outputs.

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

6. Late revision
================

The late revision (specification, section 8) is the base's routed top with
the whole-node rule patched in. It has the same ports, pins, outline, lanes,
SRAMs, clock tree and grid, and the same Liberty boundary, so the chip takes
it with the same views and the same feed points. The rule is off after
reset. The only change that the chip can see is on the register ring:
``SETTINGS`` bit 4 (``keep_whole``) is writable, and ``SETTINGS`` and
``APPLIED`` read it back at bit 4, where the base reads 0. With the bit at 0
every port behaves as in the base, cycle for cycle.

The six registers of the change join existing leaves of their own clocks and
existing scan chains, so that the chains are one or two flops longer. The
insertion delay and skew of section 2.1 hold for both revisions.
