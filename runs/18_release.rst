Run 18: release build of 4300cb3 (release 1.1)
==============================================

Commit 4300cb3 carries ECO 1 with its sign-off configuration, its rows of
``runs/signoff.csv`` and the two planted row-sum faults. It was cloned beside
the sign-off limits, given an empty build folder, and built with
``make signoff`` in an environment that held only ``PATH``, an empty ``HOME``
and ``FLOW_HOME``. The call rebuilt the 1.0 layout from its RTL, the supply
feed and the bump rule, signed off the 1.0 layout and ran its own checks,
then applied the patches, synthesized the patched copy, derived the change,
applied it to the routed 1.0 database, streamed its GDS, signed off the ECO
layout and ran its own checks. It ended with exit 0 after 3,635 s (60 min 35 s).

::

    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 831 s
        note: not a full proof: 790 of 32415 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 62 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    figures: cells_added=1039 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=1732

Both final DEFs equal, byte for byte, those of run 17 in the development
tree, so every figure of the ECO layout equals run 17's, and the record
checks passed against ``runs/signoff.csv`` for both configurations. After
the build, ``git status`` in the clone showed no change.

Own checks
----------

On both layouts the clock slew check, the trunk check, the cell count and
SLVT check, the scan shift of every chain and the four-state check passed,
the last on the patched RTL for the ECO. The ECO's upset run passed as well.

==========================  ===========================  ===========================
check                       1.0 layout                   ECO layout
==========================  ===========================  ===========================
clock slew, SS and FF       44.3 and 36.0 ps             44.2 and 36.0 ps
trunk on M6 and M7          98.13%                       98.13%
cells, SLVT                 58,316, 9.7%                 59,333, 9.5%
scan shift                  8 chains                     8 chains
worst hold, path report     +6.5 ps, level table's       +6.6 ps, level table's
                            write data                   write data
==========================  ===========================  ===========================

Hand-off
--------

``make eco_handoff`` then built the ECO layout's views into
``build/eco/handoff/`` and loaded them into the small test chip: exit 0 in
63 s, after two fixes that the first calls needed (the hand-off's make
rebuilt the 1.0 flow into the ECO's folder, and its record check took the
frozen start's DEF for the layout's). All 597 signal pins bind at both
corners. ``make handoff handoff_load`` built and loaded the 1.0 views from
the same build in 58 s. After both, ``git status`` in the clone showed no
change. In their own sessions the ECO's views gave:

=====  ======  ==========  =========  ========================
mode   corner  setup (ps)  hold (ps)  sign-off, setup / hold
=====  ======  ==========  =========  ========================
func   slow    +20.7       +13.4      +21.0 / +14.5
func   fast    +431.7      +4.8       +429.3 / +6.6
shift  slow    +522.2      +13.4      +515.7 / +14.5
shift  fast    +841.5      +4.8       +838.7 / +6.6
=====  ======  ==========  =========  ========================

They differ from sign-off's as release 1.0's views do (integration notes,
section Timing views): the files set no input drivers, and the layout tool's
timer reads the parasitics slightly differently.

CI
--

``.ci/run`` from a fresh clone of 9145f23, whose build files equal
4300cb3's, in an environment with an empty ``HOME`` and without the sign-off
limits beside it: pass in 417 s (6 min 57 s). The same from a fresh clone of
81f5798, which adds the hand-off fixes and this record: pass in 388 s. It ran sign-off's lock,
design, bench, mutants and coverage groups on the 1.0 configuration, the
lock, design and bench groups on the ECO configuration, the upset run, the
flow through global placement with its checks, the equivalence proof of the
placed netlist and the early sign-off. The lock check had nothing to compare
there, as in every CI run.

Not run
-------

No chip was built around the ECO's views; ``make handoff_load`` loads them
into the small test chip only.

Release check
-------------

``signoff run signoff/portolan_pra_eco1.toml --release`` on the same ECO
layout, with its own output folder, gave SIGNOFF PASS with 31 checks passed
and ``"release": true`` in its report, nothing open, in 1,660 s.
