Run 12: make signoff from a clean clone
=======================================

The repository at commit 4810236 was cloned beside the sign-off limits, given
an empty build folder, and built with ``make signoff`` at eight threads and an
empty ``HOME``. Nothing was read from an earlier build. The call rebuilt
synthesis, every layout stage to GDS, the whole sign-off run and the
project's own checks, and ended with exit 0 after 1,583 s (26 min 23 s).

::

    SIGNOFF PASS portolan_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_orders_per_lane_cycle=1 bench_first_fill_cycles=22 synth_cells=46515
      die_area_um2=22738 cell_area_um2=8769.5 power_mw=41.504 period_ns=1.2412
      setup_slack_ns=0.034733 hold_slack_ns=0.003846
    check_clock_slew: PASS (every clock tree pin within 50 ps at both corners in both modes)
    check_trunk: PASS (97.88% of trunk wire on M6/M7, at least 95%)
    check_cells: PASS
    check_ir: PASS
    scan_shift: PASS (8 chains shift their patterns through)

The record check passed against ``runs/signoff.csv``, so the clean build
gives the same figures as run 11. The lock check passed too, since the clone
stood beside the limits. The layout is the one of run 11; the row in the
table repeats its figures.
