Run 23: release build of 07ca5cb (release 2.1)
===============================================

Commit 07ca5cb carries the recovered derivative with its patch, flow
settings, sign-off configuration and rows of ``runs/signoff.csv``, beside the
unchanged sources of releases 1.0, 1.1 and 2.0. It was cloned beside the
sign-off limits, given an empty build folder, and built with ``make release``
in an environment that held only ``PATH``, an empty ``HOME`` and
``FLOW_HOME``. The call rebuilt the 1.0 layout and applied ECO 1, rebuilt
release 2.0's derivative as the recovered one's frozen start, built the
recovered derivative from its patched RTL, signed off the release 1.1 layout
and the recovered derivative, ran the own checks on each and compared the
kept DEFs. It ended with exit 0 after 4,646 s (77 min 26 s), with the three
layouts built two at a time. ``make eco_handoff`` and ``make l8pr_handoff``
followed in the same clone, both with exit 0, for 4,799 s in all.

::

    SIGNOFF PASS portolan_pra_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_l8_pr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 257 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=57471 die_area_um2=27777 ... power_mw=43.762 period_ns=1.2412 setup_slack_ns=0.022099 hold_slack_ns=0.00753
    build/pnr/final.def: OK
    build/eco/pnr/final.def: OK
    build/l8/pnr/final.def: OK

The final DEFs of the 1.0, ECO 1 and release 2.0 derivative layouts equal
run 20's byte for byte (``runs/released_defs.md5``), and the recovered
derivative's final DEF equals run 22's (MD5 9ff103de...), so the record check
passed against ``runs/signoff.csv`` for both configurations. The GDS files
differ from run 22's only in the date that the stream writes. After the build,
``git status`` in the clone showed no change: the regenerated supply feeds and
bump rules equal the committed ones.

Own checks
----------

==========================  ===========================  ===========================
check                       ECO layout (release 1.1)     recovered derivative
==========================  ===========================  ===========================
clock slew, SS and FF       44.2 and 36.0 ps             43.4 and 34.1 ps
trunk on M6 and M7          98.13%                       98.91%
SLVT cells                  9.5% of 59,333               9.9% of 66,614
scan shift                  8 chains                     8 chains
four-state reset check      pass                         pass
upset run                   pass                         pass
floorplan                   --                           pass, on the final DEF
macros kept                 --                           10 of 10 in release 2.0's
                                                         places and orientations
worst setup path, SS        +21.0 ps, lane 5 product     +22.1 ps, planner
worst hold path, FF         +6.6 ps, into the level      +7.5 ps, ``apb_pwdata``
                            table                        port
==========================  ===========================  ===========================

Hand-off
--------

``make l8pr_handoff`` wrote the recovered derivative's views under the cell's
own name and loaded them into the small chip beside the release 1.1 views:
all 597 signal pins of each block bound at both corners, and every boundary
group timed (integration notes, section "Release 2.1").

CI
--

``.ci/run`` in a fresh clone of 07ca5cb with an empty ``HOME`` passed in
744 s, on a machine that was building this release and running DRC draws at
the same time.

Release check
-------------

``signoff run signoff/portolan_pra_l8_pr.toml --release`` ran on the same
layout in the work tree (final DEF MD5 9ff103de...), with its own ``--out``,
and found nothing open (``report.json``: verdict PASS, release true)::

    PASS  drc          3 of 3 items passed, 1608 s
    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_l8_pr: 30 passed; not applicable: antenna, rebuilt, levels, faults
