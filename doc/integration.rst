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
``clk``        1.000 ns  the channel's pin rate divided by eight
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
figures below come from ``make clock-report`` on the routed build of
release run R033 (commit e842d84), with the parasitics that sign-off
extracted at each corner; that build's layouts are byte for byte run
R032's.

==============  =====  ======  ======  ========  =========  ========  =========
Clock           Mode   Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==============  =====  ======  ======  ========  =========  ========  =========
``clk``         func   SS      44,120  575.5     613.3      697.6     122.2
``clk``         func   TT      44,120  412.2     439.0      500.8     88.6
``clk``         func   FF      44,120  320.1     339.6      389.5     69.4
``ring_clk``    func   SS      120     116.2     117.4      118.7     2.4
``ring_clk``    func   TT      120     81.4      82.5       83.5      2.1
``ring_clk``    func   FF      120     62.4      63.8       64.8      2.3
``scan_clk``    shift  SS      44,240  443.4     651.9      731.1     287.8
``scan_clk``    shift  TT      44,240  306.0     464.9      521.8     215.7
``scan_clk``    shift  FF      44,240  229.1     358.1      403.0     173.9
==============  =====  ======  ======  ========  =========  ========  =========

The sinks of ``clk`` at SS divide as follows.

=====================  ======  ========  =========  ========  =========
Sinks                  Count   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====================  ======  ========  =========  ========  =========
top registers          10,400  606.3     628.8      682.7     76.5
lane registers         33,704  590.0     608.5      661.7     71.7
SRAM clock pins        16      575.5     612.8      697.6     122.2
=====================  ======  ========  =========  ========  =========

At every corner the latest sink of ``clk`` is an SRAM clock pin, whose
arrival rests on the typical-only fakeram views and is an estimate. Each
lane's SRAM clock pins hang on leaves that no clock gate stops. The ring
node's registers hang from copies of the ring clock mux, which the tree
builder made, hence the short ``ring_clk`` insertion. In shift mode
``scan_clk`` drives both trees, and it reaches the ring node's registers
well before the core's, hence the wide skew.

The late revision (section 6) adds three sinks to ``clk`` and three to
``ring_clk``. ``make clock-report-late`` on the same run's late top gave:

==============  =====  ======  ======  ========  =========  ========  =========
Clock           Mode   Corner  Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==============  =====  ======  ======  ========  =========  ========  =========
``clk``         func   SS      44,123  575.5     613.3      697.8     122.3
``clk``         func   TT      44,123  412.2     439.0      500.9     88.7
``clk``         func   FF      44,123  320.1     339.6      389.5     69.4
``ring_clk``    func   SS      123     116.3     118.5      120.8     4.5
``ring_clk``    func   TT      123     81.5      83.2       84.9      3.4
``ring_clk``    func   FF      123     62.5      64.4       66.1      3.6
``scan_clk``    shift  SS      44,246  443.4     651.9      731.2     287.8
``scan_clk``    shift  TT      44,246  306.0     464.9      521.9     215.8
``scan_clk``    shift  FF      44,246  229.1     358.1      403.0     173.9
==============  =====  ======  ======  ========  =========  ========  =========

3. Port timing
==============

The port budgets of the specification (section 6.1) count from the clock
arrival at one reference register of the top in each clock's domain, the
same register at every corner. It is the top's own register whose clock
arrival, midway between its early and late arrival, lies nearest the mean
over the top's own registers at SS, TT and FF together: the register whose
largest distance from its corner's mean over the three corners is least,
ties going to the first name in sort order. The lanes and SRAMs are
macros with their timing views and take no part in the mean, and clock
gates and dividers count as no registers. One register at every corner
is what the chip times against: its paths to and from the block close at
each corner against that register's clock, whose insertion delay the
block's Liberty view states, so the register lies within a fraction of a
picosecond of the mean at each corner rather than at one.

``make references`` evaluates the rule in the layout timer on the routed
top with the parasitics that sign-off extracted at each corner
(``scripts/reference_registers.tcl``) and writes each revision's registers
into both SDCs, from which sign-off, the flat timing check, the routed
repair and the hand-off constraints take them; ``ESU_REVISION`` (``esu``
or ``esu_late``) selects the revision's. ``make reference-check`` fails
where an SDC names another register than the rule picks on the layout
under check. Before the clock tree the budgets count from the clock's edge
at its port. The layout stages ahead of the routed repair, for which no
routed layout exists yet, count from the register nearest the mean in
their own session. The registers of this layout (run R033, as in R032) are below,
with their largest distance from the mean over the three corners in the
base and the late revision.

============  =====  ======================================================  ==========
Clock         Mode   Register (clock pin)                                    Gap (ps)
============  =====  ======================================================  ==========
``clk``       func   ``u_balancer.u_desc_queue.write_index[6]$_DFF_P_/CLK``  0.26, 0.25
``ring_clk``  func   base: ``u_ring_node.ring_out_flit[4]$_DFF_P_/CLK``;     0.03, 0.04
                     late: ``u_ring_node.settings_word[4]$_DFFE_PP_/CLK``
``scan_clk``  shift  ``u_balancer.u_desc_queue.write_index[5]$_DFF_P_/CLK``  0.04, 0.02
============  =====  ======================================================  ==========

Every port other than the clocks is registered inside the block, except for
the three pins below. The reset pins also gate the ready and valid outputs
behind their registers. Each reset pin has an input delay of 0 from the
clock edge at the pin and a maximum delay from the pin that ignores clock
latency, and its hold check is cut. A gated output's own output delay then
leaves the gate the rest of that bound. The bounds at a ``clk`` period of
1.000 ns are given in the table below.

================  ======================================================  ==========================================
Pin               Internal path                                           Bound in functional mode
================  ======================================================  ==========================================
``result_ready``  result stall: enables of the normalizer's stages and    450 ps input delay from the reference
                  their clock gates, ``free_valid``, and through          register's clock, with a minimum of 0
                  ``norm_ready`` the merge engine's stall and the
                  intake's direct take
``rst_n``         gates of ``edge_ready``, ``node_ready`` and             1000 ps to the synchronizer, 350 ps to
                  ``result_valid``, and the first stage of the core       ``edge_ready``, 600 ps to ``node_ready``
                  reset synchronizer                                      and ``result_valid``
``ring_rst_n``    gate of ``ring_out_valid`` and the first stages of the  5 ns to both synchronizers, 2.5 ns to
                  ring reset synchronizers in ``ring_clk`` and ``clk``    ``ring_out_valid``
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
mean insertion delay of ``clk`` stays at 613.2 ps at SS and its skew moves by
0.1 ps (section 2.1, run R030).
