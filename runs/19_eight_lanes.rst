Run 19: the eight-lane derivative
=================================

``portolan_pra_l8`` is release 1.1's RTL at eight lanes, built by the same
flow scripts into ``build/l8`` on its own outline. This record covers what
failed first, the floorplan's decisions, the first sign-off and the
comparison with the seven-lane layout. The flow ran at eight threads; the
placement trials ran at six.

What failed first
-----------------

Before any layout, the derivative's bench groups and the upset run were run
on the patched copy:

========================================  ===============================================  =======================================
run                                       first failure                                    cause and fix
========================================  ===============================================  =======================================
every bench run                           ``BENCH FAIL ... CONFIG gives LANES 8, the       ECO 1's bench holds ``CONFIG`` to the
                                          release has 7``                                  release's lane count. The derivative's
                                                                                           bench patch sets it to 8, and its upset
                                                                                           run reaches bank 7 too.
upset run                                 ``two rows, and a pair that cancels out: 4       The cases were written for rows of
                                          rows counted, expected 2``                       seven, so the pair fell into two rows.
upset run, after the first fix            ``head row dropped: 1 rows counted, expected     A head row of two orders merged with a
                                          0``                                              row of six. Every case now takes its
                                                                                           orders from ``LANES``, which gives the
                                                                                           seven-lane orders at seven lanes.
========================================  ===============================================  =======================================

The plan's review (rows D1 to D9 of the design review) found before the
floorplan was coded that the planned arrangement failed the floorplan
script's own fit test and the floorplan check, that ``check_cells`` would
fail any eight-lane layout above 60,000 cells, and that the hand-off could
not write the derivative's constraints. Each was mended before the layout.
With those fixes the bench groups passed: 15 bench runs, coverage 99.8% of
lines and 99.5% of branches, mutants 29 of 30 and 16 of 20 in control logic,
with five survivors of the kinds that the testbench guide lists. The upset
run passed with every case at its seven-lane count.

Floorplan
---------

The floorplan guide (section "Eight-lane derivative") gives the arrangement
and its reasons. Two arrangements were placed side by side, and a third
change was tried on the chosen one at the clock tree:

=========================================  ========  ========  ==========  ===============================
trial                                      placed    after     global      result
                                           setup     tree      route
=========================================  ========  ========  ==========  ===============================
south pair under the eastern north pair    +7.8 ps   +22.1 ps  0 edges     kept
south pair at the leg's east edge          −85.6 ps  --        4 edges     lost: the pair takes the ground
                                                               over        under the notch's inner corner,
                                                                           where the clip sits
tree on SLVT buffers (``-buf_list``)       +7.8 ps   +21.6 ps  1 edge      not kept: 191 to 208 ps of
                                                               over        latency against 278 to 302,
                                                                           the same slack, and an edge over
                                                                           at the notch's inner corner
=========================================  ========  ========  ==========  ===============================

The tree builder took the RVT buffer family for the derivative, where it had
taken the SLVT family at seven lanes, and said nothing of the choice. The
insertion delay is therefore about 95 ps longer (sign-off's clock latency is
287.1 ps against 190.2 ps), and the port budgets, which count from the mean
arrival, are unaffected. The tree meets the 50 ps clock limit with 2.6 ps to
spare at the slow corner.

The flow's own figures at each stage, setup at the slow corner and hold at
the fast one:

============  =========  =========  ======================================
stage         setup      hold       note
============  =========  =========  ======================================
placement     +7.8 ps    +1.7 ps    after the placement stage's repair
clock tree    +22.1 ps   +5.0 ps
global route  +14.5 ps   +5.0 ps    no gcell edge over its share; 52 clock
                                    buffers sized up
routed        +14.7 ps   +5.1 ps    router and antenna checks clean
============  =========  =========  ======================================

At placement the worst setup path is the planner's exact division by 100
(``lmm_den[5]`` to ``pr_num[23]``, +7.8 ps), about 30 gates deep, which is
set by the RTL and not by the floorplan; it was also the seven-lane block's
worst placed path. The bank reads keep 281 ps or more. Global routing's
congestion report puts its tightest gcells at (39.9, 100.3) um, at the foot
of ``g_bank[2]`` on the street, at 109% of what detailed routing can fill,
with 0.1% of the die above 100% and no edge over its share; the channel
mouths and the notch's inner corner stay under it.

Sign-off
--------

The first sign-off of the layout passed 28 checks and failed one:
``record`` had no row of ``portolan_pra_l8`` in ``runs/signoff.csv``. A run
with ``--record`` of the groups that give the recorded figures (bench, size,
placement, power, slack and the constraint groups) wrote the rows, and run 20,
the release build, is the first full SIGNOFF PASS. Its figures equal this
run's. The own checks all passed on this layout: clock slew 47.4 ps (SS) and
33.3 ps (FF) at every tree pin, 98.12% of the trunk on M6 and M7, 65,694 cells
with 8.4% SLVT, eight chains shifted, the four-state check, the floorplan
check and the upset run.

From the sign-off report::

    PASS  slack        36 of 36 items passed, 485 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for portolan_pra_l8: run once with --record, and commit it

The worst setup path is the planner's LMM numerator (+26.7 ps), then the
clip's capped prefix (+27.9 ps). The worst hold path is a scan link between
two lanes (+5.8 ps), then the prefix's scan link and the header's write data
(+7.0 ps).

Seven lanes against eight
-------------------------

The seven-lane column is release 1.1 (run 18's ECO layout). Its congestion
figures are those of the 1.0 flow's global route, which the ECO routed
incrementally.

======================================  ========================  ========================
figure                                  ``portolan_pra`` (7)      ``portolan_pra_l8`` (8)
======================================  ========================  ========================
cells at synthesis, sign-off's count    51,208                    56,126
cells placed                            59,333                    65,694
cell and macro area                     12,568 um²                14,100 um²
macros                                  9                         10
die box                                 24,984.7 um²              27,776.6 um²
setup slack, SS aged                    +21.0 ps                  +26.7 ps
hold slack, FF                          +6.6 ps                   +5.8 ps
clock latency, SS                       190.2 ps                  287.1 ps
clock skew                              20.1 ps                   28.2 ps
clock slew, own check, SS and FF        44.2 ps, 36.0 ps          47.4 ps, 33.3 ps
power, sustained workload               46.7 mW                   52.2 mW
static drop, VDD and VSS                1.46%, 0.83%              0.96%, 0.57%
global route, use of all layers         23.7%                     24.8%
global route, tightest gcells           118% over 0.3% of die     109% over 0.1% of die
routed wire                             392,182 um                443,146 um
SLVT cells                              9.5%                      8.4%
======================================  ========================  ========================

Power and drop are estimates, since the macros have typical-only views and
count 3 mW each beyond their Liberty figure. The drop is lower at eight lanes
although the power is higher: at the same bump phase, the taller outline puts
a VDD pad over banks 0 and 1 and brings more of two pads into the L, as the
review's row D8 foresaw.

What was not checked here
-------------------------

No other bump phase was judged; the feed and the placement rule are written
at the seven-lane phase, where the drop passes. The SLVT tree was tried only
to global routing.
