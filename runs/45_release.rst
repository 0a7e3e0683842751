Run 45: release build of 6eb2970 (release 2.6)
==============================================

Commit 6eb2970 carries the reset stage on both blocks, the offer bench
patch, both release 2.6 layouts' make includes, configurations and sign-off
rows, beside the unchanged sources of releases 1.0 to 2.4. It was cloned
beside the sign-off limits, given an empty build folder, and built with
``make release`` in an environment that held only ``PATH``, an empty
``HOME`` and ``FLOW_HOME``. The call rebuilt every layout of releases 1.0 to
2.4 and both of release 2.6's from the RTL, four at a time; signed off both
release 2.6 layouts with ``--release`` and ran the own checks on them;
judged both busiest stretches; ran the offer runs with their bad cases and
both port comparisons; ran the synchronizers' MTBF over temperature on every
layout of releases 2.3, 2.4 and 2.6, characterizing the stage cells from
nothing, beside the sign-off runs; and compared the kept DEFs. It ended
with exit 0 after 13,017 s (3 h 37 min), on a machine that ran DRC draws
(run 44) and two CI runs beside it; the MTBF characterization's 80 runs, on
four processes, took most of that time.

::

    PASS  frozen       4 of 4 items passed, 579 s
    PASS  slack        36 of 36 items passed, 1783 s
    PASS  power        4 of 4 items passed, 2341 s
    PASS  ir           2 of 2 items passed, 2939 s
    PASS  drc          3 of 3 items passed, 3927 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_l8_876: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: power_mw=74.132
    PASS  frozen       4 of 4 items passed, 374 s
    PASS  slack        36 of 36 items passed, 1011 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS portolan_pra_876_rs: 31 passed; not applicable: antenna, rebuilt, levels
    figures: power_mw=69.733

Both runs gave run 43's figures: seven lanes +27.0 ps setup, +6.9 ps hold,
50.60 mW; eight lanes +21.1 ps, +7.1 ps, 47.511 mW. At the busiest stretch
the eight-lane block draws 74.13 mW with a drop of 1.54% on VDD and 0.88% on
VSS, and the seven-lane block 69.73 mW, 1.84% and 1.52%.

Every own check passed on both layouts: clock slew, trunk layers (98.40%
and 98.99%), cells and SLVT, scan shift through 8 chains each, the
four-state checks with and without traffic, the floorplan check, the spare
checks (42 and 48 full clusters), the macros' places, the upset run and the
ten SLVT stages. Then::

    reset_tb_fails: with the port registers' reset mend reversed, an aggressor and an update taken by a unit in reset
        were rejected on both blocks at every period, and a grant in mid-traffic where the reset run places one
    reset_tb_runs: PASS
    compare: PASS, 13 runs, 437419 clk, 49916 apb_clk cycles compared, every output equal in every cycle
    compare: PASS, 13 runs, 437173 clk, 49888 apb_clk cycles compared, every output equal in every cycle

``make mtbf_releases`` passed on all five layouts; the chip of twelve slices
as a multiple of its ten-year duty, at 0, 25, 60 and 100 C:

==========================  ========  =======  =======  =======
layout                      0 C       25 C     60 C     100 C
==========================  ========  =======  =======  =======
release 2.3, seven lanes    4.11e-4   2.76e-2  11.2     3.32e3
release 2.3, eight lanes    2.92e-3   0.384    205      6.18e4
release 2.4                 8.43e-5   6.78e-3  1.95     337
release 2.6, seven lanes    3.36e34   1.30e32  8.51e28  1.85e25
release 2.6, eight lanes    1.32e30   4.23e27  2.16e24  3.61e20
==========================  ========  =======  =======  =======

The chip target is stated for release 2.3's and 2.4's RVT layouts and held
by both release 2.6 layouts. ``make released_defs`` found all eleven kept
DEFs equal to ``runs/released_defs.md5``, release 2.6's two among them.

CI (``./.ci/run`` in a fresh clone with an empty ``HOME``) ran twice beside
this build. On 6eb2970 it stopped at ``l8g_ci_flow``, which named release
2.0's eight-lane netlist as a file that no rule makes; commit 9c93d90 builds
that netlist first, and ``.ci/run`` passed on it in 3,252 s.
