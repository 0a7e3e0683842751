Release 2.5
===========

Release 2.5 brings the eight-lane derivative ``portolan_pra_l8`` to the
876.56 MHz grade (``portolan_pra_l8_876``): release 2.3's eight-lane function
and RTL, laid out anew at a ``clk`` period of 1,140.8 ps on release 2.3's
eight-lane outline, pins and supply feed, with the recovery of release 2.1
kept. It also puts the synchronizer stages of both grades on SLVT cells:
chosen at synthesis in the eight-lane grade, and swapped in place on release
2.4's routed seven-lane layout (``portolan_pra_876_vt``). The plan is
:doc:`speed_grade_876`, sections "Eight-lane derivative" and
"Synchronizers". Releases 1.0 to 2.4 stay as they are, and ``make`` still
builds them byte for byte.

Commits
-------

================  ==========  ==================================================
part              commit      content
================  ==========  ==================================================
release build     f3eb20b     the commit that run 42 builds and signs off
limits            45fedad     the derivative grade's locked limits
synthesis         ab587b8     the stage flavour after mapping
build             faed3a5,    the derivative grade's make include, sources,
                  0fd163e     configurations, comparison, halt runs and busiest
                              stretch
MTBF              95064d5     the synchronizers over temperature
flow              b03caba     stages kept on SLVT at every stage, the second
                              global route where the first one's markers stand
layout            5c32f77     density, keep-out, tree aim and recovery margin
                              of the derivative grade
swap              3e3e8c1     the SLVT swap on release 2.4's database, its
                              configuration, mask list and sign-off rows
release target    e5d0e9a     CI, ``make signoff`` and ``make release``
sign-off record   f3eb20b     the eight-lane grade's rows of ``runs/signoff.csv``
released DEFs     e5d0e9a     both new DEFs among the released ones
================  ==========  ==================================================

Later commits add run records, the derivative grade's sign-off rows and
documents.

What changed
------------

=================================  ==============================  ==============================
item                               release 2.3, eight lanes        release 2.5, eight lanes
=================================  ==============================  ==============================
core clock                         805.66 MHz, 1,241.2 ps          876.5625 MHz, 1,140.8 ps
macro power estimate               3 mW                            3.27 mW
synthesis                          no derate in the estimate       the 1.113 late derate
synchronizer stages                RVT                             SLVT, kept through repair
placement density                  0.65                            0.60
keep-out at the notch's corner     6 um                            10 um
tree's slew aim                    32 ps                           36 ps
recovery's setup margin            15 ps                           10 ps
RTL                                release 2.3's                   release 2.3's
=================================  ==============================  ==============================

The seven-lane slice of release 2.5 is release 2.4's layout with ten cells
on their SLVT masters; no other cell, wire, via or fill shape differs.

Targets
-------

The figures are those of runs 39 and 40, which run 42 rebuilt byte for byte
and signed off with ``--release`` (``make release`` in a fresh clone of
f3eb20b, exit 0 in 5,331 s), unless another run is named; the README gives
the full table.

==============================================  ================  ===================  ===================
target                                          limit             eight lanes          seven lanes, swap
==============================================  ================  ===================  ===================
SIGNOFF PASS with every locked limit and goal,  yes               yes (run 42)         yes (run 42)
``--release``
setup at SS, aged, 37 ps uncertainty            ≥ 0 at 1140.8 ps  +21.9 ps             +28.2 ps
hold at FF, 8 ps uncertainty                    ≥ 0               +6.7 ps              +4.7 ps
clock transition at every tree pin              ≤ 50 ps           47.1 ps (SS),        43.6 ps (SS)
                                                                  40.5 ps (FF)
clock trunk on M6 and M7                        ≥ 95%             98.81%               98.61%
SLVT cells                                      ≤ 35%             10.0%                10.6%
drop, sustained workload, VDD / VSS             ≤ 2%              1.02% / 0.58%        1.27% / 1.04%
drop, busiest stretch, VDD / VSS                ≤ 2%              1.51% / 0.87%        1.83% / 1.52%
                                                                                       (release 2.4)
power on the sustained workload                 ≤ 47.60 mW        47.485 mW            50.29 mW (no bound)
first fill                                      ≤ 24 cycles       22                   22
order slots per lane and cycle                  ≥ 1.0             1.0                  1.0
die area                                        ≤ 28,500 um²,     27,776.6 um²         24,984.7 um²
                                                ≤ 25,000 um²
clock mean arrival at SS                        ≤ 0.222 ns,       0.205 ns             0.194 ns
                                                ≤ 0.210 ns
synchronizer MTBF, chip of 12, 0 C to 100 C     ≥ 1,000 × ten     5.6e20 × and more    1.5e26 × and more
                                                years
==============================================  ================  ===================  ===================

Reported without a bound, against release 2.3's eight-lane block: power
73.69 mW at the busiest stretch; leakage 1.470 mW at sign-off's corner
(1.469 mW); SLVT 10.0% (9.8%); 58,467 cells at synthesis (57,589) and 68,947
placed (67,496); clock latency 205.3 ps and skew 44.0 ps (201.7 ps and
33.1 ps); hold +6.7 ps (+7.5 ps); first fill 22 cycles (22). Release 2.3's
chip of twelve eight-lane slices reaches 2.9e-3 times the ten-year duty at
0 C and 6.2e4 at 100 C, and release 2.4's 8.4e-5 and 337. The drop and
power figures are estimates, since the macros have typical-only views.

DRC
---

Run 41 drew the eight-lane grade's layout with 24 seeds: 243 of the 246
squares that hold shapes, with no judged marker. Squares 8:1, 10:0 and 20:0
lie on the die's edges, where the draw weighs least, and were not drawn when
the session's time for DRC ended. The swap's layout keeps release 2.4's
wires, so run 36's seeds 6, 16 and 27 drew the four squares that hold the
swapped cells, with no judged marker and the same stock markers as before.

What the chip sees
------------------

The integration notes' section "Release 2.5" gives the views, the clock
arrival and hold of both slices, the power of each slice and of twelve-slice
mixes, the one mask that the swap changes, the synchronizers' MTBF over
temperature for every released layout, and the eight-lane slice's scan
chains. The bump maps and phases are release 2.3's.

Open
----

- The derivative grade's first sign-off run failed only ``record``, since
  its rows were new; the run with ``--record`` wrote them.
- The swap leaves the seven-lane slice's worst hold at +4.7 ps on a scan hop
  into the APB reset synchronizer's second stage, and a swap in place cannot
  add a hold cell. Flat timing of a chip with the slice was not run.
- The derivative's global route met its own bar only at a placement density
  of 0.60; at 0.65 three of four layouts left one to three gcell edges a
  track over their share near the notch's corner, each with free tracks
  (run 39).
- The derivative's power keeps 0.115 mW of the 47.60 mW goal, on estimated
  macro power.
- The swapped slice's busiest stretch was not judged again; its power on
  the sustained workload equals release 2.4's to 0.01 mW.
- The halt's bound after an APB reset is met exactly in the worst phase by
  both slices at this grade (review rows J9, K9).
- The synchronizers' toggle rates are bounds from the RTL and the
  interface, and the stage paths are timed at 100 C with allowances for a
  cooler die.
- Three edge squares of the eight-lane grade's layout were not drawn by
  sign-off's DRC (run 41).
- Release 2.4's open items stand (README).
