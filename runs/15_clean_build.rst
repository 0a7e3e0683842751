Run 15: clean build, hand-off and release check
===============================================

The repository at commit 64303c3 was cloned beside the sign-off limits,
given an empty build folder, and built with ``make signoff`` in an
environment that held only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``.
Nothing was read from an earlier build. The call rebuilt synthesis, every
layout stage to GDS, the supply feed, the whole sign-off run, the project's
own checks and the path report, and ended with exit 0 after 1,833 s
(30 min 33 s).

::

    PASS  record       17 of 17 items passed
    figures: bench_orders_per_lane_cycle=1 bench_first_fill_cycles=22 synth_cells=50599
      die_area_um2=24985 core_area_um2=23610 cell_area_um2=9731.2 wire_length_um=3.7748e+05
      power_mw=46.669 period_ns=1.2412 setup_slack_ns=0.02788 hold_slack_ns=0.006535
    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_clock_slew: PASS (every clock tree pin within 50 ps at both corners in both modes)
    check_trunk: PASS (98.13% of trunk wire on M6/M7, at least 95%)
    check_cells: PASS
    scan_shift: PASS (8 chains shift their patterns through)
    XCHECK PASS: no unknown control output in 408 cycles

The record check passed against ``runs/signoff.csv``, so the clean build gives
the figures of run 14, and the layout is the same: global routing ended with
no edge over its share, the worst clock tree pin read 44.3 ps at the slow
corner and 36.0 ps at the fast one on sign-off's extraction, and the worst
paths were those of run 14's record. The regenerated supply feed was
identical to the committed one. The lock check passed, since the clone stood
beside the limits. CI (``.ci/run``) passed from a fresh clone of commit
6506021 in the same bare environment in 358 s.

Hand-off
--------

``make handoff handoff_load handoff_fails`` then ran in the same clone in
68 s. Every view was built from the final database and from the sign-off run
above, whose record of the DEF and GDS matched. No routed metal enters the
notch, the abstract reads back with no obstruction over the notch and all
599 pins on the edges of the L, and the four flat SDC files read back against
the netlist with no message. The bad abstract and the bad SDC were rejected.

``make handoff_load`` read the abstract and each corner's model, one corner a
session, into a small chip of 575 registers with ideal clocks. All 597 signal
pins bound, with none unconnected, at both corners, and every group of pins
timed:

==============  =======================  =======================
pins            slow, setup / hold (ps)  fast, setup / hold (ps)
==============  =======================  =======================
``agg_valid``   +975.8 / +154.7          +1098.5 / +69.9
``agg_data``    +926.1 / +126.1          +1057.8 / +63.3
``upd_valid``   +972.9 / +157.2          +1096.4 / +72.0
``upd_data``    +952.7 / +131.6          +1093.7 / +63.0
``agg_ready``   +972.9 / +173.8          +1097.9 / +80.2
``upd_ready``   +1020.9 / +128.8         +1117.4 / +61.1
``fill_ready``  +631.2 / +143.0          +929.4 / +75.8
``fill_valid``  +1012.6 / +142.9         +1116.2 / +62.9
``fill_data``   +964.9 / +65.9           +1093.5 / +28.3
``fill_level``  +1011.4 / +83.7          +1118.3 / +35.5
``fill_last``   +1015.4 / +141.7         +1117.7 / +63.1
``apb_p*``      +9217.2 / +56.8          +9626.1 / +23.6
==============  =======================  =======================

The chip in this load has ideal clocks and its own registers beside every
pin, so the figures check that the arcs bind and time, not a chip's real
budgets. The views equal, byte for byte, those that the same targets built
from run 14's layout in the working build.

Release check
-------------

``signoff run signoff/portolan_pra.toml --release`` then ran on the same
layout in the same clone, into a folder of its own, in 1,553 s. With the
release bars nothing may be open, and nothing was::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true`` and the verdict PASS. The
DRC deck ran on 52 of the die's 260 windows, which the command draws; the
others were not run. The release itself waits until the locked limits carry
the frozen outline's die area as a goal.
