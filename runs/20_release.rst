Run 20: release build of 909d2a6 (release 2.0)
==============================================

Commit 909d2a6 carries the eight-lane derivative with its patches, sign-off
configuration, supply feed and rows of ``runs/signoff.csv``, beside the
unchanged 1.0 and ECO 1 sources. It was cloned beside the sign-off limits,
given an empty build folder, and built with ``make signoff`` in an
environment that held only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``.
The call rebuilt and signed off the 1.0 layout, applied ECO 1 and signed off
its layout, then built the derivative from its patched RTL, wrote its supply
feed and bump rule, signed it off and ran the own checks on each layout. It
ended with exit 0 after 5,599 s (93 min 19 s).

::

    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS portolan_pra_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=56126 die_area_um2=27777 ... power_mw=52.192 period_ns=1.2412 setup_slack_ns=0.026657 hold_slack_ns=0.005804

``20_signoff_l8.txt`` holds the derivative's whole sign-off summary.

The final DEFs of the 1.0 and ECO layouts equal run 18's byte for byte
(MD5 6638d391... and cade97ad...), so both layouts and their figures are
release 1.1's. The derivative's final DEF equals run 19's (MD5 608d4858...),
so its figures equal run 19's, and the record check passed against
``runs/signoff.csv`` for all three configurations. After the build,
``git status`` in the clone showed no change: the regenerated supply feeds
and bump rules equal the committed ones.

Own checks
----------

==========================  ===========================  ===========================
check                       ECO layout (release 1.1)     derivative
==========================  ===========================  ===========================
clock slew, SS and FF       44.2 and 36.0 ps             47.4 and 33.3 ps
trunk on M6 and M7          98.13%                       98.12%
cells, SLVT                 59,333, 9.5%                 65,694, 8.4%
scan shift                  8 chains                     8 chains
four-state check            passes                       passes
upset run                   passes                       passes
floorplan check             --                           passes (52.9% at synthesis)
worst hold, path report     +6.6 ps, level table's       +5.8 ps, scan link between
                            write data                   two lanes
==========================  ===========================  ===========================

Hand-off
--------

In the same clone, ``make eco_handoff`` (52 s), ``make handoff handoff_load``
(61 s) and ``make l8_handoff`` (60 s) each ended with exit 0. The last loaded
the derivative's views beside release 1.1's into the small chip: all 597
signal pins of each block bind at both corners, and every group of pins is
timed, with the same figures as in run 19. The derivative's views name
``portolan_pra_l8`` throughout (GDS top cell, ``MACRO``, the Liberty
libraries ``portolan_pra_l8_slow`` and ``_fast``, ``current_design`` in every
flat SDC, the netlist's module and the DEF's design), and none names
``portolan_pra``. ``make l8_checks_fail`` then showed every own check
rejecting its bad input on the derivative. After a fast-forward of the clone
to 56a4154, ``make l8_handoff_load_fails l8_check_floorplan_fails
l8_upset_fails`` showed the three new bad cases rejected, and after one to
3f12bdc, ``make l8_handoff_fails`` showed the abstract and constraint
read-backs rejecting theirs on the derivative's views. ``git status`` in
the clone showed no change after any of them.

Release check
-------------

A second clone of 909d2a6 beside the sign-off limits, with its own empty
build folder, built the derivative alone (``make l8_layout l8_power_sources``,
3 min 15 s) into a final DEF equal to the first clone's, and ran
``signoff run signoff/portolan_pra_l8.toml --release`` on it: SIGNOFF PASS
with 29 checks passed and ``"release": true`` in its report, nothing open,
in 27 min 13 s. The release 1.1 layout's release check is run 18's, on the
same DEF.

CI
--

``.ci/run`` from a fresh clone of 56a4154, which adds to 909d2a6 only the
chip load's bad case and the tools guide, in an environment with an empty ``HOME`` and without the sign-off
limits beside it: pass in 381 s (6 min 21 s). The same from a fresh clone of
8019723, which adds this record and the release documents: pass in 442 s.
It ran sign-off's lock,
design, bench, mutants and coverage groups on the 1.0 configuration, the
lock, design and bench groups on the ECO and derivative configurations, the
upset run, the flow through global placement with its checks, the
equivalence proof of the placed netlist and the early sign-off.

Not run
-------

No chip was built around the views; the load places the two blocks in a
small test chip only. No other bump phase was judged for either block.
