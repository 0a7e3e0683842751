Run 42: release build of f3eb20b (release 2.5)
==============================================

Commit f3eb20b carries the eight-lane derivative at the 876.56 MHz grade
(its make includes, configurations, flow settings and sign-off rows), the
seven-lane grade's SLVT swap and the MTBF over temperature, beside the
unchanged sources of releases 1.0 to 2.4. It was cloned beside the sign-off
limits, given an empty build folder, and built with ``make release`` in an
environment that held only ``PATH``, an empty ``HOME`` and ``FLOW_HOME``.
The call rebuilt every layout of releases 1.0 to 2.4 and both of release
2.5's from the RTL, four at a time; signed off the eight-lane grade and the
swap with ``--release`` and ran the own checks and the mask list on them;
judged the eight-lane grade's busiest stretch; ran the synchronizers' MTBF
over temperature on every layout of releases 2.3 to 2.5, characterizing the
stage cells from nothing, beside the sign-off runs; and compared the kept
DEFs. It ended with exit 0 after 5,331 s (1 h 29 min), on a machine that ran
DRC draws beside it. Every layout was built in the first 10 minutes.

::

    PASS  frozen       4 of 4 items passed, 255 s
    PASS  slack        36 of 36 items passed, 582 s
    PASS  power        4 of 4 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_orders_per_lane_cycle=1 bench_first_fill_cycles=22 synth_cells=58467 die_area_um2=27777
             cell_area_um2=11218 power_mw=47.485 period_ns=1.1408 setup_slack_ns=0.021942 hold_slack_ns=0.00671 ...
    SIGNOFF PASS portolan_pra_l8_876: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 292 s
    PASS  ir           2 of 2 items passed, 450 s
    figures: power_mw=73.693
    PASS  frozen       26 of 26 items passed, 141 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=50.286 period_ns=1.1408 setup_slack_ns=0.028247 hold_slack_ns=0.0047 ...
    SIGNOFF PASS portolan_pra_876_vt: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on both layouts: clock slew, trunk layers (98.81%
and 98.61%), cells and SLVT, scan shift through 8 chains each, the
four-state checks with and without traffic, the floorplan check, the spare
checks (53 and 41 full clusters), the macros' places, the upset run, the
ten SLVT stages of the eight-lane grade, and the swap's mask list with its
bad case::

    g876vt_mask_list: PASS, SLVT alone changed, under the ten stage flops
    g876vt_mask_list_fails: the shifted M3 wire was rejected, and the swapped stages were not

``make mtbf_releases`` passed on all five layouts; the chip of twelve slices
as a multiple of its ten-year duty, at 0, 25, 60 and 100 C:

==========================  ========  =======  =======  =======
layout                      0 C       25 C     60 C     100 C
==========================  ========  =======  =======  =======
release 2.3, seven lanes    4.11e-4   2.76e-2  11.2     3.32e3
release 2.3, eight lanes    2.92e-3   0.384    205      6.18e4
release 2.4                 8.43e-5   6.78e-3  1.95     337
release 2.5, seven lanes    1.41e36   3.31e33  1.22e30  1.54e26
release 2.5, eight lanes    1.85e30   6.27e27  3.33e24  5.63e20
==========================  ========  =======  =======  =======

Release 2.3's and 2.4's rows are stated, and release 2.5's must hold the
target. The kept DEFs equal the recorded ones, release 2.5's two among
them::

    md5sum -c runs/released_defs.md5
    build/pnr/final.def: OK
    build/eco/pnr/final.def: OK
    build/l8/pnr/final.def: OK
    build/l8_pr/pnr/final.def: OK
    build/sp/pnr/final.def: OK
    build/l8_sp/pnr/final.def: OK
    build/eco2/pnr/final.def: OK
    build/l8_eco2/pnr/final.def: OK
    build/g876/sp/final.def: OK
    build/l8_876/sp/final.def: OK
    build/g876_vt/final.def: OK

The layouts of releases 1.0 to 2.4 were not signed off again by this build:
their DEFs are those that runs 32 and 37 signed off.

CI (``.ci/run``) passed in a fresh clone of 9bd25e0 with an empty ``HOME``
in 1,046 s, beside a sign-off run and DRC draws. The commits after it add
documents, run records, DRC tables and the eight-lane grade's sign-off rows,
which CI does not read.
