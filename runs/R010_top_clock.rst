..
   ==========================================================================
   R010_top_clock.rst  top whole sign-off after the SRAM clock change
   ==========================================================================

=================================================
R010 Top sign-off after the SRAM clock change
=================================================

The top was rebuilt with each SRAM on a register leaf of its own behind a
BUFx8 beside its clock pin, and with pdngen's single-row V6 arrays removed
(commit 7748e21). The whole sign-off ran with ``--record`` and was stopped
after 16 of its checks, at the electrical check's failure, so that the fix
could go into a new layout without waiting for the DRC step.

::

    FAIL  electrical   11 of 13 items passed, 790 s
          fail slew/func/SS: 24 pins over; worst
          u_merge.g_intake[3].data[215]$_DFF_P_/SE 0.351 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 792 s
    PASS  bench        16 of 16 items passed, 882 s

The 24 pins are scan enable pins of the merge unit's intake registers. Case
analysis holds ``scan_enable`` in both modes, so the routed repair never saw
its tree in the slew check, while sign-off checks every pin. The routed
repair now lifts that case analysis for the slew and capacitance check and
its repair (commit 0c00673), which found 220 misses in its first round
and left the worst SE pin at 186 ps in the layout flow's timing at SS.

The checks that finished before the stop (lock, size, structure, design,
crossings, grid, equivalence, placement, RTL, LVS, coverage, parasitics,
slack, corners and bench) passed. Clocks, IR drop, DRC, gate simulation and
mutants did not run.
