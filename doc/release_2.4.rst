Release 2.4
===========

Release 2.4 adds the 876.56 MHz grade of the seven-lane block
``portolan_pra`` (``portolan_pra_876``): release 2.3's function and RTL,
laid out anew at a ``clk`` period of 1,140.8 ps on release 2.3's outline,
pins and supply feed, with the same targets. The plan is
:doc:`speed_grade_876`. Release 2.3's two layouts stay in the release as they
are, and ``make`` still builds them, and releases 1.0 to 2.2, byte for byte.
The eight-lane derivative stays at release 2.3.

Commits
-------

================  ==========  ==================================================
part              commit      content
================  ==========  ==================================================
release build     d84d314     the commit that run 37 builds and signs off
limits            4f21f84     the grade's locked limits
constraints       48d7abe     the grade's SDC, the period in the shared files
synthesis         f182819     the derate given to synthesis's estimate
build             642480d     the grade's make include, configurations, faults
halt and          b7e0f73,    the halt bench patch with the sweep after an APB
four-state        5e7eb6d     reset, the corrected interface bound, the
                              four-state run with traffic
port comparison   e65e1ff     the grade against release 2.3 on every run
grid and tree     da5097c,    the VDD-rich M8 and the planned SLVT tree
                  b896473
checks            4af0b31     the clock slew check on the grade's constraints,
                              clock inverters in the floorplan check
sign-off record   066b50d     the grade's rows of ``runs/signoff.csv``
released DEFs     3ec60c8     the grade's DEF among the released ones
================  ==========  ==================================================

Later commits add run records and documents.

What changed
------------

=================================  ==============================  ==============================
item                               release 2.3                     release 2.4 (grade)
=================================  ==============================  ==============================
core clock                         805.66 MHz, 1,241.2 ps          876.5625 MHz, 1,140.8 ps
crossing and reset-pin bound       1,241.2 ps                      1,140.8 ps
macro power estimate               3 mW                            3.27 mW
synthesis                          no derate in the estimate       the 1.113 late derate
clock tree                         the tree builder's cells        planned SLVT buffers
M8 of the grid                     VSS, VDD every 6 um             VSS, VDD, VDD every 9 um
layout                             ECO 2 in metal on release 2.2   new, with release 2.2's spares
                                                                   scheme
RTL                                release 2.3's                   release 2.3's
=================================  ==============================  ==============================

Targets
-------

The figures are those of run 37 unless another run is named; the README
gives the full table.

==============================================  ================  ===================
target                                          limit             grade
==============================================  ================  ===================
SIGNOFF PASS with every locked limit and goal,  yes               yes
``--release``
setup at SS, aged, 37 ps uncertainty            ≥ 0 at 1140.8 ps  +28.2 ps
hold at FF, 8 ps uncertainty                    ≥ 0               +6.8 ps
clock transition at every tree pin              ≤ 50 ps           43.6 ps (SS),
                                                                  30.5 ps (FF)
clock trunk on M6 and M7                        ≥ 95%             98.61%
SLVT cells                                      ≤ 35%             10.5%
drop, sustained workload, VDD / VSS             ≤ 2%              1.27% / 1.04%
drop, busiest stretch, VDD / VSS                ≤ 2%              1.83% / 1.52%
first fill                                      ≤ 24 cycles       22
order slots per lane and cycle                  ≥ 1.0             1.0
die area, release 2.3's outline                 ≤ 25,000 um²      24,984.7 um²
clock mean arrival at SS                        ≤ 0.210 ns        0.194 ns
==============================================  ================  ===================

Reported without a bound, against release 2.3: power 50.29 mW on the
sustained workload (46.71 mW) and 69.33 mW at the busiest stretch (64.39 mW
at 805.66 MHz); leakage 1.31 mW at sign-off's corner and 2.188 mW at SS 100 C (2.119 mW, ``make g876_power_report``); SLVT 10.5% (9.4%);
53,064 cells at synthesis (51,609) and 61,640 placed (60,071); utilization
53.4% by sign-off's count; clock latency 194.4 ps and skew 23.6 ps (190.2 ps
and 20.1 ps); hold margin +6.8 ps (+6.6 ps); first fill 22 cycles (22). The
drop and power figures are estimates, since the macros have typical-only
views.

DRC
---

Sign-off's ``drc`` group draws a fifth of the die's windows a run. Run 36
drew the grade's layout with 29 seeds counted from 1: 192 of the 224 squares
that hold shapes, square 8:12 among them, with no judged marker. The other 32
lie on the die's edges, where the draw weighs least, and stay undrawn.

What the chip sees
------------------

The integration notes' section "Release 2.4" gives the clock, the timing
views, the latency against release 2.3, the power of one and twelve slices,
and the scan chains. The bump map and the bump phase are release 2.3's. The
derivative is not at this grade.

Open
----

- The halt's bound after an APB reset is met exactly at this grade in the
  worst phase of the synchronizer, and a ``clk`` faster than 1.111 ns breaks
  it (review row J9).
- The bench runs at 1.141 ns, since it rounds its half period to the
  picosecond.
- The busiest-stretch drop is judged at one phase of the bump lattice and on
  estimated macro power, as for release 2.3.
- The RTL reserve of the plan was not needed and is untested.
- 32 edge squares of the grade's layout were not drawn by sign-off's DRC
  (run 36).
- The synchronizers' MTBF holds 786 times the ten-year duty for twelve
  slices at SS 100 C; a cooler die raises the resolution constant, and
  SLVT stage cells, which would hold it, are not used.
- Release 2.3's open items stand (README).
