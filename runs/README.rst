Runs
====

Each row is one run of the flow on the full design, at the slow corner with
the aged derates and the 37 ps setup uncertainty, and hold at the fast corner
from run 07 on. Slack is in picoseconds, on estimated wires and ideal clocks
before the clock tree, so hold is only indicative there, and from sign-off's
extracted timing where the stage is sign-off. Area is the design area with the
macros. Overflow is in tracks over the global router's reserve, and the DRC
count is the router's markers after the last routing stage. Runs 01 to 05
had eight lanes, runs 06 to 12 six, and runs 13 to 18 seven. Run 19 is the
eight-lane derivative ``portolan_pra_l8`` on its own outline, and its
overflow column for rows 19a and 19b is that of the global route that the
trial reached. Where the
stage is "routed", slack comes from the flow's own extraction. Runs 17 and
18 give the ECO layout, and the 1.0 layout that the same run rebuilds gives
run 16's figures. Run 20 gives the derivative, and its seven-lane layouts
give run 18's figures. Run 22 is the derivative laid out anew for power into
``build/l8_pr`` (``portolan_pra_l8_pr``). Run 25a is the seven-lane 1.1
layout with spares (``portolan_pra_sp``), and runs 25 and 28 the recovered
derivative with spares (``portolan_pra_l8_sp``); their overflow column is
that of the incremental route of the tie nets. Runs 29a and 29 are ECO 2 on
those two layouts (``portolan_pra_eco2``, ``portolan_pra_l8_eco2``), and run
32 builds both and gives the derivative; their overflow column is that of
the changed nets' global route, and their DRC count is sign-off's routing
check, since the ECO route session's own count (622 and 636) is of a
database in which served pins are off their nets and kept wire is pins.
Runs 33 to 35 are the 876.56 MHz grade of ``portolan_pra``
(``portolan_pra_876``), at a period of 1,140.8 ps, where every row before
them is at 1,241.2 ps; rows 35A to 35D give the flow's own slack on the routed
trial layouts. Runs 38 and 39 are the eight-lane derivative at the grade
(``portolan_pra_l8_876``) and run 40 the seven-lane grade with SLVT
synchronizer stages (``portolan_pra_876_vt``), all at 1,140.8 ps; rows 39a,
39b and 39e stopped at global route, where their final slack was not
written, and rows 39c and 39d give the flow's own slack on the routed
layouts. Run 43 lays out both blocks again with the reset stage of
release 2.6 at 1,140.8 ps: row 43a the seven-lane block
(``portolan_pra_876_rs``) and row 43 the eight-lane one
(``portolan_pra_l8_876``).

===  ======================  =============  ======  =======  ====  ========  =========  ==========
run  change                  stage reached  WNS     TNS      hold  overflow  DRC count  area (um²)
===  ======================  =============  ======  =======  ====  ========  =========  ==========
01   first full size         placement      −86.7   −432.6   −9.1  not run   not run    13,324
02   no FAx1 in synthesis    placement      −69.6   −234.1   −8.5  not run   not run    13,651
03   notch cleared           placement      −49.8   −163.9   −2.9  not run   not run    13,575
04   RTL updates only        placement      −34.9   −145.7   −8.3  not run   not run    13,683
05   RTL updates only        placement      −41.5   −183.2   −8.5  not run   not run    13,623
05a  lanes fenced (trial)    placement      −54.2   −429.6   −8.6  not run   not run    13,765
06   six lanes               placement      −21.0   −37.4    −6.3  not run   not run    11,107
07   placement buffers       placement      +14.8   0        −7.3  not run   not run    not kept
08   clock tree              global route   −62.3   −719.4   −9.5  80        not run    not kept
09   routed, repaired        sign-off       +16.9   0        +3.8  1         0          10,840
10   pin edges on M5 grid    sign-off       +34.8   0        +3.6  3         0          11,183
11   clock gates sized       sign-off       +34.7   0        +3.8  3         0          11,184
12   clean build of 4810236  sign-off       +34.7   0        +3.8  3         0          11,184
13a  seven lanes             placement      −143.3  −6542.7  −2.8  1         not run    not kept
13b  channel blockage        routed         +20.7   0        +5.0  0         2          not kept
13c  review fixes            sign-off       +25.3   0        +3.9  0         0          12,430
13d  trunk at min. width     routed         +18.9   0        +5.1  0         0          not kept
14   micro-bump grid         sign-off       +27.9   0        +6.5  0         0          12,429
15   clean build of 64303c3  sign-off       +27.9   0        +6.5  0         0          12,429
16   release build, 977dacb  sign-off       +27.9   0        +6.5  0         0          12,429
17   ECO 1 on run 16's       sign-off       +21.0   0        +6.6  0         0          12,568
     layout
