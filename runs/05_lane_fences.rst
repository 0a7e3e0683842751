Run 05: lanes at the channel mouths
===================================

The floorplan puts each bank pair's channel mouth on the lane street, and the
plan wants each lane's pipeline at its mouth. Placement did not put it there.
In run 05 the lane registers of lanes 0, 1, 4 and 5 sit 75 to 85 um east of
their channels, next to the prefix and the clip at the notch's inner corner,
and the banks' read buses cross the street to them.

A trial on the same netlist fenced the lane registers of each pair into a
region of 15.12 by 20 um at its channel mouth. The lanes stayed there, but the
long hop moved one stage on, to the prefix sums, which add the shares of all
eight lanes (26 to 28 gates, 865 to 940 ps of logic):

::

    u_row_pipe.u_prefix.prefix_lmm_reg       from g_lane[1].u_lane.share_lmm       -54.2 ps  138 um
    u_row_pipe.u_prefix.prefix_ordinary_reg  from g_lane[1].u_lane.share_ordinary  -39.6 ps  135 um

===================  ===========  ==========
figure               free lanes   fenced
===================  ===========  ==========
WNS at placement     −41.5 ps     −54.2 ps
TNS at placement     −183.2 ps    −429.6 ps
failing registers    6            4
placed instances     76,632       78,488
===================  ===========  ==========

Both placements carry about 65 bits a lane across the street, so the fence
saves no wiring. Without it the crossing falls on the read from the macro,
which has no logic, so the fences are not used. The floorplan check does not
require the lanes at the mouths. If routing shows the street crowded, a
register stage with no logic behind the bank data register would let the
lanes move back to their channels.
