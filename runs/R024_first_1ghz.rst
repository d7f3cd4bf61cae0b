..
   ==========================================================================
   R024_first_1ghz.rst  first synthesis and layout at 1.0 GHz
   ==========================================================================

=======================================================
R024 First synthesis, placement and routing at 1.0 GHz
=======================================================

Release 1.1's RTL and flow were run at a ``clk`` period of 1.000 ns, with
the constraints of commit 986f1d2: every budget that follows the core
clock written from the period (specification, section 6.1), the lane's
beat inputs still keeping 251 ps. ``make final-lane views-lane`` and ``make
final-esu final-late`` built the lane, the base top and the late top to GDS
in about 12 minutes. The worst paths by class come from
``scripts/path_groups.tcl`` on each routed level at SS, with scan flops,
clock gates, the 5% derates and the locked uncertainty in, on the router's
extraction, sorted by ``scripts/path_groups.py``. The lane's sign-off
figures come from ``signoff run signoff/esu_lane.toml --only power,timing``
on the same layout. Every slack on an SRAM path and every power figure rests
on the fakeram views and is an estimate.

Cells and timing before repair
------------------------------

==================  =====================  =====================
Figure              esu_lane               esu
==================  =====================  =====================
Synthesized cells   40,710 (R023: 39,994)  46,233 (R023: 46,175)
Registers           8,426                  10,516
Placed WNS, SS      -46.3 ps               +3.5 ps
Placed TNS, SS      -440.2 ps              0
Placed hold, FF     +27.7 ps               +30.7 ps
Routed cells        53,971                 --
SLVT share, routed  12.4%                  --
==================  =====================  =====================

Placed timing uses ideal clocks and wires estimated from placement. Both
levels lie within 5% of the period before any repair, so no long path
called for RTL work. The top has 4,767 cells left under its ceiling of
51,000.

Worst setup slack by class, routed, SS
---------------------------------------

================================  ==========  ========================================================================
Class                             Slack (ps)  Worst path
================================  ==========  ========================================================================
Lane beat and settings inputs     +2.6        ``beat_data[386]`` to ``u_input.port_data[386]``
Lane scan inputs (func mode)      +2.4        ``scan_in[1]`` to ``u_input.port_node[28]`` SI
Lane staging store entries        +48.7       ``u_input.booth_two[0][1]`` to ``u_input.g_entry[11].entry_body[134]``
Lane accumulate loop              +70.0       ``u_accum.first[2]`` to ``u_accum.feature_sum[2][29]``
Lane other registers              +31.7       ``u_scale.input_descriptor[9]`` to ``u_scale.stage1_sum[4][7]``
Lane outputs                      +72.1       ``u_scale.taken`` to ``credit_taken``
Top south inputs                  +0.3        ``edge_valid`` to ``u_ingress.load_entry[0]``
Top ``result_ready``              +150.8      ``result_ready`` to ``u_merge.u_buffer_gate`` enable
Top north inputs                  +111.1      ``node_valid`` to ``u_balancer.u_desc_queue.write_index[9]``
Top registers                     +87.4       ``u_router.g_record[1].position[21]`` to ``u_router.ready_credit[3][2]``
Top to lane, beat pins            +462.5      ``u_ingress.data_select`` to ``u_lane3/beat_data[584]``
Top to lane, all pins             +356.9      ``u_merge.write_first[2]`` to ``u_lane2/part_ready``
Lane to top                       +464.1      ``u_lane1/part_data[233]`` to ``u_merge.g_intake[1].data[233]``
Settings apply (``hold_assign``)  +471.3      ``u_settings.captured_word[3]`` to ``u_settings.hold_assign``
================================  ==========  ========================================================================

The shift mode met setup by more than 4 ns and hold by 30.7 ps after
placement. The lane's own sign-off on this layout read setup at SS -5.5 ps,
on ``beat_data[571]`` alone, and hold +9.0 ps, and power 41.991 mW against
the lane's design target of 42.5 mW and the goal of 43.5 mW.

The late top, rebuilt by the ECO stage on this base, read -964.5 ps in its
first round and ended at +12.3 ps with 153 cells added and 251 moved, 404
against the limit of 300.

What the run showed
-------------------

- The released flow derives each outline from the synthesized area. At
  1.0 ns the lane's die grew to 114.480 x 171.720 um and the top's to
  595.620 x 297.810 um, and the pin placer moved 970 of the top's 974 pins.
  The drop-in needs release 1.1's outlines and pins, so commit f632b03
  keeps both outlines and places the top's pins from the list written from
  the 1.1 layout.
- The plan's deficits of the lane's internal paths (-80 ps) and its
  accumulate loop (-49 ps) did not appear. Synthesis at 1.0 ns and the
  repairs behind the tree close them with 12.4% SLVT, so the lane's RTL
  stays as released.
- The lane's beat inputs are the lane's worst class. Their 251 ps hold the
  port registers' hold padding and setup, while the top's side of the same
  paths had over 450 ps to spare on the lane's views. The lane now counts
  on a minimum input delay of 40 ps (specification, section 6.1) and keeps
  40% of the period.
- The south inputs are the top's worst class. Their registers sit behind
  the ingress entries' clock gates, 54 ps after the mean register arrival
  at FF, and the hold repair pads each beat pin with about 90 ps of delay
  cells at FF, some 220 ps at SS.
- The late patch needed more than 300 cells on this base.
