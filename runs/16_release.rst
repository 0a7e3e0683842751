Run 16: release build of 977dacb
================================

The locked limits now carry the die area of the outline frozen with the RTL
as a goal (at most 25,000 um²). Commit 977dacb takes them in, writes the
chip's bump placement rule with the supply feed, and settles the hand-off's
claims on the bump phase and on DRC coverage. It was cloned beside the
sign-off limits, given an empty build folder, and built with
``make signoff`` in an environment that held only ``PATH``, an empty
``HOME`` and ``FLOW_HOME``. The call rebuilt synthesis, every layout stage
to GDS, the supply feed and the placement rule, the whole sign-off run, the
own checks and the path report, and ended with exit 0 after 1,924 s
(32 min 4 s).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
        bench_orders_per_lane_cycle pass 1 (at least 1)
        bench_max_first_fill_cycles pass 22 (at most 24)
        die_area_um2 pass 24985 (at most 25000)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_clock_slew: PASS (every clock tree pin within 50 ps at both corners in both modes)
    check_trunk: PASS (98.13% of trunk wire on M6/M7, at least 95%)
    scan_shift: PASS (8 chains shift their patterns through)
    XCHECK PASS: no unknown control output in 408 cycles

The goal items are printed here from ``report.json``, since a run prints
passed items only with ``-v``. The record check passed against
``runs/signoff.csv``, and every figure equals run 15's: setup +27.9 ps at the
slow corner, hold +6.5 ps at the fast one, 46.7 mW, VDD 1.47% and VSS 0.84%
of static drop, 58,316 placed instances. Global routing ended with no edge
over its share, and the router's check after the repair stage found no
violation. After the build, ``git status`` in the clone showed no change, so
the regenerated ``signoff/power_sources.toml`` and
``doc/bump_placement.rst`` equal the committed ones.

=========================  ==============  ==============
figure                     run 15          run 16
=========================  ==============  ==============
commit                     64303c3         977dacb
checks passed              29              29
goals judged               2               3
die area                   not judged      24,984.7 um²
setup, SS aged             +27.9 ps        +27.9 ps
hold, FF                   +6.5 ps         +6.5 ps
static drop, VDD / VSS     1.47% / 0.84%   1.47% / 0.84%
build time                 1,833 s         1,924 s
=========================  ==============  ==============

Notes of the run
----------------

Sign-off's notes say what its checks left out. Three bear on the release
and are listed in the release notes:

::

    drc: the deck ran on 52 of the die's 260 windows; --seed draws others
    drc: 56510 markers lie in 14 rules that stock blocks break too, and are not judged
    rtl: not a full proof: 792 of 32001 compare points rest on 20000 random cycles
         (u_agg_ctrl.u_planner.fifo[0], u_agg_ctrl.u_planner.fifo[10], ... and 789 more)

The router's check (``routing``, item ``rules``) covers the whole die and
read 0 violations. The kit's deck judged no marker in its 52 windows; the
other 208 windows were not run by the deck in this run. The comparison of
the netlist with the RTL is sign-off's own; the equivalence proof that CI
runs covers the placed netlist with ``scan_en`` held at 0.

Hand-off
--------

``make handoff handoff_load handoff_fails`` ran in the same clone, from the
same build, in 94 s and ended with exit 0::

    handoff: no routed metal in the notch
    handoff_inputs: PASS (sign-off judged this DEF and GDS, verdict PASS)
    handoff_power: PASS (macros 7.240 mW by Liberty and 27.000 mW estimated, block 46.669 mW)
    check_trunk: PASS (98.13% of trunk wire on M6/M7, at least 95%)
    handoff_load: u_block binds 597 signal pins, 0 unconnected
    handoff_load: PASS (every pin binds and every boundary group times at the slow corner)
    handoff_load: PASS (every pin binds and every boundary group times at the fast corner)
    handoff_fails: every read-back check rejected its bad input

The views equal those that the same targets built from run 14's layout in
the working build: the database, DEF, abstract, netlist, both models, the
four SDC files and the three reports byte for byte, the SPEF files apart
from their ``*DATE`` line, and the GDS apart from its date records
(``BGNLIB`` and ``BGNSTR``).

Release check
-------------

``signoff run signoff/portolan_pra.toml --release`` then ran on the same
layout in the same clone and environment, into a folder of its own
(``--out``), in 659 s. With the release bars nothing may be open, and
nothing was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true``, the verdict PASS and no check
left unrun. Its DRC deck ran on 52 windows again and judged no marker, with
the build's count of 56,510 markers in stock rules.

Further DRC draws
-----------------

The deck was run four more times on the release build's GDS, each with
another draw of windows (``signoff run signoff/portolan_pra.toml --only drc
--seed N -j 2``, each into a folder of its own). Every draw ran on 52 of the
260 windows and judged no marker:

====  ===========  ================  ==============
seed  time (s)     judged markers    stock markers
====  ===========  ================  ==============
2     1,088        0                 58,158
3     1,091        0                 57,269
4     1,048        0                 57,293
5     1,077        0                 59,940
====  ===========  ================  ==============

The draws can repeat windows, and how many distinct windows the five draws
covered together was not counted. A ``--only`` run is no sign-off, so these
draws support the release but do not replace its DRC check.

CI
--

``.ci/run`` passed from a fresh clone of commit d97d642 (the release notes
on top of this run's build files) in an environment with only ``PATH``, an
empty ``HOME`` and ``FLOW_HOME``, in 308 s. Its lock check printed N/A,
since that clone did not stand beside the limits.

What was not run
----------------

The DRC deck ran only on the windows that sign-off draws, five draws of 52
in all, and no run of it covered the whole die. Electromigration was not
judged, since the kit gives no current limits.
