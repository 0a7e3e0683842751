Run 25: spare cells in release 2.1's routed layouts
===================================================

Release 2.2 adds spare cells to both layouts of release 2.1, the seven-lane
block at 1.1 (``build/eco/pnr/final.odb``) and the recovered derivative
(``build/l8_pr/pnr/final.odb``), so that a later change of function can be
made in metal alone. ``flow/spares.tcl`` puts them in the fill of the routed
databases, as the floorplan guide's section "Spare cells and the busiest
stretch" plans, and writes the new layouts into ``build/sp/pnr`` and
``build/l8_sp/pnr`` (``make sp_layout``, ``make l8sp_layout``). Each cluster
holds 16 RVT spares (two ``SDFHx1``, an ``ICGx1``, two ``XOR2x2`` and one
each of ``XNOR2x2``, ``MAJx2``, ``AO22x1``, ``OA211x2``, ``AO32x1``,
``OA21x2``, ``AND2x2``, ``OR2x2``, ``NAND2x1``, with two ``INVx1``) and two
``TIELOx1`` ties of its own. The stage takes about a minute and a half on
each block, including the tie nets' incremental route.

What failed first
-----------------

=====================================================  ==========================================================
failure                                                cause and fix
=====================================================  ==========================================================
No fill for an ``INVx1`` within 12 um of a cluster     The fill step puts its two-site cells first and one
centre (first trial on the derivative)                 one-site cell last, so a cell of an odd site count fits
                                                       a run of whole fill cells only at the end of an odd run.
                                                       The stage now takes a run of the spare's width or one
                                                       site more, and fills the site left with a one-site fill
                                                       cell of the replaced fill's flavour (T1).
12 cells of the derivative over 20 um from any full    They sit deep in the macro channels, whose soft
cluster                                                blockages the stage kept clear. Only the hard blockages
                                                       and the soft ones that touch them (the notch's inner
                                                       corner) stay closed now.
Sign-off's netlist reader stopped: "Cannot add cell    Each tie cell and its net had one name. The nets are now
spare_tie_c00_0 because a signal with the same name    ``spare_low*``.
was already created"
The own check failed on free tracks: M3 0 at c01 and   Clusters stood where the routing fills M3. The stage
c36, M4 0 at c36 (both blocks, five clusters under     now offers only centres with at least six free M3 and
two tracks)                                            M4 tracks across 5 um, and the blocks take 41 and 49
                                                       clusters in place of 45 and 47.
