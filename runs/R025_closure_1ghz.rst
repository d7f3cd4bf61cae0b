..
   ==========================================================================
   R025_closure_1ghz.rst  layout closure of the 1.0 GHz grade
   ==========================================================================

=================================================
R025 Layout closure at 1.0 GHz, routed iterations
=================================================

After R024, each idea was judged on the routed levels, since the whole flow
to GDS takes about 15 minutes. Each row below is one build of ``make
final-lane views-lane`` and ``make final-esu final-late timing-final-esu``
in one build folder, restarted from the stage whose inputs changed. Slacks
are the router's own, on its extraction, at SS for setup and FF for hold;
sign-off's figures of the last layout are in the run that follows. Classes
are those of ``scripts/path_groups.py``.

=====  =========================================================================================  =========  ========  ==========  ===========
Build  Change                                                                                     Lane (ps)  Top (ps)  South (ps)  Late ECO
=====  =========================================================================================  =========  ========  ==========  ===========
1      outlines and pins of release 1.1; lane minimum of 40 ps                                    +6.7       -11.8     -11.8       95 + 4
2      ingress clock gates moved up the tree                                                      --         -44.1     -41.9       --
3      lane inputs at 60%; south inputs counted 15 ps later by the tree's and shift hold repairs  +29.5      -42.7     -42.0       111 + 30
4      as 3, and by the repair at global route                                                    --         -45.8     -46.9       158 + 15
5      as 4, 40 ps later                                                                          --         -71.2     -69.5       --
6      registered settings compare; delay cells off failing entries' own branches                 --         -56.5     -55.4       1,593 + 404
7      ingress entries without clock gates                                                        --         -37.8     -36.6       531 + 302
8      as 6, LVT and SLVT delay cells only                                                        --         -55.6     -55.2       --
9      offer as the occupancy's last select; one delay cell per failing chain                     --         -29.6     -27.1       102 + 5
10     functional hold margin 10 ps, trim floor 13 ps; lane beat inputs at 65%                    +37.0      -0.3      -0.3        103 + 8
11     fourth functional round; trim floor 11 ps                                                  --         -0.1      -0.9        --
12     RVT hold cells of failing chains made SLVT                                                 --         +0.9      +1.7        109 + 47
13     chains under 10 ps count as failing                                                        --         +1.0      --          116 + 48
=====  =========================================================================================  =========  ========  ==========  ===========

Commit f632b03 holds the outlines and pins, and e5623d1 every change that
stayed. Sign-off's timing (``signoff run signoff/esu.toml --only timing``)
read the top of build 10 at -3.1 ps at SS on 25 south endpoints, that of
build 12 at -0.011 ps on one, and that of build 13 without a miss. Builds 2
and 7 were taken back. The ECO of build 4 ran on the base before the
registered settings compare. A dash marks a figure that the
build did not change or that was not read. The ECO column gives cells added
and moved, against the limit of 300.

South inputs
------------

The south inputs' window at 1.0 ns is 350 ps from the pin to the ingress
register, less its setup and the uncertainty. Three things take it.

- The ingress registers meet the clock 70 to 110 ps before the mean
  register arrival at SS and 15 to 55 ps after it at FF, gated or not. Their
  branch of the tree holds more wire and fewer cells than the mean
  register's, whose delay grows about 2.1 times from FF to SS against 1.6
  for theirs. Moving the gates up the tree (build 2) or taking them out
  (build 7) left the same split and was taken back.
- With the minimum input delay of 0, hold at FF pads each beat pin. Each ps
  of that padding costs 2.4 to 2.6 ps at SS in RVT delay cells and about
  2.05 in LVT and SLVT ones.
- A pin feeds both entries, so padding that the later entry needs sits on
  the shared part, and padding added earlier on the other entry's own
  branch was left with +24 to +42 ps of hold at FF (builds 5 and 6).

What closed the class is padding nearer the need and cheaper at SS: the
repairs before detailed routing count the south inputs 40 ps late, the
routed repair pads to 10 ps, takes back one delay cell per failing chain and
round while every register behind it keeps 11 ps, and turns the chain's
other RVT hold cells into their SLVT twins where hold allows, and the
occupancy takes the offer as the last select. The south inputs' setup varied by about 30 ps from build to
build with the tree, which is why a result is judged on the routed layout.

Late change
-----------

The ECO stage's count follows the base's slack: on a base that misses the
south inputs, its setup repair takes up the base's own paths (build 6: 1,593
cells added). On a base within a ps of zero it added 95 to 116 cells and
moved 4 to 48. The registered settings compare (finding S3) takes the
settings apply path out of the patch's worst paths.

Other classes of build 10
-------------------------

The lane met by +37.0 ps at SS, its beat inputs with over 50 ps. The top's
registers, ``result_ready``, the north inputs and the paths into and out of
the lanes met by more than 20 ps, and the shift mode by more than 3 ns in
setup and +9.2 ps in hold at FF.
