Run 31: DRC of both ECO 2 layouts
=================================

Sign-off's ``drc`` check runs the kit's KLayout deck on a draw of 10 um
windows of the die, a fifth of them a run. ECO 2 changes V1 to V3 and M2 to
M4 of 95 and 92 nets and nothing else (the mask list of run 29), so this run
draws again only the squares that the change touches, and leaves the others
to release 2.2's draws (run 27).

The points of the change are written by ``scripts/eco2_points.py``: every
used spare's corner, and every point of each new route statement, at most
2 um apart along a wire, so that each square that a long wire crosses holds
one. They lie in 46 squares of the seven-lane block and 40 of the
derivative. ``scripts/drc_pick_seeds.py`` (``make drc_eco2_seeds``) then
picks, from release 2.2's draws of the same block (``runs/drc_runs_*_sp.csv``
of run 27), the seeds whose windows hold all those squares, greedily, the
seed with the most first: six a block, written into ``runs/drc_seeds.txt``.
Both blocks' draws were then run with the same targets as before, at four
cores a run beside the sign-off runs of run 29::

    make drc_windows_portolan_pra_eco2 DRC_JOBS=4
    make drc_windows_portolan_pra_l8_eco2 DRC_JOBS=4
    make drc_eco2_windows

The window tables take ``--partial`` here: they list the squares never drawn
and do not fail on them, since ``make drc_eco2_windows`` judges the squares of
the change one by one (``scripts/drc_spare_windows.py --points``) and fails
where one of them was not drawn before or after the change, or holds a
judged marker.

Results
-------

===========================  =====================  ========================
figure                       ``portolan_pra_eco2``  ``portolan_pra_l8_eco2``
===========================  =====================  ========================
seeds                        6 9764885 4 1893178    24952042 6620040
                             3796383 1496982        13742334 789189 5472406
                                                    6189468
windows a draw               52                     59
squares with shapes drawn    158 of 224             200 of 246
squares that the change      46, all drawn before   40, all drawn before and
touches                      and after              after
judged markers               0                      0
stock markers, by run        50,059 to 61,136       57,559 to 69,380
stock markers in the         47,884 before,         42,833 before and after
change's squares             47,896 after (+12, in
                             6 of 46 squares)
===========================  =====================  ========================

Every draw passed its ``drc`` check with ``drc_violations`` at 0. Each seed
drew the same squares on the ECO 2 layout as on release 2.2's: the change
moved no window of these draws. Four seeds of the seven-lane block find 4 to
10 more stock markers than on release 2.2 and two find the same number; on
the derivative every seed finds the same number as before.

Notes
-----

- The squares that the change does not touch were not drawn again. Their
  shapes are release 2.2's on every layer, but a window's rules also reach
  a little past its square, so a change at a square's edge is judged only
  with the part of its neighbour that the draw holds.
- Square 8:12 of the seven-lane block, which no draw has reached since run
  24, holds no point of the change and was not drawn.
- Four of the seven-lane seeds (9764885, 1893178, 3796383, 1496982) and all
  six of the derivative's come from the seeds that run 24 chose with a copy
  of sign-off's draw made outside the project (runs 24 and 27); the seven-lane
  block's 6 and 4 were counted from 1 in run 27. They were taken here by
  what release 2.2's recorded draws hold, with no prediction of the draw.
- The stock markers are counted, not judged, by sign-off; this run does not
  read them rule by rule.