18   release build, 4300cb3  sign-off       +21.0   0        +6.6  0         0          12,568
19a  eight lanes, south      placement      −85.6   −2268.9  −3.1  4         not run    not kept
     pair at the leg's edge
19b  eight lanes, SLVT       clock tree     +21.6   0        +5.1  1         not run    not kept
     clock tree
19   eight lanes             sign-off       +26.7   0        +5.8  0         0          14,100
20   release build, 909d2a6  sign-off       +26.7   0        +5.8  0         0          14,100
22a  recovered RTL, first    placement      −86.8   −1645.2  +1.5  not run   not run    not kept
     placement
22b  recovery of 12,000      global route   −0.9    −0.9     +1.4  3         not run    not kept
     flops
22c  recovery on free        global route   −11.8   −141.3   −3.3  1         not run    not kept
     leaves only
22   notch corner kept       sign-off       +22.1   0        +7.5  0         0          13,982
     clear
23   release build, 07ca5cb  sign-off       +22.1   0        +7.5  0         0          13,982
25a  spares in the 1.1       sign-off       +21.0   0        +6.6  0         0          12,671
     layout's fill
25   spares in the 2.1       sign-off       +21.7   0        +7.5  0         0          14,104
     derivative's fill
28   release build, 161dc63  sign-off       +21.7   0        +7.5  0         0          14,104
29a  ECO 2 on the 2.2        sign-off       +21.0   0        +6.6  0         0          12,671
     seven-lane layout
29   ECO 2 on the 2.2        sign-off       +21.7   0        +7.5  0         0          14,104
     derivative
32   release build, e89ed7d  sign-off       +21.7   0        +7.5  0         0          14,104
33a  876.56 MHz grade,       global route   +20.8   0        +5.1  1         not run    not kept
     release 2.3's RTL
33b  derate given to         global route   +14.2   0        +5.1  1         not run    not kept
     synthesis
34a  first grade layout      sign-off       +27.4   0        +7.1  1         0          12,535
35A  grid trial, M8 in       routed         +18.7   0        +5.1  1         not run    not kept
     three sets
35B  as 35A, planned tree    routed         +21.0   0        +5.1  1         not run    not kept
35C  as 35B, no synthesis    routed         +20.4   0        +5.1  1         not run    not kept
     derate
35D  M8 as one set of VSS,   routed         +19.9   0        +5.1  1         not run    not kept
     VDD, VDD
34   the grade's layout      sign-off       +28.2   0        +6.8  1         0          12,513
37   release build, d84d314  sign-off       +28.2   0        +6.8  1         0          12,513
38   eight-lane grade,       global route   +11.8   0        +5.1  0         not run    not kept
     release 2.3's RTL
39a  eight-lane grade flow   global route   not     not      not   1         not run    not kept
                                            kept    kept     kept
39b  keep-out 10 um at the   global route   not     not      not   1         not run    not kept
     notch                                  kept    kept     kept
39c  placement density 0.60  routed         +16.7   0        +5.1  0         0          not kept
39d  stages kept on SLVT,    routed         +16.2   0        +5.0  0         0          not kept
     recovery margin 10 ps
39e  tree aimed at 36 ps     global route   not     not      not   3         not run    not kept
                                            kept    kept     kept
39   density 0.60, tree at   sign-off       +21.9   0        +6.7  0         0          14,107
     36 ps
40   SLVT stages swapped in  sign-off       +28.2   0        +4.7  1         0          12,513
     run 34's layout
42   release build, f3eb20b  sign-off       +21.9   0        +6.7  0         0          14,107
43a  seven lanes, reset      sign-off       +27.0   0        +6.9  0         0          12,538
     stage, SLVT stages
43   eight lanes, reset      sign-off       +21.1   0        +7.1  0         0          14,363
     stage
45   release build, 6eb2970  sign-off       +21.1   0        +7.1  0         0          14,363
===  ======================  =============  ======  =======  ====  ========  =========  ==========

The bar at placement is −62 ps (5% of the period). Runs 04 and 05 took in
edits to the lane, prefix, clip, write-back and control RTL, with the flow
unchanged. Their worst paths are the lanes' first multiply stage, as run 02
describes. Each run that decided something has a record beside this table:

- Run 01, ripple adders: chains of full-adder cells, barred from synthesis.
- Run 02, paths left in the RTL: the planner and the lane multiply, reported
  for the RTL.
- Run 03, cells in the notch: the floorplan check failed on the CI stage, and
  the flow now moves stray cells out of the blockage.
- Run 05, lanes at the channel mouths: fencing the lanes there moved the
  long hop onto the prefix sums, so the lanes stay free.
- Runs 06 and 07, buffers at placement: the placer's own repair, buffering
  setup repair, flops that were never upsized and zigzag chains had put
  16,428 buffers into the six-lane design. Placement now holds 52,020
  instances.
