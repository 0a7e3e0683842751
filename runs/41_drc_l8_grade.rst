Run 41: DRC on the eight-lane grade's layout and the swap's squares
===================================================================

Sign-off's ``drc`` check runs the kit's KLayout deck on a draw of 10 um
windows of the die, about 59 of the eight-lane outline's 294 windows a run,
weighted by signal wire. The eight-lane grade's layout is new in every mask,
so this run draws it with the recovered derivative's seeds first, which drew
every square of that outline in run 24 on other routing, then seeds counted
from 1, each into a folder of its own, and tabulates the squares that the
runs drew::

    make drc_windows_portolan_pra_l8_876 DRC_JOBS=4      # one seed at a time, as listed in runs/drc_seeds.txt
    python3 scripts/drc_windows.py --layout build/l8_876/sp/final.gds --partial \
        --squares runs/drc_windows_portolan_pra_l8_876.csv --seeds runs/drc_runs_portolan_pra_l8_876.csv ...

The runs went one at a time from 09:58 to 13:40, beside the sign-off runs
and the release build, 8 to 12 minutes each. The session's time for DRC
ended during the 25th draw, which was stopped and is not counted.

=================================  ==========================
figure                             ``portolan_pra_l8_876``
=================================  ==========================
windows of the die                 294 (21 × 14)
windows with shapes                246
draws                              24
windows cut                        1,416
windows with shapes drawn          243 of 246
squares not drawn                  3 (8:1, 10:0, 20:0)
judged markers                     0
stock markers, by run              55,306 to 71,938
=================================  ==========================

Every run passed its ``drc`` check with ``drc_violations`` at 0; every
marker is in a rule that sign-off counts in stock blocks and does not judge.
The three squares not drawn lie on the die's south and west edges, where the
draw weighs least; ``make drc_windows_portolan_pra_l8_876`` judges the table
without ``--partial`` and fails while they stay undrawn.

The swap
--------

The swap changes ten cells in four squares. Its layout keeps release 2.4's
wires, so sign-off's draw weighs its squares as on release 2.4's layout, and
``make drc_vt_seeds`` picks from run 36's draws the seeds that drew those
four squares: 6, 16 and 27. ``make drc_windows_portolan_pra_876_vt`` ran
them on the swap, and ``make drc_vt_windows`` compares the squares::

    drc_spare_windows: 20 points in 4 squares
    drc_spare_windows: stock markers in those squares: 2969 before, 2969 after, +0 (+0.00 a point), rising in 0 of 4 squares
    drc_spare_windows: PASS (every square that the change touches drawn before and after, no judged marker)
