Run 24: DRC on every window of release 2.1's layouts
====================================================

Sign-off's ``drc`` check runs the kit's KLayout deck on a draw of 10 um
windows of the die, a fifth of them on these blocks: 52 of the seven-lane
block's 260 windows and 59 of the derivative's 294 in a plain run. This run
draws every window of both layouts that release 2.1 claims, the release 1.1
layout (``portolan_pra_eco1``, run 20's final DEF) and the recovered
derivative (``portolan_pra_l8_pr``, run 22's final DEF), by running sign-off's
``drc`` group again with other seeds::

    make drc_windows_portolan_pra_eco1
    make drc_windows_portolan_pra_l8_pr DRC_JOBS=12

Each target runs ``signoff run CONFIG --only drc --seed N --out
build/drc/NAME/seed_N`` for every seed of its line in ``runs/drc_seeds.txt``,
one run at a time, and then ``scripts/drc_windows.py``, which reads the run
folders and writes two tables for each layout: ``runs/drc_windows_NAME.csv``
(each window of the die, the seeds that drew it and its markers) and
``runs/drc_runs_NAME.csv`` (each seed, its windows and markers). The script
places each window that a run cut by the shapes that it holds, fails when a
square that holds shapes is never drawn, and was seen to fail on the first run
alone (``make drc_windows_fails``).

The draw weighs each window by its signal wire, so windows with little wire
are drawn in under 1% of seeds, and counting seeds from 1 would take hundreds
of runs. The seeds were therefore chosen ahead of the runs with a copy of
sign-off's window draw, written outside the project. The project's rules allow
no copy of a check that sign-off makes, so that copy was deleted after these
runs and serves no figure below: the tables rest only on what the runs wrote,
as ``scripts/drc_windows.py`` reads it.

Results
-------

===========================  ===================  ===================
                             release 1.1 layout   recovered derivative
===========================  ===================  ===================
windows of the die           260 (20 × 13)        294 (21 × 14)
windows with shapes          224                  246
draws                        15, with seed 0      19, with seed 0
                             not counted          not counted
windows cut                  780                  1,121
windows with shapes drawn    224 of 224           246 of 246
judged markers               0                    0
stock markers, by run        49,798 to 60,556     56,781 to 70,738
wall time, all draws         89 min at ``-j 6``   105 min at ``-j 5``
                                                  and 33 min at
                                                  ``-j 12``
===========================  ===================  ===================

Every run passed its ``drc`` check, with ``drc_violations`` at 0 and every
marker in the rules that sign-off counts in stock blocks and does not judge.
On the release 1.1 layout the stock markers were, by count: V7.M8.AUX.2
137,977, V4.M5.AUX.2 28,944, V6.M7.AUX.2 23,884, V5.M6.AUX.2 20,326,
V2.M3.AUX.2 11,208, M1.S.2 9,940, LIG.S.4-5 6,892, M4.S.5 3,440,
LIG.LISD.S.7 3,328, V0.S.1 1,653, M5.S.5 776, M4.S.3 64, M4.S.4 42 and
GATE.S.1 33.

The windows without shapes
--------------------------

36 windows of the seven-lane block and 48 of the derivative hold no shape on
the deck's layers: the notch, where nothing of the block may lie, and one
square beside it on the seven-lane block. A window cut there holds only the
outline, the notch's box and the one tap that the cut adds, so it can carry no
marker, and the cuts of different empty windows are alike. The runs drew 39
windows in empty squares of the seven-lane block and 49 in those of the
derivative (``in_empty_squares`` in the run tables), but the runs cannot show
which empty window each of those was. That every empty window was drawn is
therefore not shown: the empty windows stand as "empty" in the tables, and
their coverage is an open item.

Notes
-----

- The derivative's first 12 draws covered every window with shapes, and 7
  more draws were run for the notch's empty windows, which the runs cannot
  tell apart.
- The runs read the work tree's GDS. Run 23's fresh clone streamed a GDS from
  the same final DEF (MD5 9ff103de... for the derivative, cade97ad... for the
  1.1 layout) that differs only in the header's date, and the script binds a
  table to the GDS that its runs read.
- The seeds suit these layouts only: a layout whose routing changes needs
  further draws until the script finds every square that holds shapes drawn.
