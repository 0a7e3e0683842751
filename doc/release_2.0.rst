Release 2.0
===========

Release 2.0 holds two blocks. ``portolan_pra`` stays at its release 1.1
layout: seven lanes, nine macros and 896 orders, with ECO 1's row-sum check.
``portolan_pra_l8`` is new: the same RTL at the eight lanes that the
requirements plan, with ten macros and 1,024 orders, laid out on its own
outline for a product group with a deeper book. Both carry the same ports,
protocols, registers, pin edges, clocks, modes and targets, and each has its
own cell name in every view, so one chip can carry slices of both kinds.

Nothing of release 1.1 was reopened. ``make`` still builds and signs off the
1.0 layout and the ECO 1 layout, and their final DEFs equal run 18's byte for
byte. The shared scripts gained what the derivative needs (the floorplan's
branch for an even bank count, the cell name taken from the design, the
checks' bench files and cell-count window, the chip load of a second block),
and the seven-lane builds run through them unchanged. The derivative's RTL is release 1.1's patched copy with
``l8/rtl.patch``, which renames the top and sets ``LANES`` to 8, and its
bench is release 1.1's with ``l8/tb.patch``, which names the new top, checks
for eight lanes in ``CONFIG`` and sets the upset run's orders from the lane
count.

Commits
-------

================  ==========  ==================================================
what              commit      note
================  ==========  ==================================================
release 1.1       4300cb3     ``portolan_pra``'s release build, unchanged
derivative plan   fd1ebe9     the plan, before the review and the floorplan
release build     909d2a6     run 20 built and signed off every layout from a
                              fresh clone with an empty build folder, and built
                              and loaded the hand-off views
load bad case     e7e9432     adds the chip load's bad case, run on run 20's
                              build; no rule of ``make signoff`` changed
================  ==========  ==================================================

Between 909d2a6 and this page only ``l8/l8.mk`` (two bad-case rules), the tools
guide and documents changed.

How the derivative is built
---------------------------

``make signoff`` builds and signs off the 1.0 layout and ECO 1 as in release
1.1, and then the derivative:

1. ECO 1's patches and the derivative's are applied to a copy of the 1.0 RTL,
   testbench and scan bench under ``build/l8/src``.
2. The copy is synthesized with the same script and settings, and the same
   flow scripts lay it out into ``build/l8/pnr``. The floorplan script finds
   eight banks, pairs them, and stands the header alone beside the level
   table (:doc:`floorplan`, section "Eight-lane derivative").
3. The supply feed and the bump placement rule are written from the routed
   layout at the derivative's phase (:doc:`bump_placement_l8`).
4. ``signoff/portolan_pra_l8.toml`` signs it off with its locked limits, and
   the project's own checks and the upset run follow.

``make l8_handoff`` then writes its views and loads them into the small chip
beside the release 1.1 views of ``portolan_pra`` (``make eco_handoff``).

Targets
-------

Every figure is from run 20, ``make signoff`` in a fresh clone of the
release build commit with an empty build folder and an empty ``HOME``. It
gave SIGNOFF PASS for all three configurations, and every own check passed
on all three layouts. The ``portolan_pra`` column is release 1.1's layout,
whose figures equal run 18's. ``signoff run --release`` on the derivative also
gave SIGNOFF PASS with nothing open.

===============================================  ========================  ==========================  ==========================
target                                           limit                     ``portolan_pra`` (1.1)      ``portolan_pra_l8``
===============================================  ========================  ==========================  ==========================
setup, SS 0.63 V 100 C, aged, 37 ps uncertainty  slack ≥ 0 at 1241.2 ps    +21.0 ps                    +26.7 ps
hold, FF, 8 ps uncertainty                       slack ≥ 0                 +6.6 ps                     +5.8 ps
data transition                                  ≤ 80 ps                   met                         met
clock transition at every tree pin               ≤ 50 ps                   44.2 ps (SS), 36.0 ps (FF)  47.4 ps (SS), 33.3 ps (FF)
clock trunk on M6 and M7                         ≥ 95%                     98.1%                       98.1%
SLVT cells                                       ≤ 35%                     9.5%                        8.4%
static IR drop per rail                          ≤ 2%                      VDD 1.46%, VSS 0.83%        VDD 0.96%, VSS 0.57%
                                                                           (estimate)                  (estimate)
first fill after acceptance                      ≤ 24 cycles               22                          22
order slots per lane and cycle                   ≥ 1.0                     1.0                         1.0
die area                                         ≤ 25,000 um² (seven),     24,984.7 um²                27,776.6 um²
                                                 ≤ 28,500 um² (eight)
utilization at synthesis, own check              53% ± 1                   53.0%                       52.9%
size                                             about 50,000 instances;   59,333 placed               56,126 at synthesis,
                                                 ≤ 115,000 cells (eight)                               65,694 placed
skew at the port registers of ``clk``            ≤ 62.1 ps                 7.7 ps                      11.6 ps
clock skew                                       reported                  20.1 ps                     28.2 ps
power, sustained workload                        reported                  46.7 mW (estimate)          52.2 mW (estimate)
router's rule check, whole die                   clean                     0 violations                0 violations
kit's DRC deck, windows that sign-off draws      no judged marker          0 in 52 of 260 windows      0 in 59 of 294 windows
mutants, all and control logic                   ≥ 85%, ≥ 70%              29 of 30, 16 of 20          29 of 30, 16 of 20
coverage, lines and branches                     ≥ 90%                     99.8%, 99.5%                99.8%, 99.5%
scan shift through every chain                   all                       8 chains                    8 chains
upset run                                        counts as predicted       passes                      passes
===============================================  ========================  ==========================  ==========================

The derivative's worst setup path runs through the planner's LMM numerator
(+26.7 ps), and its worst hold path is a scan link between two lanes
(+5.8 ps). Its clock tree is built from RVT buffers, so its insertion delay
is 287.1 ps against 190.2 ps at seven lanes (run 19's record).

Hand-off views
--------------

``make l8_handoff`` writes the derivative's views into ``build/l8/handoff/``
with the same files as ``portolan_pra``'s, under the name
``portolan_pra_l8``: the routed database (ODB, DEF), the GDS, an abstract
whose outline is an L and which leaves the notch free, Liberty and SPEF at
the slow and fast corners, the netlist, a flat SDC for each mode and corner,
the macro power figures, the trunk-layer report and the scan chains. It reads
the abstract and the constraints back, and loads both corners' models into
the small chip beside the release 1.1 views of ``portolan_pra``, which ``make
eco_handoff`` writes. In run 20 all 597 signal pins of each block bind at
both corners. The integration notes (:doc:`integration`, section "Eight-lane
derivative") say what the derivative changes for the chip: outline, pin
positions, bump phase, power and timing views.

Open items and estimates
------------------------

Nothing is open at sign-off. The items of releases 1.0 and 1.1 stand for
``portolan_pra``, apart from the testbench guide's simulator command, which
is mended. The derivative shares them where they concern the RTL, the
testbench or the flow. The items below are new or changed.

==========================  ==================================================  ================================
item                        reason                                              recorded in
==========================  ==================================================  ================================
one bump phase              The derivative's drop is judged at one phase, the   :doc:`bump_placement_l8`, run
                            same one in its own axes as ``portolan_pra``'s,     19's record
                            and no other.
clock latency               The tree builder took RVT buffers for the           run 19's record
                            derivative, so its insertion delay is about 95 ps
                            longer than at seven lanes. A tree of SLVT
                            buffers was tried to global routing and left a
                            gcell edge over its share.
clock slew margin           The derivative's worst tree pin is 47.4 ps at the   run 19's record
                            slow corner, 2.6 ps inside the limit.
hold margin                 Hold keeps +5.8 ps at the fast corner in the        run 19's record
                            derivative, on a scan link between two lanes.
DRC windows                 The kit's deck runs on 59 of the derivative's 294   sign-off report of run 20
                            windows, as sign-off draws them.
RTL comparison              Sign-off's comparison of the derivative's netlist   sign-off report of run 20
                            with its RTL rests on random cycles for 879 of
                            35,443 points, as for ECO 1's; its equivalence
                            check against the synthesis is a proof.
surviving mutants           The derivative's five survivors are of the kinds    testbench guide, section on
                            that the testbench guide lists.                     mutants
estimates                   Macro timing, power and drop rest on typical-only   this page
                            views, in both blocks.
==========================  ==================================================  ================================
