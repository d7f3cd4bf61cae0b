..
   ==========================================================================
   units.rst  unit boundaries inside the top level
   ==========================================================================

=====================
Perdita-ESU top units
=====================

1. Conventions
==============

Every unit runs on ``clk`` and resets synchronously on ``core_rst_n``
(active low, from ``esu_reset``), except ``esu_ring_node``, which runs on
``ring_clk`` with ``ring_rst_n_sync``. Handshakes are valid and ready; a
transfer happens at a clock edge with both high. The signals below connect
the units inside ``esu``. Lane-indexed signals are unpacked arrays ``[4]``.

2. Ingress to router
====================

``esu_ingress`` holds two beats. Its head beat is presented to the router.

==================  =====  =====  ================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ================================================
``head_valid``      out    1      a beat is at the head
``head_data``       out    608    the head beat, unchanged
``head_slots``      out    3      number of packed valid slots, 0 to 4
``head_pop``        in     1      the router has forwarded every slot of the head
``core_ready``      in     1      ``edge_ready`` stays low while this is low
==================  =====  =====  ================================================

3. Balancer to router, merge and settings
=========================================

Assignment records go to the router in descriptor order, degree-0 nodes
excluded. The router holds them in an eight-entry queue and looks at the first
four.

==================  =====  =====  ================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ================================================
``asg_valid``       out    1      record valid
``asg_ready``       in     1      the router's queue has room
``asg_degree``      out    24     degree, at least 1
``asg_score``       out    16     destination score, BF16
``asg_tag``         out    6      the node's first segment store entry
``asg_split``       out    1      split node
``asg_lane``        out    2      lane of a whole node
``asg_seq``         out    6      low bits of the descriptor number
==================  =====  =====  ================================================

Node records go to the merge unit for every node, degree-0 nodes included, in
the same cycle as the node's tag is taken.

==================  =====  =====  ================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ================================================
``node_rec_valid``  out    1      record valid (always accepted)
``node_rec_tag``    out    6      first entry
``node_rec_split``  out    1      split node (four entries)
``node_rec_empty``  out    1      degree-0 node
``node_rec_id``     out    24     node id
==================  =====  =====  ================================================

4. Router outputs
=================

==================  =====  =====  ================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ================================================
``beat_data``       out    608    to every lane; the head beat
``beat_node``       out    96     to every lane; see the lane ports
``beat_mask``       out    4x4    per lane
``fwd_count``       out    4x3    edges forwarded to each lane this cycle
``fwd_split``       out    4x3    of those, edges of split nodes
``end_valid``       out    1      a split node's last edge was forwarded
``end_tag``         out    6      its first entry
``end_mask``        out    4      lanes that received at least one of its edges
``router_idle``     out    1      no assigned node has edges left to forward
``seq_error``       out    1      pulse: a forwarded slot's sequence check differed
``last_error``      out    1      pulse: a forwarded slot's last flag differed
``lane_queued``     in     4x10   queued counts from the balancer
==================  =====  =====  ================================================

5. Merge, normalizer and tag release
====================================

``esu_merge`` takes the lanes' partial ports, the node records and the split
end records, and presents released nodes in order.

==================  =====  =====  ================================================
Signal              Dir    Width  Meaning
==================  =====  =====  ================================================
``norm_valid``      out    1      a node is released
``norm_ready``      in     1      the normalizer takes it
``norm_id``         out    24     node id
``norm_empty``      out    1      degree-0 node
``norm_entries``    out    3      entries to free at delivery, 1 or 4
``norm_sum``        out    288    S[0..8], 32 bits each, S[8] the weight sum
``free_valid``      in     1      from the normalizer: a result was delivered
``free_entries``    in     3      entries freed, 1 or 4
==================  =====  =====  ================================================

The normalizer also sends ``free_valid`` and ``free_entries`` to the
balancer, which advances its tail of free entries.

6. Settings
===========

``esu_settings`` runs on ``clk`` and owns the settings in force.

======================  =====  =====  ============================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ============================================
``cfg_threshold``       out    4      T in force, 4 to 8
``cfg_leaky_slope``     out    16     slope in force, to the four lanes
``hold_assign``         out    1      a new word waits; the balancer stops
``core_ready``          out    1      the first word has been applied
``router_idle``         in     1      from the router
``ring_rst_n_core``     in     1      ``ring_rst_n`` synchronized to ``clk``, from
                                      ``esu_reset``
``seq_error``           in     1      from the router, sticky in ``STATUS``
``last_error``          in     1      from the router, sticky in ``STATUS``
======================  =====  =====  ============================================

The crossing signals between ``esu_ring_node`` and ``esu_settings`` are
``settings_req``, ``settings_word[19:0]`` and ``settings_ack`` for the
settings, and ``status_req``, ``status_word[22:0]`` and ``status_ack`` for the
status. The word holds ``{slope[15:0], T[3:0]}``; the status word holds
``{core_ready, last_mismatch, seq_mismatch, applied[19:0]}``. Each request and
acknowledge passes an ``esu_sync`` in the receiving domain. A word is sampled
only when its synchronized request is seen high.

A new word applies once ``hold_assign`` has been high, ``router_idle`` has
been high, and four more cycles have passed, so that every forwarded edge has
been scored with the old slope.