- Run 08, clock tree and global routes: sized clock gates halve the tree, the
  tree is evened out on routed estimates, and hold pads only the ends that
  miss.
- Run 09, routing and the first sign-off: the notch's pullback, rerouting of
  marked nets, input buffers and repair on extracted routes, and the two nets
  left open at ``g_bank[1]``.
- Run 10, bank pin edges: vias dropped onto the pins of ``g_bank[1]`` ended
  9 nm from the bank's supply bars, so every bank pair now stands with its pin
  edges on an M5 track, and the repair stage no longer leaves a net unrouted.
- Run 11, clock gate inputs: one clock buffer drove two far clock gates at
  52 ps, and global routing now sizes up such buffers. Its whole sign-off is
  excerpted in ``11_signoff.txt``.
- Run 12, clean build: ``make signoff`` in a fresh clone of commit 4810236,
  with an empty build folder, in ``12_clean_build.rst``.
- Run 13, seven lanes: the redrawn floorplan, the overflow at ``g_bank[5]``
  and at the notch's corner, the review's fixes and the first seven-lane
  sign-off in ``13_seven_lane_layout.rst``; the clock trunk's extraction gap
  and the minimum-width trunk in ``13_clock_extraction.rst``.
- Run 14, supply feed: micro-bumps at 40 um, the macro straps and the wider
  mesh, in ``14_supply_feed.rst``, and the whole sign-off with ``--record``,
  excerpted in ``14_signoff.txt``.
- Run 15, clean build: ``make signoff`` in a fresh clone of commit 64303c3,
  the hand-off views built and loaded from it, and the release check, in
  ``15_clean_build.rst``.
- Run 16, release build: ``make signoff`` in a fresh clone of commit 977dacb
  with the die-area goal judged, the hand-off built and loaded from it, the
  release check and further draws of the DRC windows, in ``16_release.rst``.
- Run 17, ECO 1: the row-sum check derived from the patched RTL and applied
  to the routed 1.0 layout, the four layouts that it took, and its sign-off
  with ``--record``, in ``17_eco1.rst``.
- Run 18, release build of 1.1: ``make signoff`` in a fresh clone of commit
  4300cb3, both layouts signed off, the hand-off views of both built and
  loaded, and CI, in ``18_release.rst``.
- Run 19, the eight-lane derivative: the bench and upset fixes for eight
  lanes, the placement trials of the floorplan, the first sign-off and the
  table of seven against eight lanes, in ``19_eight_lanes.rst``.
- Run 20, release build of 2.0: ``make signoff`` in a fresh clone of commit
  909d2a6, all three layouts signed off, the seven-lane DEFs equal to run
  18's, the hand-off views of both blocks built and loaded into one chip,
  the derivative's release check and CI, in ``20_release.rst``, with the
  derivative's sign-off excerpted in ``20_signoff_l8.txt``.
- Run 24, DRC on every window of release 2.1's layouts: sign-off's drc group
  on 15 and 19 draws of windows, with the tables of the windows that each
  drew (``drc_windows_*.csv``, ``drc_runs_*.csv``), in ``24_drc_windows.rst``.
  It checked layouts and built none, so it has no row in the table.
- Run 23, release build of 2.1 from 07ca5cb: ``make release`` in a fresh
  clone, the kept DEFs equal to run 20's and the recovered one to run 22's,
  both hand-offs, CI and the derivative's release check, in
  ``23_release.rst``. Its row gives the recovered derivative, and its
  seven-lane layout gives run 18's figures.
- Run 22, power recovery of the derivative: the RTL patch that gates idle
  registers, the planned tree, the recovery stage, what failed first at
  placement and global routing, the trials and release 2.0 against the
  recovered layout, in ``22_power_recovery.rst``. Rows 22b and 22c give the
  first estimate on global routes, before that stage's repair, and the edges
  left over after it.
- Run 21, power of release 2.0's derivative: run 20's sign-off of
  ``portolan_pra_l8`` broken down by group, unit and kind of cell, with its
  flops clocked in every cycle, its macro clocks and its leakage at the slow
  corner's 100 C, in ``21_power_baseline.rst``. It measured a layout and
  built none, so it has no row in the table.
- Run 25, spare cells in release 2.1's layouts: the stage, what failed first
  and its cause, the spare check's figures and release 2.1 against 2.2 for
  both blocks, in ``25_spare_layouts.rst``.
- Run 26, power and drop at the busiest stretch: the search over the bench's
  runs, the trial on release 2.1's layouts, where the seven-lane block read
  2.11% on VDD, the M6 straps that fixed it, and twelve slices' power, in
  ``26_busiest_stretch.rst``. It built no layout of its own, so it has no
  row in the table.
