Run 44: DRC draws on release 2.6's layouts
==========================================

Sign-off's ``drc`` group judges the windows that its seed draws, 52 of the
seven-lane die's 260 and 59 of the eight-lane die's 294, so the project runs it
again with further seeds and tabulates the squares that the runs drew
(``scripts/drc_windows.py``). Release 2.6's layouts are new routing, so the
draws of runs 36 and 41 on release 2.4's and 2.5's layouts do not carry
over. This run took the seed lists of ``runs/drc_seeds.txt`` in their order,
one draw at a time for each layout on four jobs, beside the release build
of run 45::

    make drc_windows_portolan_pra_876_rs DRC_JOBS=4
    make drc_windows_portolan_pra_l8_876 DRC_JOBS=4

With the release build and CI on the same machine, one draw took 22 to 32
minutes. The draws were stopped when the release build's MTBF
characterization fell behind for want of cores: the seven-lane layout had
four draws done (seeds 1 to 4), and the eight-lane layout's first draw
(seed 789189) had not ended.

Seven lanes (``portolan_pra_876_rs``), tabulated from the four draws::

    drc_windows: seed 1: 52 windows placed, 0 in empty squares, 0 judged and 57934 stock markers
    drc_windows: seed 2: 52 windows placed, 0 in empty squares, 0 judged and 60090 stock markers
    drc_windows: seed 3: 52 windows placed, 0 in empty squares, 0 judged and 60818 stock markers
    drc_windows: seed 4: 52 windows placed, 0 in empty squares, 0 judged and 58257 stock markers
    drc_windows: 127 of the 224 squares that hold shapes drawn by 4 runs
    drc_windows: FAIL 97 squares never drawn: ...

The tables are ``drc_windows_portolan_pra_876_rs.csv`` and
``drc_runs_portolan_pra_876_rs.csv``. No drawn window holds a judged marker;
97 squares that hold shapes were not drawn, which the tabulation reports as
a failure, and that stands as an open item. The eight-lane layout has only
sign-off's own draws (runs 43 and 45), each with no judged marker; its
tables from run 41 describe release 2.5's routing and are left as they are.

It built no layout, so it has no row in the run table.
