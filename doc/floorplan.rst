Floorplan
=========

Portolan-PRA is laid out flat as an L: a 3:2 box whose northeast corner
belongs to the trade publisher. The eight macros stand in the western leg,
three mirrored bank pairs and the row header in a north row and a south row
around a lane street, and the level table at the west edge beside the header.
The clip, the prefix sums and the lanes gather at the south pair's channel
mouth and east of it, and the fill buffer and fill port sit at the notch's
inner corner. The planner and divider take the open south strip between the
level table and the south pair, and the APB slave and the profile registers
take the south of the eastern block, under their pins. The scripts in
``flow/`` find every object by query and derive every coordinate from the
outline, so the floorplan follows the netlist until RTL freeze. The figures
below are those of run 11 in the run records, unless
another run is named.

.. image:: portolan_pra_placed.png

Outline
-------

The outline is set by the utilization target of the specification's section
Physical: standard-cell plus macro area over the L core area is 53%.
``flow/floorplan.tcl`` measures both areas on the synthesized netlist from the
LEF views and solves for the height *H*, with *W* = 1.5 *H*, a notch of
0.4 *W* by 0.45 *H* and a core margin *m* of 2.16 um (8 rows, 40 sites) on
every edge, the notch's edges included. The L core area is then

    *A* = 1.23 *H*\ :sup:`2` − 5 *m* *H* + 4 *m*\ :sup:`2`

========================  ==============
quantity                  value
========================  ==============
standard cells            6,834 um²
macros (8)                2,327 um²
L core area at 53%        17,286 um²
*H*, rounded up to 0.54   123.12 um
*W*                       184.68 um
notch corner              (110.81, 67.77)
utilization at synthesis  52.9%
========================  ==============

*H* is rounded up to two rows, so *W* falls on the site grid, and the notch's
lower edge is moved to the nearest row (67.77 um against 0.55 *H* =
67.72 um). The rows that reach into the notch or its margin are cut off
before the taps go in. The notch carries a placement blockage and a routing
obstruction on every layer from M1 to Pad, and the power grid stops at it.

Macros
------

The six order banks (``fakeregfile_128x64``, 8.36 by 33.6 um) stand in
mirrored pairs. Each pair turns its pin edges towards a shared channel, so a
lane's read and write buses leave its bank into the channel and come out on
the lane street at the channel's mouth. Two pairs stand in the north row,
flush with the core's north edge, and the third stands in the south row under
the eastern north pair, flush with the south edge. That puts both channel
mouths of the eastern column face to face across the street, nearest the
notch's inner corner, and leaves the south strip west of the south pair open
for the planner and the divider.

Placement puts the clip and the prefix sums at the south pair's channel mouth
and east of it, with the lane pipelines spread between the mouths and the
clip. The read from a macro has no logic, so it is the cheapest stage to
stretch, and the lanes are not fenced (run 05 of the run records).

The row header (``fakeregfile_128x64``) and the level table
(``fakeram7_128x64``, 16.72 by 21.6 um) stand at the west edge, the header in
the north row and the level table in the south row with its top on the
street. Both turn their pins east, towards the walk controller and the intake
at the street's west end, which also faces the aggressor and update pins.

======  ======================  ============  ======  ===========
lanes   macro                   x (um)        y (um)  orientation
======  ======================  ============  ======  ===========
0, 1    ``g_bank[0]``, ``[1]``  34.04, 57.52  87.31   MY, R0
2, 3    ``g_bank[2]``, ``[3]``  66.96, 90.44  87.31   MY, R0
4, 5    ``g_bank[4]``, ``[5]``  66.96, 90.44  2.23    R180, MX
header  ``u_header``            2.16          87.31   MY
level   ``u_level``             2.16          14.23   R180
======  ======================  ============  ======  ===========

Each row is one M4 track inside the core, because ``place_macro`` puts the
macros' pins on M4 tracks. The south pair is flipped top to bottom (R180,
MX), so that in both rows the read data pins lie nearest the street.

