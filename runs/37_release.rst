Run 37: release build of d84d314 (release 2.4)
===============================================

Commit d84d314 carries the 876.56 MHz grade (its constraints, build,
configurations, halt bench patch, grid and tree settings and the recorded
figures of run 34) beside the unchanged sources of releases 1.0 to 2.3. It
was cloned beside the sign-off limits, given an empty build folder, and
built with ``make release`` in an environment that held only ``PATH``, an
empty ``HOME`` and ``FLOW_HOME``. The call rebuilt the 1.0 layout and ECO 1,
release 2.0's derivative, the recovered derivative and the grade from the
RTL, three at a time; added the spares to both release 2.1 layouts and made
ECO 2 on them; signed off both ECO 2 layouts and the grade with
``--release`` and ran the own checks on each; judged the grade's busiest
stretch; and compared the kept DEFs. It ended with exit 0 after 9,021 s
(2 h 30 min), on a machine that ran DRC draws beside it.

A first release build of the same commit died 45 minutes in, after release
2.3's seven-lane sign-off had passed: the machine's disk filled with the
scratch of this session's DRC draws and trial layouts, and the build's
commands could no longer write. The scratch was deleted and the build was
started again from an empty build folder and a new empty ``HOME``.

::

    SIGNOFF PASS portolan_pra_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS portolan_pra_l8_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_orders_per_lane_cycle=1 bench_first_fill_cycles=22 synth_cells=53064 die_area_um2=24985
             core_area_um2=23610 cell_area_um2=9904.7 wire_length_um=3.9016e+05 power_mw=50.285
             period_ns=1.1408 setup_slack_ns=0.028247 hold_slack_ns=0.006846 ...
    SIGNOFF PASS portolan_pra_876: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on the three layouts: clock slew, trunk layers,
cells and SLVT, scan shift, the four-state checks (on the grade, the run with
traffic too), the floorplan check, the spare checks, the macros' places, the
upset run and, on the ECO 2 layouts, the mask lists and their bad cases. The
grade's figures equal run 34's, since its final DEF is the same file:

::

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

The grade's busiest stretch, ``make g876_peak_signoff`` in the same build::

    PASS  power        4 of 4 items passed, 567 s
    PASS  ir           2 of 2 items passed
    figures: power_mw=69.334

CI (``.ci/run``) passed in a fresh clone of 4b34ff1 with an empty ``HOME``
in 1,046 s, beside this release build's first attempt and four DRC draws;
the commits after it add documents and the MTBF check, which CI does not
run.