- Run 27, DRC on every window of release 2.2's layouts: sign-off's drc group
  on release 2.1's seeds, with the tables of the windows that each drew and
  the markers of the squares that hold spares against release 2.1's, in
  ``27_drc_windows.rst``. It checked layouts and built none, so it has no
  row in the table.
- Run 28, release build of 2.2 from 161dc63: ``make release`` in a fresh
  clone, the kept DEFs equal to runs 20 and 23 and the spare DEFs to run
  25's, both spare layouts signed off with ``--release``, the busiest-stretch
  runs, both hand-offs and CI, in ``28_release.rst``. Its row gives the
  derivative, and its seven-lane spare layout gives run 25a's figures.
- Run 29, ECO 2 in metal on both blocks' release 2.2 layouts: the change on
  the spares, what failed first and its cause, sign-off of both layouts
  against release 2.2, the own checks and the mask list, in
  ``29_eco2.rst``. Row 29a gives the seven-lane block.
- Run 30, the bench's random draws in the project's simulator and in the one
  that sign-off runs: the probe, where the two depart and why, in
  ``30_draw_order.rst``. It built no layout, so it has no row in the table.
- Run 31, DRC of both ECO 2 layouts: sign-off's drc group on those of
  release 2.2's seeds whose draws hold every square that the change touches,
  and the comparison of those squares with release 2.2's draws, in
  ``31_drc_eco2.rst``. It checked layouts and built none, so it has no row
  in the table.
- Run 32, release build of 2.3 from e89ed7d: ``make release`` in a fresh
  clone, the kept DEFs equal to the released ones, both ECO 2 layouts equal
  to run 29's and signed off with ``--release``, the own checks and mask
  lists, both hand-offs and CI, in ``32_release.rst``. Its row gives the
  derivative, and its seven-lane layout gives run 29a's figures.
- Run 33, baseline of the 876.56 MHz grade: release 2.3's RTL at the new
  clock, with and without the derate in synthesis, and the 24 failing
  classes of the first, in ``33_grade_baseline.rst``.
- Run 34, the grade's layout: the first layout's slow tree and floorplan
  check, the planned SLVT tree, and the sign-off of the layout that the
  grade releases, in ``34_grade_layout.rst``.
- Run 35, the grade's drop at the busiest stretch: release 2.3's layout at
  the new clock, the grids tried and the VDD-rich M8, in
  ``35_grade_grid.rst``.
- Run 36, DRC on the grade's layout: 29 draws of sign-off's windows with
  seeds counted from 1, 192 of the 224 squares that hold shapes, square 8:12
  among them, in ``36_drc_grade.rst``. It built no layout, so it has no row.
- Run 37, release build of 2.4 from d84d314: ``make release`` in a fresh
  clone, all three released layouts signed off with ``--release``, the
  grade's layout equal to run 34's, in ``37_release.rst``. Its row gives the
  grade.
- Run 38, baseline of the eight-lane derivative at the grade: release 2.3's
  eight-lane RTL with the derated synthesis, no failing class at placement
  or global route, and the nearest classes, in ``38_l8_grade_baseline.rst``.
- Run 39, the derivative's layout: the gcell edges over their share around
  the notch's corner, the power over its goal and the tree's slew aim that
  cured it, and the sign-off of the layout that release 2.5 carries, in
  ``39_l8_grade_layout.rst``.
- Run 40, the seven-lane grade's synchronizer stages swapped to SLVT in
  place: the DEF, the mask list, the sign-off and the hold of the stage
  paths, in ``40_grade_vt_swap.rst``.
- Run 41, DRC on the eight-lane grade's layout and on the swap's changed
  squares, in ``41_drc_l8_grade.rst``. It built no layout, so it has no row.
- Run 42, release build of 2.5 from f3eb20b: ``make release`` in a fresh
  clone, both of release 2.5's layouts signed off with ``--release``, the
  MTBF over temperature on every layout of releases 2.3 to 2.5, every kept
  DEF equal to the recorded one, in ``42_release.rst``. Its row gives the
  eight-lane grade.
- Run 43, release 2.6's layouts: the reset stage's first form and why it
  changed, both blocks laid out and signed off with ``--record``, their own
  checks, the comparisons with release 2.3, the offer runs and their bad
  cases, the busiest stretches and the seven-lane views, in
  ``43_reset_stage_layouts.rst``.
- Run 44, DRC draws on release 2.6's layouts, stopped for the release
  build, in ``44_drc_reset_stage.rst``. It built no layout, so it has no
  row.
- Run 45, release build of 2.6 from 6eb2970: ``make release`` in a fresh
  clone, both of release 2.6's layouts signed off with ``--release``, the
  offer runs and both comparisons, the MTBF over temperature on every layout
  of releases 2.3, 2.4 and 2.6, every kept DEF equal to the recorded one,
  and CI, in ``45_release.rst``. Its row gives the eight-lane block.