Each pair is also moved by at most half an M5 pitch (24 nm), so that its pin
edges lie on an M5 track. A bank's M4 supply bars start 48 nm inside its
pin edge, and 52 of its 210 pins lie level with a bar. The router reaches
such a pin with a via from M5, whose M4 end reaches 23 nm past the track. On
the edge that leaves 25 nm to the bar, where the spacing rule asks 24 nm. A
track 16 nm inside the edge left 9 nm, and two nets of ``g_bank[1]`` were
shorted and then left open (runs 09 and 10 of the run records). The channel
is 315 M5 pitches wide, so one move puts both pin edges of a pair on
tracks.

Channels and street
-------------------

A channel must be at least 12 um wide to hold the pin escapes and the hold
cells of two banks. Each bank has about 80 timed inputs (write data,
addresses, enables), and hold repair put 531 cells into the whole block in
run 09, so the cells take little of a channel's 508 um². The binding figure is
the tap rule instead. Rows next to a macro are cut back by a halo of 0.54 um,
and rows shorter than 14 um get no tap cell, so the channel is
14.04 + 2 × 0.54 = 15.12 um. The channel in front of the header has the same
width. Back to back, two banks keep 1.08 um between them, which the halos
leave free of rows.

A bank pair is therefore 31.84 um wide, and the two north pairs end at
x = 98.78 um, 9.9 um short of the leg's east edge. The street is centred on
the notch's inner corner when the rows allow it. Here the south row would
leave a strip of 12.4 um below it, too narrow for taps, so the row moves onto
the core's south edge and the street grows to 51.6 um.

The south pair's east bank (``g_bank[5]``) has logic on both sides, and no
horizontal track below M6 crosses a macro. Global routing therefore keeps a
tenth of M6 and M7 in reserve against a quarter below them (run 09 of the run
records).

Pins
----

Every pin sits on a track of its layer, four tracks (0.192 um) from the next.

=============================  ================================  =====  ================
ports                          edge                              layer  span
=============================  ================================  =====  ================
``agg_*``, ``upd_*`` (228)     west, on the street               M4     y 39.7 to 83.2
``fill_*``, first half (133)   notch, vertical edge              M4     y 67.8 to 93.5
``fill_*``, second half (133)  notch, horizontal edge            M5     x 110.8 to 136.5
``clk``, ``rst_n``             south, under the western leg      M5     x 30.0 and 30.2
``scan_*``, ``test_mode``      south, west of the clock          M5     x 20.6 to 23.8
APB, its clock and reset (83)  south, under the east block       M5     x 139.8 to 155.5
=============================  ================================  =====  ================

The fill pins lie inside the die's rectangle, on the notch boundary.
``place_pin`` takes any location, so the script places each one with its outer
end on the boundary (its centre 0.042 um inside) and fixes it. The notch's
obstruction would then touch the pins and leave no room for their wires and
vias, so the obstruction starts two tracks (0.096 um) beyond the vertical edge
on M3 to M5 and beyond the horizontal edge on M4 to M6. With the pullback on
the pin layers alone, the router left eleven spacing markers on the vias above
the M5 fill pins (run 09). The fills start at the inner corner, next to the
compactor. The control bits (``fill_last``, ``fill_level``, ``fill_ready``,
``fill_valid``) come first.

Clock tree
----------

The clock enters on the south edge under the western leg. ``flow/cts.tcl``
builds the register tree for both clocks and lets the builder size the clock
gates, which synthesis leaves at ``ICGx1``. The macros' clock pins stay on
their own gates, and the gates are sinks of the register tree, so the macros
are clocked with the registers and not by a tree of their own. A macro clock
pin takes 25 fF, which an ``ICGx1`` drives with about 290 ps of slew. Sized
gates drive them in 23 to 26 ps, and their latency lies within 20 ps of the
registers' mean.

The trunk, each net that drives a clock buffer or inverter, is routed on M6
and M7 under the rule ``clock_trunk``. M6 and M7 allow only the widths 0.032,
0.16, 0.288, 0.416 and 0.544 um (``LEF58_WIDTHTABLE`` of the technology
LEF), so double width is not a legal width there. The rule takes 0.16 um, the
least legal width of at least double, and 0.072 um of spacing, which the
spacing table asks beside any wire wider than 0.033 um and which is more than
twice the default 0.032 um. The router's check leaves no marker on the routed
trunk. Leaf nets, which drive only flops, gates and macros, route on M2 to
M5.

