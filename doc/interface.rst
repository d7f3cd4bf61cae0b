..
   ==========================================================================
   interface.rst  ports, registers and ordering rules
   ==========================================================================

===========================
Perdita-ESU interface
===========================

1. Top-level ports
==================

Every port is registered at the pin except ``result_ready`` and the two
reset pins. ``result_ready`` drives the stall of the result register and the
normalizer directly. A pin register with a skid entry would move a result by
one cycle after a stall, which the port behavior of the first complete RTL
does not allow. Each reset pin feeds its synchronizer and also gates its
domain's ready and valid outputs behind their registers. Input and output
budgets count from the clock arrival at a reference register of the top. The
integration notes (section 3) define that register and give the bounds of
the three exceptions.

1.1 South edge
--------------

The edge beat port uses a valid and ready handshake on ``clk``. A beat is
accepted at a rising edge of ``clk`` with ``edge_valid`` and ``edge_ready``
both high.

====================  =====  =====  ================================================
Port                  Dir    Width  Description
====================  =====  =====  ================================================
``clk``               in     1      core clock, 1.000 ns
``rst_n``             in     1      core reset, active low, asynchronous to ``clk``
``edge_valid``        in     1      beat valid
``edge_data``         in     608    four slots of 152 bits, slot k at [152k+151:152k]
``edge_ready``        out    1      registered; forced low while ``rst_n`` is low
``scan_clk``          in     1      scan shift clock, 10 ns
``scan_mode``         in     1      1 selects ``scan_clk`` for both clock trees
``scan_enable``       in     1      1 shifts the chains
``scan_in``           in     16     chain inputs
``scan_out``          out    16     chain outputs
====================  =====  =====  ================================================

Each slot holds the fields below.

==========  =====  =================================================
Bits        Width  Field
==========  =====  =================================================
[127:0]     128    feature row, eight BF16, column j at [16j+15:16j]
[143:128]   16     source score, BF16
[144]       1      slot valid
[145]       1      last edge of its node
[151:146]   6      node sequence check (low bits of the descriptor number)
==========  =====  =================================================

1.2 North edge
--------------

====================  =====  =====  ================================================
Port                  Dir    Width  Description
====================  =====  =====  ================================================
``node_valid``        in     1      descriptor valid
``node_desc``         in     64     [23:0] node id, [47:24] degree, [63:48] destination score (BF16)
``node_ready``        out    1      registered; forced low while ``rst_n`` is low
``result_valid``      out    1      registered; forced low while ``rst_n`` is low
``result_data``       out    152    [23:0] node id, column j at [16j+39:16j+24] (BF16)
``result_ready``      in     1      result taken when high with ``result_valid``
====================  =====  =====  ================================================

``result_data`` is held while ``result_valid`` is high and ``result_ready`` is
low.

1.3 West edge
-------------

====================  =====  =====  ================================================
Port                  Dir    Width  Description
====================  =====  =====  ================================================
``ring_clk``          in     1      ring clock, 5.0 ns
``ring_rst_n``        in     1      ring reset, active low
``ring_node_id``      in     5      strap, this stop's ring address
``ring_in_valid``     in     1      flit valid
``ring_in_flit``      in     48     flit
``ring_out_valid``    out    1      registered; forced low while ``ring_rst_n`` is low
``ring_out_flit``     out    48     flit
====================  =====  =====  ================================================

A flit holds the fields below.

==========  =====  ==================================
Bits        Width  Field
==========  =====  ==================================
[31:0]      32     data
[40:32]     9      register address
[45:41]     5      ring node
[46]        1      response
[47]        1      write
==========  =====  ==================================

Each ``ring_clk`` cycle the ring node registers the incoming flit. A valid
request (response = 0) whose node field equals ``ring_node_id`` is consumed: a
write updates the register and leaves as a response with the written data; a
read leaves as a response with the register's value. Either response keeps the
write bit, node and address of the request. Every other valid flit is passed on
unchanged. The output follows the input by exactly one ``ring_clk`` cycle.
The ring node leaves reset two ``ring_clk`` cycles after ``ring_rst_n`` rises,
because the pin passes a two-stage synchronizer. Flits that arrive while
``ring_rst_n`` is low or in those two cycles are dropped, and the first flit
that is served is the one registered at the third rising edge after release.

2. Registers
============

The ring registers are listed below. Addresses not listed read as 0 and
ignore writes.

=========  ============  ====  ============================================  ==========
Address    Name          Type  Fields                                        Reset
=========  ============  ====  ============================================  ==========
0x000      ``SETTINGS``  RW    [3:0] split threshold T, [31:16] leaky slope   0x33330008
0x001      ``STATUS``    RO    [0] seq_mismatch, [1] last_mismatch,          0
                               [2] core_ready
