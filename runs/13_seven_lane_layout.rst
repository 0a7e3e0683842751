Run 13: the seven-lane floorplan
================================

The RTL was frozen at seven lanes (commit 5ca0c39), and the floorplan was
redrawn for seven banks, the row header and the level table. Synthesis gave
50,608 cells and 10,061.7 um² with the macros, and 53% of the L core area
gave a die of 193.59 by 129.06 um with the notch from (116.15, 71.01). The
header pairs with the seventh bank at the west end of the north row, as the
floorplan guide derives. The run went through five layouts, each judged at
placement or global routing before it was routed.

Global routing
--------------

The first placement put the planner's registers into the south pair's
channel, which is closed by the die edge and by ``g_bank[5]``. Their nets to
the eastern block crossed the bank on M6, the one horizontal layer over a
macro, and global routing ended one track over the M6 share at the bank's
east edge, where runs 10 and 11 had also left three edges over:

::

    violation type: Horizontal congestion
        srcs: net:_007817_ net:_007927_ net:_020750_ ...
        comment: capacity:8 usage:9 congestion:1
        bbox = (99.1800, 14.2500) - (99.7500, 14.8200) on Layer -

    _007817_: u_agg_ctrl.pass_budget_all[11] at (88,11) to _087637_/B1 at (131,14)

A soft placement blockage now covers that channel. The overflow then moved to
the two gcells below the notch's inner corner, where the wires of both rows
of fill pins turn west. Fill pins six tracks apart in place of four cleared
it. The review's notch fix (below) took one more horizontal track away at the
corner, and the rows now start 2 um from the corner. Since then every global
route has ended with no edge over its share, and ``flow/global_route.tcl``
stops the flow before detailed routing when the router writes a congestion
report. The stop was seen to act once, on the layout between those two fixes:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    global route: FAIL, overflow remains, see build/pnr/reports/5_1_grt.congestion.rpt

The blockage also took the placed slack from −143.3 ps to +12.6 ps on that
trial, because the planner's paths no longer ran 128 um from the channel to
the eastern block.

Review fixes
------------

The floorplan review (rows F1 to F8 of the design review) found wire shapes
of nine fill nets up to 17 nm inside the notch. The notch is now obstructed
flush on every layer except the pins' own layer on the edge that its pins end
on. Flush on that layer too, every fill pin touched the obstruction and the
router marked all 266 as shorts. One track of pullback left 266 spacing
markers, because the obstruction counts as wide metal, which asks 0.072 um.
Two tracks routed clean. The fill pins reach 0.3 um into the L, so the vias
onto them land clear of the flush layers. The clock pin moved east of the
south pair, nearest the clock sinks.

Two tie nets of ``g_bank[5]`` kept an end-of-line marker through every round
of the repair stage, because repair had put four tie cells in a square beside
four pins 0.144 um apart. The repair stage now moves the tie cells of nets
that it marks twice running. On the layouts that followed, the repair stage's
first route left no marker, so the move has not been exercised.

Layouts
-------

==============================  ==========  ==========  ========  ===========
layout                          placed WNS  final WNS   overflow  DRC markers
==============================  ==========  ==========  ========  ===========
first floorplan                 −143.3      not routed  1         not run
channel blockage                +12.6       not routed  2         not run
fill pins six tracks apart      −16.4 (1)   +20.7       0         2
review fixes                    −104.6      +11.4       0         0
minimum-width clock trunk       −104.6      +18.9       0         0
micro-bump grid                 −104.6      +18.1       0         0
==============================  ==========  ==========  ========  ===========

(1) At global routing, before repair. Slack is the flow's, in ps, at the
slow corner; hold stayed at +5.0 ps or better at the fast corner on every
routed layout.

The placed slack of the last three layouts misses the −62 ps bar of the run
table. The worst paths there are logic: the clip's pro-rata share, the
planner's remaining total and the clip's cap carry 900 to 1,000 ps of cell
delay and 45 to 100 ps of wire. Placement repairs by sizing alone, and the
tree stage's repair brings them to +20.9 ps, so the bar was not pursued
further.

The whole sign-off of the review-fix layout passed every check but the
record, whose figures were those of six lanes: setup +25.3 ps at the slow
corner, hold +3.9 ps at the fast corner, clock slew 46.6 ps. The worst
paths, from ``scripts/report_paths.tcl`` on sign-off's parasitics, are:

=====  ======  =========  =========  =================================================================
check  slack   cell (ps)  wire (ps)  start to end
=====  ======  =========  =========  =================================================================
setup  +25.3   1,031.1    4.8        ``u_writeback.pending_word[148]`` to ``u_writeback.write_header[41]``
setup  +27.9   1,044.1    8.4        ``stage_mask[2][0]`` to ``g_lane[0].u_lane.product_low[22]``
setup  +29.6   1,031.9    4.0        ``u_writeback.rest_lmm[4]`` to ``u_writeback.row_alloc_lmm[17]``
hold   +3.9    31.3       1.4        ``u_book_update.low_order[1][10]`` to ``g_bank[1]`` ``wdata_in[10]``
hold   +4.7    31.6       1.6        ``u_book_update.low_order[1][11]`` to ``g_bank[1]`` ``wdata_in[11]``
hold   +5.8    33.9       2.2        ``u_planner.total_left[4]`` to ``u_level`` ``wd_in[4]``
=====  ======  =========  =========  =================================================================

Cell delay here includes the launching flop's clock-to-output. The clock
trunk that this layout still had at 0.16 um is the subject of the record
``13_clock_extraction.rst``, and the next layouts route it at minimum width.
