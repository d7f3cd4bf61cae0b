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
edge at the block pin, which the constraints drive with a BUFx4. The
figures below come from ``make clock-report`` on the routed build of run
R017 (commit 5228040, from a clean checkout), with the parasitics that
sign-off extracted at each corner; the release run R018 (commit 9ac2711)
measured the same figures.

==============  =====  ======  ======  ========  =========  ========  =========
Clock           Mode   Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==============  =====  ======  ======  ========  =========  ========  =========
``clk``         func   SS      44,040  538.1     573.7      658.6     120.5
``clk``         func   TT      44,040  379.2     409.9      465.7     86.5
``clk``         func   FF      44,040  289.0     316.7      356.2     67.1
``ring_clk``    func   SS      120     154.8     156.9      159.9     5.1
``ring_clk``    func   TT      120     109.3     110.5      112.0     2.7
``ring_clk``    func   FF      120     83.9      84.5       85.1      1.2
``scan_clk``    shift  SS      44,160  388.2     612.9      710.1     322.0
``scan_clk``    shift  TT      44,160  270.7     437.8      505.1     234.4
``scan_clk``    shift  FF      44,160  204.6     338.3      388.2     183.5
==============  =====  ======  ======  ========  =========  ========  =========

The sinks of ``clk`` at SS divide as follows.

=====================  ======  ========  =========  ========  =========
Sinks                  Count   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====================  ======  ========  =========  ========  =========
top registers          10,396  552.8     577.9      627.8     75.0
lane registers         33,628  548.9     572.4      626.7     77.8
SRAM clock pins        16      538.1     573.2      658.6     120.5
=====================  ======  ========  =========  ========  =========

At every corner the earliest and latest sinks of ``clk`` are SRAM clock pins,
whose arrivals rest on the typical-only fakeram views and are estimates. The
ring node's registers hang from copies of the ring clock mux, which the tree
builder made, hence the short ``ring_clk`` insertion. In shift mode
``scan_clk`` drives both trees, and it reaches the ring node's registers
about 240 ps before the core's at SS, hence the wide skew.

The late revision (section 6) adds three sinks to ``clk`` and three to
``ring_clk``. ``make clock-report-late`` on the same run's late top gave:

==============  =====  ======  ======  ========  =========  ========  =========
Clock           Mode   Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==============  =====  ======  ======  ========  =========  ========  =========
``clk``         func   SS      44,043  538.1     573.8      658.9     120.8
``clk``         func   TT      44,043  379.2     409.9      465.9     86.7
``clk``         func   FF      44,043  289.0     316.7      356.3     67.3
``ring_clk``    func   SS      123     155.6     158.1      161.0     5.4
``ring_clk``    func   TT      123     109.9     111.4      112.8     2.9
``ring_clk``    func   FF      123     84.3      85.2       86.6      2.4
``scan_clk``    shift  SS      44,166  388.1     612.9      710.4     322.3
``scan_clk``    shift  TT      44,166  270.7     437.8      505.3     234.6
``scan_clk``    shift  FF      44,166  204.7     338.3      388.3     183.7
==============  =====  ======  ======  ========  =========  ========  =========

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
mean insertion delay of ``clk`` moves by 0.1 ps at SS and its skew by
0.3 ps (section 2.1, run R017).