0x002      ``APPLIED``   RO    the settings word in force in the core        0
=========  ============  ====  ============================================  ==========

``SETTINGS.T`` written below 4 reads and applies as 4, above 8 as 8. Other
bits of ``SETTINGS`` read as 0. The response to a write carries the data of the
request as sent, before clamping. The slope is unsigned with 16 fraction bits.
``STATUS`` and ``APPLIED`` are copies that cross from the core and can lag it
by one status exchange (about 20 ``ring_clk`` cycles). ``seq_mismatch`` and
``last_mismatch`` are sticky until a core reset. ``core_ready`` is 1 once the
core has left reset and applied its first settings word; ``APPLIED`` is 0
until then. The status exchange goes on while ``rst_n`` is low, so from one
exchange after ``rst_n`` falls both registers read 0 until the core has
applied its first word.

With the core idle, a read of ``APPLIED`` returns a written word when the ring
node registers it 18 or more ``ring_clk`` cycles after the write. The settings
exchange in progress ends within 6 cycles, the core applies the next word
within 3 more, and the status exchange in progress and the next one take up
to 9 more. The bound holds for ``clk`` periods up to 1.111 ns.

Late revision. The late revision adds the register bits below and changes
no port. The table above stays true of the base revision.

=========  ============  ====  ============================================  ==========
Address    Name          Type  Added field                                   Reset
=========  ============  ====  ============================================  ==========
0x000      ``SETTINGS``  RW    [4] keep_whole, whole-node rule enable        0x33330008
0x002      ``APPLIED``   RO    [4] keep_whole in force in the core           0
=========  ============  ====  ============================================  ==========

In the late revision bits 15:5 of ``SETTINGS`` read as 0. Section 8 of the
specification gives the rule and the bit's behavior on each reset.

3. Lane ports
=============

Each lane's ports are registered inside the lane. The router drives the same
``beat_data`` and ``beat_node`` to every lane and a separate ``beat_mask``.

=======================  =====  =====  ===============================================
Port                     Dir    Width  Description
=======================  =====  =====  ===============================================
``clk``                  in     1      core clock (or ``scan_clk`` through the top's mux)
``rst_n``                in     1      synchronized core reset, active low
``beat_data``            in     608    the beat, as on ``edge_data``
``beat_node``            in     96     per slot k at [24k+23:24k]: [15:0] destination
                                       score, [21:16] node tag, [22] split, [23] last
                                       edge of node, set only in the cycle in which
                                       the slot is forwarded to a lane
``beat_mask``            in     4      slots for this lane in this cycle
``cfg_leaky_slope``      in     16     slope, changes only while no edge is scored
``part_valid``           out    1      partial valid
``part_ready``           in     1      partial taken when high with ``part_valid``
``part_tag``             out    6      segment store entry: tag, plus k for slot k of a split node
``part_split``           out    1      partial of a split node
``part_data``            out    296    [7:0] maximum M, accumulator i at [32i+39:32i+8]
``credit_taken``         out    1      one pulse per edge entering the scale stages
``scan_enable``          in     1      chain shift
``scan_in``              in     4      chain inputs
``scan_out``             out    4      chain outputs
=======================  =====  =====  ===============================================

Accumulator 8 is the weight sum. A slot in ``beat_mask`` is always a valid slot
of an assigned node. A lane receives at most one slot of a given split node in
one beat (its own slot position).

4. Ordering and simultaneous requests
=====================================

==================================================  ==========================================================
Case                                                Outcome
==================================================  ==========================================================
Ring write to ``SETTINGS`` while a word crosses     the exchange in flight carries the old or the new word; the
                                                    next exchange carries the new one; the core applies the
                                                    last word it captures
Ring read of ``APPLIED`` just after a write         may return the previous word until the core has applied the
                                                    new one and the status exchange has completed
Edges before their descriptor                       the beat waits in the ingress buffer; ``edge_ready`` falls
                                                    when both entries are occupied
Beat holding edges of assigned and unassigned       the slots of assigned nodes are forwarded; the rest wait in
nodes                                               the buffer for their nodes' assignment
More edges than the degrees announce                the surplus slots open the next nodes; the flags in
                                                    ``STATUS`` record the mismatch
``result_ready`` low                                results wait in order; the segment store fills, tags run out,
                                                    and the node and edge ports stop in turn
``rst_n`` low in mid-traffic                        every transfer in flight is lost; no port accepts until the
                                                    core has left reset and fetched its settings word, so a word
                                                    written during the reset is in force from the first node
``ring_rst_n`` low in mid-traffic                   flits in flight are lost, a ``SETTINGS`` write among them
                                                    included; the core keeps running with its settings and then
                                                    applies the defaults at a node boundary
Both resets together                                as each alone; the core waits for the ring to leave reset
                                                    before it raises its ready outputs
==================================================  ==========================================================