The scan checks failed on the spare layouts ("10285    Both counted every ``SDFH`` cell. Spare flops, named
of 10375 scan flops lie on a chain")                   ``spare*`` with every input on a spare tie, are now
                                                       counted apart, with a bad case (T2).
The seven-lane block read 2.11% on VDD at the          The stage adds M6 straps over the north row's macros
busiest stretch (run 26)                               (run 26).
=====================================================  ==========================================================

Sign-off's ``constrained`` check passed on the derivative's first spare
layout with every spare flop's clock tied low ("0 register clock pins have
no clock"), which settled T3, and ``structure`` and ``equiv`` passed with no
entry for the spares (T14).

The spares
----------

``make sp_check_spares`` and ``make l8sp_check_spares`` (``check_spares``)
read the final DEFs and the stage's lists:

========================================  ===================  ======================
figure                                    ``portolan_pra_sp``  ``portolan_pra_l8_sp``
========================================  ===================  ======================
clusters, each with every kind            41                   49
spares                                    656                  784
share of the placed cells                 1.1% of 59,333       1.2% of 66,614
tie cells, tied inputs                    82, 1,804            98, 2,156
spare and tie area                        102.8 um²            122.9 um²
fill cells taken, one-site fill added     3,772, 158           4,508, 186
cluster radius                            0.9 to 7.5 um        0.8 to 5.1 um
worst distance to a full cluster          19.33 um             19.50 um
fewest free tracks across 5 um, M2/M3/M4  0 / 3 / 7            0 / 5 / 6
spare outputs with a load                 0                    0
========================================  ===================  ======================

By kind, each cluster holds the mix above. The seven-lane block's 656 spares
take 82 ``SDFHx1`` (29.9 um²), 41 ``ICGx1`` (10.8 um²), 82 ``XOR2x2``
(13.2 um²), 41 each of ``XNOR2x2`` (6.6 um²), ``MAJx2`` and ``AO22x1``
(5.4 um² each), ``OA211x2`` and ``AO32x1`` (4.8 um² each), ``OA21x2``
(4.2 um²), ``AND2x2``, ``OR2x2`` and ``NAND2x1`` (3.6 um² each), and 82
``INVx1`` (3.6 um²), beside 82 ``TIELOx1`` (3.6 um²); the derivative's
counts are 49 for each single kind and 98 for each pair. M2 is often taken
across a whole window by pin access and short wires, so only M3 and M4 are
held to two free tracks.

Both bad cases were rejected (``make sp_check_spares_fails``, ``make
l8sp_check_spares_fails``): a removed cluster fails the count and leaves
cells up to 36 um from a full cluster, and a spare input moved onto a
functional net fails the tie item. ``make sp_scan_spare_fails`` shows the
scan trace failing on a spare flop whose scan input left its tie.

2.1 against 2.2
---------------

Sign-off with ``--record`` on both spare layouts in the work tree
(``build/signoff/portolan_pra_sp`` and ``build/signoff/portolan_pra_l8_sp``),
against release 2.1's runs of run 23:

==============================  ==============  ==============  ==============  ==============
figure                          7 lanes, 2.1    7 lanes, 2.2    8 lanes, 2.1    8 lanes, 2.2
==============================  ==============  ==============  ==============  ==============
verdict                         PASS            PASS            PASS            PASS
setup, SS aged                  +21.0 ps        +21.0 ps        +22.1 ps        +21.7 ps
hold, FF                        +6.6 ps         +6.6 ps         +7.5 ps         +7.5 ps
power, sustained workload       46.726 mW       46.727 mW       43.762 mW       43.763 mW
leakage, TT                     1.298 mW        1.298 mW        1.4688 mW       1.4689 mW
hot leakage, SS 100 C           2.117 mW        2.118 mW        2.52 mW         2.523 mW
spares' leakage, TT / SS 100 C  --              0.11 / 1.35 uW  --              0.13 / 1.61 uW
clock latency, SS / FF          190.2 / 117.1   190.2 / 117.1   201.6 / 125.1   201.6 / 125.1
clock skew                      20.1 ps         20.1 ps         33.1 ps         33.1 ps
clock slew, own check, SS / FF  44.2 / 36.0 ps  44.2 / 36.0 ps  43.4 / 34.1 ps  43.4 / 34.1 ps
worst data slew, SS             77.2 ps         77.2 ps         76.2 ps         76.2 ps
trunk on M6 and M7              98.13%          98.13%          98.91%          98.91%
signal wire                     392,182 um      392,860 um      461,199 um      461,969 um
placed cells                    59,333          60,071          66,614          67,496
SLVT cells                      9.5%            9.4%            9.9%            9.8%
cells added, moved, resized     --              738, 0, 0       --              882, 0, 0
nets rerouted                   --              462             --              226
drop, VDD / VSS, workload       1.46% / 0.83%   1.34% / 0.76%   0.93% / 0.77%   0.93% / 0.77%
DRC stock markers in the draw   57,475          58,065          64,844          65,110
==============================  ==============  ==============  ==============  ==============

Power, latency and slack move by under 1 ps or 0.01 mW on the derivative:
the spares only leak, and the router moved 128 nets beside the 98 tie nets.
On the seven-lane block the M6 straps over the north row also lower the
workload's drop, from 1.46% to 1.34% on VDD and from 0.83% to 0.76% on VSS.
The 163 nets that moved off the new straps and 217 neighbours that the router
moved leave setup and hold within 0.1 ps of release 2.1's. The stock DRC
markers of each run's draw rise with the cells that the windows hold; no
judged marker appears (run 27).

The own checks passed on both spare layouts (``make sp_checks``, ``make
l8sp_checks``): clock slew at every tree pin at both corners, trunk layers,
cells and SLVT, scan shift through all eight chains with the spare flops
counted apart, the four-state reset check, the floorplan check on the final
DEF, the macros in their places (release 1.0's for the seven-lane block,
release 2.0's for the derivative), and the upset run.
