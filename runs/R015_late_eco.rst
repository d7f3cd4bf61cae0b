..
   ==========================================================================
   R015_late_eco.rst  late change patched into the routed top
   ==========================================================================

====================================
R015 Late change on the routed top
====================================

The late revision (specification section 8) was made by ``make eco-late`` at
commit 140d069 on the base's routed top of commit 48b03bc. The stage
(``flow/esu_late/eco.tcl``) reads the base's final database, adds the six
registers of the change and the 58 gates that synthesis gives for
``flow/esu_late/late_patch.sv``, and ties the gates to named register pins,
to the nets behind the repair buffers on the assignment registers' D pins
and to the ring ports. The lane choice's split output is taken over by the
new gate, and the D pins of ``hold_assign`` and ``ring_out_flit[4]`` by their
new next-state logic. The six gates that lost their loads are removed.

Each new register joins the nearest leaf of its own clock and the scan chain
behind its nearest scan flop. The new cells start at the median of the cells
they connect and are legalized with every other cell locked. The touched nets
are routed again, and one round of repair on extracted wires followed,
because the gates tap nets that the base had sized for their old loads.

The first route read -338.2 ps at SS on the path from the descriptor
prefetch through the degree compare into ``tags_free``, with 72 slew and
capacitance misses on the newly loaded degree nets. The repair round closed
it:

=======================  ==============  ============
Figure                   Before repair   After repair
=======================  ==============  ============
Setup at SS, func (ps)   -338.2          +3.6
Hold at FF, func (ps)    +12.7           +14.5
Hold at FF, shift (ps)   --              +9.6
Slew and cap. misses     72              0
Cells added              64              91
Cells moved              0               2
Cells removed            6               6
=======================  ==============  ============

The figures are the layout's own timing on its extracted wires
(``build/esu_late/6_final.*.figures``); the stage counts its cells against
the base's placement. The routed late netlist is proved equal to the late
RTL's synthesized netlist register by register (``make equiv-late``), and a
copy with one patch gate changed from XNOR to XOR is found different
(``make equiv-late-bad``). The grid and the lanes' and SRAMs' places equal
the base's (``make frozen-late``), and the scan shift check runs through all
16 chains of the late revision with 1,251 capture flops held to their scan
inputs (``make scan-check-late``).

Sign-off's logic group on this late top (``--only
frozen,equiv,structure,crossings,goals``) passed frozen (6 of 6), equiv,
structure and crossings, with 93 cells added and moved against the goal of
300. Its timing group passed slack, electrical, clocks and sdc, and failed
constrained and exceptions on the shift-mode hold cut that R014 describes.

The base was then rebuilt without that cut (commit 2bf12a2), and the stage
ran again on it. Its first run there read hold -146.9 ps at FF in shift: a
new flop had gone in at the next flop's SI pin, behind the delay cells of a
link between the ring and core trees. Since commit dafde6e a new flop goes
in at the first load of its neighbour's QN net, so the link keeps its
padding. That run gave:

=======================  ============
Figure                   Late top
=======================  ============
Setup at SS, func (ps)   +4.9
Hold at FF, func (ps)    +6.8
Hold at FF, shift (ps)   +5.5
Cells added              104
Cells moved              10
Cells removed            6
=======================  ============

It is proved equivalent to the late RTL's synthesized netlist as before.
The whole sign-off of ``esu_late`` was not run in this record.
