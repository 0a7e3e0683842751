Run 36: DRC on the grade's layout
=================================

Sign-off's ``drc`` check runs the kit's KLayout deck on a draw of 10 um
windows of the die, 52 of its 260 windows a run, weighted by signal wire.
The grade's layout is new in every mask, so this run draws it with seeds
counted from 1, with nothing to predict what they draw, each into a folder of
its own, and tabulates the squares that the runs drew::

    signoff run signoff/portolan_pra_876.toml --only drc --seed N -j 3 --out build/drc/portolan_pra_876/seed_N
    python3 scripts/drc_windows.py --layout build/g876/sp/final.gds --partial \
        --squares runs/drc_windows_portolan_pra_876.csv --seeds runs/drc_runs_portolan_pra_876.csv \
        build/drc/portolan_pra_876/seed_1 ... seed_29

The runs went two to five at a time beside the other runs of the session,
from 03:00 to 06:30, about 10 to 17 minutes each. The seeds are the grade's
line of ``runs/drc_seeds.txt``; ``make drc_windows_portolan_pra_876`` runs
them one at a time and judges the table without ``--partial``, so it fails
while a square stays undrawn. Seeds 14 to 18 were run twice: their first runs
stopped when the machine's disk filled, and their folders were deleted.

Results
-------

=================================  ==========================
figure                             ``portolan_pra_876``
=================================  ==========================
windows of the die                 260 (20 × 13)
windows with shapes                224
draws                              29
windows cut                        1,508
windows with shapes drawn          192 of 224
squares not drawn                  32
judged markers                     0
stock markers, by run              56,327 to 63,453
=================================  ==========================

Every run passed its ``drc`` check with ``drc_violations`` at 0; every
marker is in a rule that sign-off counts in stock blocks and does not judge.
Square 8:12, the top of the channel between banks 2 and 3, which the
seven-lane block's draws never reached in runs 27 and 31, was drawn by seed
9 on this layout: 928 stock markers and no judged one.

The 32 squares not drawn lie on the die's edges, where the draw's weight,
the signal wire, is least: the west column (0:0 to 0:3, 0:10 to 0:12), the
north row (1:12, 3:12, 4:12, 6:12, 7:12, 10:12, 11:12), the notch's lower
edge (12:7, 13:7, 15:7 to 18:7), the notch's west edge (12:9 to 12:11), the
east column (19:0 to 19:2, 19:6, 19:7) and 3:10, 3:11, 6:10 and 7:0. The
number drawn rose by one or two squares a run over the last ten runs (189
after 25, 192 after 29), so closing them by blind seeds would take many more
runs. They stay open, with their cause: the draw's weighting, which no seed
of the project's choosing can aim without a copy of the draw, which the
project's rules do not allow.

The 36 squares of the notch hold no shape on the deck's layers; their cuts
cannot be told apart, and six windows were placed there.
