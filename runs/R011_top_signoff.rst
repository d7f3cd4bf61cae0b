..
   ==========================================================================
   R011_top_signoff.rst  top whole sign-off, SIGNOFF PASS
   ==========================================================================

=====================================
R011 Top whole sign-off, SIGNOFF PASS
=====================================

The top was rebuilt on the lane of run R008 at commit 0c00673: the grid of
run R009, each SRAM on a register leaf of its own behind a BUFx8, pdngen's
single-row V6 arrays removed, and the routed repair checking the scan enable
tree's slew with its case analysis lifted. The whole sign-off ran with
``--record`` and ended in SIGNOFF PASS: 29 checks passed and five had nothing
to judge. It took 73 minutes, most of them in the DRC deck, which ran on a
fifth of the die's windows as the command draws them.

Timing
======

==========  ==========  ================  ==============
Mode        Corner      Setup WNS (ps)    Hold WNS (ps)
==========  ==========  ================  ==============
func        SS          +0.5              +32.5
func        TT          +102.5            +21.4
func        FF          +157.4            +11.8
shift       SS          +3894             +25.9
shift       TT          +4242             +19.9
shift       FF          +4435             +10.6
==========  ==========  ================  ==============

TNS is 0 in every mode and corner. The lanes are timed by their own views of
run R008. The worst setup end at SS is an input port path into the ingress
register, whose window between the 722 ps input budget and the fast-corner
hold padding is the tightest in the design.

Flat timing of the whole hierarchy (``scripts/flat_timing.tcl``, both
levels' routed netlists and sign-off's extracted parasitics, each lane's
read by path) gave, between registers and across the lanes' edges:

==========  ======  ====================  ===================
Corner      Mode    Setup slack (ps)      Hold slack (ps)
==========  ======  ====================  ===================
SS          func    +43.2                 +29.9
SS          shift   +8932                 +29.9
FF          func    +504.7                +10.9
FF          shift   +9394                 +10.9
==========  ======  ====================  ===================

Its port paths read -6.8 ps of setup at SS (TNS -48.2 ps), because flat the
port budgets count from a mean arrival over the lanes' registers too. They
are reported and not judged there; sign-off at the top judges them.

Other figures
=============

=============================  ==============================================
Figure                         R011
=============================  ==============================================
IR drop, VDD                   1.58% (11.1 mV) at u_lane0, limit 2.0%
IR drop, VSS                   1.49% (10.4 mV) in the south band
Power, workload at TT          248.2 mW, each lane at its own run's 49.2 mW
Cells                          45,410 synthesized, 67,488 placed
SLVT share                     8.5%
Clock slew at TT               36.5 ps
Router violations              0
DRC                            0 markers outside the stock rules (161,461 in them)
Mutants                        29 of 30, 20 of 20 control
Coverage                       99.9% lines, 99.6% branches
Throughput, latency            3.9982 edges a cycle, 19 cycles
=============================  ==============================================

The report's last lines:

::

    PASS  drc          3 of 3 items passed, 4352 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS esu: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

The SRAM paths, the SRAMs' power and so the drop rest on the fakeram models'
typical-only views and the specification's macro powers, and are estimates.
The DRC ran on a fifth of the windows, as the command draws them. The bench
gained two runs after this run (commit 12ca314); on this layout the new bench
passed bench and gate simulation at the top (17 and 24 items) and at the
lane (4 and 2 items) in runs of those checks alone.