The tree aims at 32 ps on the sinks. On global routes the leaves carry about
half as much load again as the placement estimate, and a tree built for 40 ps
reached 60 ps there. After global routing the tree is evened out once more on
the routed estimates. That repair aims at the flops' clock pins, so the flow
then sizes up every clock buffer that drives any pin over the 50 ps limit on
those estimates, until its pins are 5 ps under it (run 11 of the run
records).

Power grid
----------

``flow/pdn.tcl`` builds one grid for the L:

======  ===========  =========  =========  ======================
layer   width (um)   spacing    pitch      role
======  ===========  =========  =========  ======================
M1, M2  0.018        rows       0.54       rails
M5      0.12         0.072      5.4        straps, across macros
M6      0.288        0.096      5.4        straps
M7      0.544        0.16       10.8       straps
M8      1.6          1.0        6.4        mesh, power only
M9      1.6          1.0        6.4        mesh, power only, pins
======  ===========  =========  =========  ======================

The M5 straps cross the macros, whose obstructions end at M4, and a macro
grid puts vias from their M4 supply bars up to M5. The vias from M6 to M7 use
a cut pitch of 0.078 um and those from M8 to M9 0.114 um. The kit's DRC deck
wants 45 nm between V6 cuts, more than the technology LEF says, and the M9
vias need the wider pitch for the GDS. M8 and M9 are spaced 1.0 um, the
spacing that the LEF asks of wires as long as the die.

The grid is fed at the chip's supply bumps on M9, 24 um apart on each rail,
as the integration notes derive. The sign-off configuration lists the bumps
as the supplies' sources, so the static drop is judged with the feed that the
chip will give.

Scan
----

After the floorplan, ``scan_swap`` in ``flow/scan.tcl`` replaces every flop
by its ``SDFH`` twin of the same drive and Vt, under the same name, and ties
every clock gate's test enable to ``scan_en``. After a first placement
without timing, ``scan_stitch`` cuts the core flops into seven stripes of
equal count by x. Each chain runs up the west half of its stripe and down the
east half, and within a half it runs in bands four rows high, east and west in
turn. A plain sort by y zigzagged across the half stripe, 3.9 um a link against
1.4 um, and every link loads a ``QN`` that also drives logic. The APB flops form
the eighth chain. A synchronizer's first stage is never left at the end of a
chain. ``SDFH`` has only ``QN``, so every link inverts.

======  =======  ==========
chain   clock    flops
======  =======  ==========
0 to 6  clk      1,301 each
7       apb_clk  82
======  =======  ==========

Routing
-------

Signals route on M2 to M7, and the first detailed route leaves no marker.
The routed block looks like this, with the supply nets, M8 and M9 left out:

.. image:: portolan_pra.png

Checks
------

``make ci-flow`` runs the flow through timing-driven global placement and
stops there if a constraint matches nothing, an endpoint has no constraint, a
macro leaves the core, overlaps another macro or the notch, or is not fixed,
or a supply pin is off its net or either grid is broken. It then runs the
floorplan check on that stage.

``make check_floorplan`` holds a placed DEF to the targets above:

- the die is 3:2 and the notch is blocked on every routing layer, with no
  row, cell or grid wire in it;
- the utilization at synthesis is 53% ± 1. The tolerance covers the rounding
  of *H* to two rows, which is worth 0.4%. As placed, scan, repair and timing
  buffers add about 9 points (62.0% in run 09), so the check also fails above 72%, where
  routing on M2 to M7 becomes doubtful;
- every pin is on its edge, and ``clk`` lies under the western leg;
- every macro turns its pin edge to a clear channel of 12 um or more, every
  bank faces a mirrored partner across its channel, the banks form pairs, and
  the header and the level table stand at the west edge;
- eight chains run from ``scan_in`` to ``scan_out``, seven on ``clk`` and one
  on ``apb_clk``, with every scan flop on one of them and none ending on a
  synchronizer's first stage;
- signals route on M2 to M7, and only the grid uses M8 and M9.

``make check_floorplan_fails`` turns one bank away from its channel and moves
``fill_valid`` to the west edge, and requires the check to reject the result.
