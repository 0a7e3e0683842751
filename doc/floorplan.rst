Floorplan
=========

Portolan-PRA is laid out flat as an L: a 3:2 box whose northeast corner
belongs to the trade publisher. The nine macros stand in the western leg, in
four mirrored pairs and the level table. Three pairs stand in a north row and
one in a south row, around a lane street. The row header pairs with the
seventh bank at the west end of the north row, and the level table stands at
the west end of the south row. The lanes spread along the street from the
channel mouths, the clip and the prefix sums sit east of the macro grid,
between the two eastern channel mouths and the fill port, and the fill buffer
and fill port sit at the notch's inner corner.
The planner and divider take the open south strip between the level table and
the south pair, and the APB slave and the profile registers take the south of
the eastern block, under their pins. The scripts in ``flow/`` find every
object by query and derive every coordinate from the outline. The figures
below are those of run 13 in the run records, unless another run is named.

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
standard cells            7,516 um²
macros (9)                2,608 um²
L core area at 53%        19,103 um²
*H*, rounded up to 0.54   129.06 um
*W*                       193.59 um
notch corner              (116.15, 71.01)
die box                   24,984.7 um²
L (die less notch)        20,489.5 um²
utilization at synthesis  53.0%
========================  ==============

*H* is rounded up to two rows, so *W* falls on the site grid, and the notch's
lower edge is moved to the nearest row (71.01 um against 0.55 *H* =
70.98 um). The rows that reach into the notch or its margin are cut off
before the taps go in. The notch carries a placement blockage and a routing
obstruction on every layer from M1 to Pad, and the power grid stops at it.

Macros
------

The seven order banks and the row header (all ``fakeregfile_128x64``, 8.36 by
33.6 um) stand in mirrored pairs. Each pair turns its pin edges towards a
shared channel, so a lane's read and write buses leave its bank into the
channel and come out on the lane street at the channel's mouth. Seven banks
leave one bank without a partner, and the header takes that place: header and
bank have the same master, so the odd pair mirrors like the others. Three
pairs stand in the north row, flush with the core's north edge, from the west:
the header with bank 6, then banks 0 and 1, then banks 2 and 3. The fourth
pair (banks 4 and 5) stands in the south row under the eastern north pair,
flush with the south edge. Both channel mouths of the eastern column then face
each other across the street, nearest the notch's inner corner, and the south
strip west of the south pair stays open for the planner and the divider.

The header pair goes furthest west because the walk controller and the book
update read the header, and both sit at the street's west end beside the
intake. Bank 6 is then the lane furthest from the clip. At placement its
channel mouth lies 165 um from the clip's registers (Manhattan), against
52 um for bank 5, and the reads from the banks keep 312 ps or more of slack.
The read from a macro has no logic, so it is the cheapest stage to stretch,
and the lanes are not fenced (run 05 of the run records).

The level table (``fakeram7_128x64``, 16.72 by 21.6 um) stands at the west
edge of the south row with its top on the street, and turns its pins east,
towards the level search and the intake.

======  ======================  ============  ======  ===========
lanes   macro                   x (um)        y (um)  orientation
======  ======================  ============  ======  ===========
header  ``u_header``            2.16          93.26   MY
6       ``g_bank[6]``           25.64         93.26   R0
0, 1    ``g_bank[0]``, ``[1]``  35.09, 58.57  93.26   MY, R0
2, 3    ``g_bank[2]``, ``[3]``  68.02, 91.50  93.26   MY, R0
4, 5    ``g_bank[4]``, ``[5]``  68.02, 91.50  2.23    R180, MX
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
not the cells. Rows next to a macro are cut back by a halo of 0.54 um and
snapped to the site grid, which leaves rows of 13.99 um in each channel.
Every row ends in an endcap at both ends, and the kit's endcap is its tap
cell, so a channel's short rows are tapped however narrow the channel is. The
channel was first sized to 14.04 + 2 × 0.54 = 15.12 um on the belief that
rows under 14 um get no tap. The endcaps make that bound void, and a channel
between 12 and 15.12 um has not been tried. Back to back, two pairs keep
1.08 um between them, which the halos leave free of rows.

A pair is therefore 31.84 um wide, and the three north pairs end at
x = 99.86 um, 14.13 um short of the leg's east edge (113.99 um). The street is
centred on the notch's inner corner when the rows allow it. Here the south row
would leave a strip of 13.0 um below it. Logic there would reach the street
only around the pair or over it on M5 and M7, so the script puts the row onto
the core's south edge whenever that strip would be under 20 um, a judgement
rather than a derived bound. The street between the macros' edges then grows
to 57.43 um. The open south
strip between the level table and the south pair is 49.1 um wide.

The south pair's channel is closed to the south by the die edge and to the
east by ``g_bank[5]``, and no horizontal track below M6 crosses a macro. Logic
placed in that channel reaches the eastern block only over the east bank on
M6. In the first placement of run 13 the planner's registers filled the
channel, and global routing ended one M6 track over its share on the bank's
east edge, where runs 10 and 11 had also left three edges over. A soft
placement blockage now covers the channel: global placement keeps out of it,
and the banks' own buffers and hold cells can still be put in beside the pins.
Global routing keeps a tenth of M6 and M7 in reserve against a quarter below
them (run 09 of the run records), and the flow stops before detailed routing
if any gcell edge is left over its share.

Pins
----

Every pin sits on a track of its layer. The fill pins stand six tracks
(0.288 um) apart and the others four tracks (0.192 um).

=============================  ================================  =====  ================
ports                          edge                              layer  span
=============================  ================================  =====  ================
``agg_*``, ``upd_*`` (228)     west, on the street               M4     y 42.6 to 86.2
``fill_*``, first half (133)   notch, vertical edge              M4     y 73.0 to 111.0
``fill_*``, second half (133)  notch, horizontal edge            M5     x 118.1 to 156.2
``clk``, ``rst_n``             south, east of the south pair     M5     x 106.9 and 107.1
``scan_*``, ``test_mode``      south, in the open south strip    M5     x 41.7 to 45.0
APB, its clock and reset (83)  south, under the east block       M5     x 146.9 to 162.6
=============================  ================================  =====  ================

Both rows of fill pins turn their wires west into the gcells at the notch's
inner corner. At four tracks apart, two of those gcells ended global routing
one horizontal track over their share in run 13, and at six tracks none did.

The fill pins lie inside the die's rectangle, on the notch boundary.
``place_pin`` takes any location, so the script places each one with its outer
end on the boundary and fixes it. No wire of the block may enter the notch,
so the notch is obstructed flush with its edges on every routing layer but
the pins' own. A pin that touches an obstruction is a short, and the
obstruction counts as wide metal, which asks 0.072 um of spacing, so M4 is
pulled back two tracks (0.096 um) from the vertical edge and M5 from the
horizontal edge. M4 and M5 run across those edges, so no wire fits in the
gap. The fill pins are 0.3 um deep, against 0.084 um for the other pins, so
that the router lands its vias on them clear of the flush layers.

Run 11 had pulled M3 to M6 back by two tracks along both edges, and the
router then ran M4 wires on the track that straddles the horizontal edge, 6 nm
inside the notch, and put via pads up to 17 nm inside it. The flush
obstruction takes that track away, and the wires that the fill pins on the
horizontal edge turn west then crowded the gcells below the inner corner, one
track over their share. The rows therefore start 2 um from the corner, and
global routing ends with no edge over its share (run 13). The control bits
(``fill_last``, ``fill_level``, ``fill_ready``, ``fill_valid``) come first.

Clock tree
----------

The clock enters on the south edge under the western leg, east of the south
pair (x = 106.9 um), which is the free stretch of that edge nearest the
centre of the clock sinks at about (97, 58). From the middle of the open south
strip (x = 43.5 um), where the first placement of run 13 put it, the first
trunk wire ran 80 um and the insertion delay was 279 to 300 ps. ``flow/cts.tcl``
builds the register tree for both clocks and lets the builder size the clock
gates, which synthesis leaves at ``ICGx1``. The macros' clock pins stay on
their own gates, and the gates are sinks of the register tree, so the macros
are clocked with the registers and not by a tree of their own. A macro clock
pin takes 25 fF, which an ``ICGx1`` drives with about 290 ps of slew. Sized
gates drive them in 23 to 26 ps, and their latency lies within 20 ps of the
registers' mean.

The trunk, each net that drives a clock buffer or inverter, is routed on M6
and M7 under the rule ``clock_trunk``, which keeps the minimum width of
0.032 um and takes 0.072 um of spacing, more than twice the default, against
crosstalk. A first rule at 0.16 um width carried twice the capacitance, which
a buffer-driven trunk feels more than the lower resistance, and sign-off's
extraction, whose rules hold one width a layer, priced it as a minimum-width
wire anyway. The flow's extraction then put the worst tree pin at 50.5 ps and
sign-off's at 46.6 ps. At the minimum width both read 44 ps (run 13 of the
run records). The router's check leaves no marker on the routed trunk. Leaf
nets, which drive only flops, gates and macros, route on M2 to M5.

The tree aims at 32 ps on the sinks. On global routes the leaves carry about
half as much load again as the placement estimate, and a tree built for 40 ps
reached 60 ps there. After global routing the tree is evened out once more on
the routed estimates. That repair aims at the flops' clock pins, so the flow
then sizes up every clock buffer that drives any pin over 45 ps on those
estimates, until its pins are at 45 ps or under, and checks the tree again
until no buffer changes. Sign-off's extraction reads the trunk as a
minimum-width wire, and on run 11's layout the routed estimate read no tree
pin more than 1.4 ps under it, so the aim keeps sign-off's reading about
3 ps inside the limit (run 13 of the run records).

Power grid
----------

``flow/pdn.tcl`` builds one grid for the L and a second one over the macros:

======  ===========  =========  =========  ===============================
layer   width (um)   spacing    pitch      role
======  ===========  =========  =========  ===============================
M1, M2  0.018        rows       0.54       rails
M5      0.12         0.072      5.4        straps
M6      0.288        0.096      5.4        straps, also across macros
M7      0.544        0.16       10.8       straps
M8      2.0          1.0        6.0        mesh, power only
M9      3.2          1.0        8.4        mesh, power only, pins
======  ===========  =========  =========  ===============================

Over each macro and its 0.27 um halo, the macro grid replaces the core
grid's M5 and M7 straps by denser ones:

======  ===========  =========  =========  ===============================
layer   width (um)   spacing    pitch      role
======  ===========  =========  =========  ===============================
M5      0.12         0.072      2.16       straps, vias to the M4 bars
M7      0.544        0.16       4.32       straps, vias to M6 and M8
======  ===========  =========  =========  ===============================

The pitch is that of a VDD and VSS pair, so each rail has one strap of each
layer per pitch. The macros' obstructions end at M4, and the M5 straps take
vias down to the macros' M4 supply bars. The vias from M6 to M7 use a cut
pitch of 0.078 um and those from M8 to M9 0.114 um. The kit's DRC deck wants
45 nm between V6 cuts, more than the technology LEF says, and the M9 vias need
the wider pitch for the GDS. M8 and M9 are spaced 1.0 um, the spacing that the
LEF asks of wires as long as the die.

The grid is sized for the chip's feed, micro-bumps 40 um apart with each rail
in a checkerboard, as the integration notes describe (run 14 of the run
records). A bank draws about 4 mW, and the core grid crosses it with only one
or two M5 straps and at most one M7 strap of each rail. With the previous
grid, at one position of the bumps, making M5 and its vias ideal took the VDD
drop from 1.41% to 0.51%, and making M6 ideal took it to 0.65%, while an
ideal M8 and M9 took it only to 0.95%. Most of the drop was therefore in the
last few microns into the banks. These figures are estimates from an
analysis script that was not committed, and run 14's record keeps them as
history.

The macro grid puts four straps of each rail on M5 and two on M7 over every
bank. They are vertical, so M6, the one horizontal signal layer over the
banks, keeps all its tracks. M8 takes the LEF's widest wire (2.0 um). M9 has
no width limit, and 3.2 um straps every 8.4 um still put two or three
straps of each rail under every pad.

The macro grid's straps block more M5 and M7 tracks over the macros, and no
track elsewhere. Counted on the six-lane layout, a track is blocked where a
minimum-width wire on it would come within the spacing rule of a strap:

==========================  ==============  ==============
tracks blocked              M5              M7
==========================  ==============  ==============
over a bank, before         10 or 19 / 175  3 to 22 / 131
over a bank, now            40 / 175        44 / 131
over all macros, before     142 / 1,573     149 / 1,176
over all macros, now        348 / 1,573     396 / 1,176
==========================  ==============  ==============

The routed six-lane layout used 2,633 um of M5 and 1,273 um of M7 over the
macros, about 5% and 3% of what those tracks offer there, so the straps leave
ample room. The street and the channels between the macros keep every track
they had.

The macro grid's halo is 0.27 um, one row. The core grid stops at the halo,
and at 0.54 um its M5 straps began just short of the first rail beside the
south macros, so that the grid generator dropped the vias to that rail. At
0.27 um the grid builds without a warning.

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
0 to 6  clk      1,438 (chain 6: 1,437)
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
  of *H* to two rows, which is worth at most 0.5 points (0.05 here). As placed, scan, repair and timing
  buffers add about 9 points (62.0% in run 09), so the check also fails above 72%, where
  routing on M2 to M7 becomes doubtful;
- every pin is on its edge, and ``clk`` lies under the western leg;
- every macro turns its pin edge to a clear channel of 12 um or more, every
  bank and the header face a mirrored partner across their channel in one
  row, the level table stands at the west edge, and the header does too
  unless it faces the level table (the eight-lane arrangement);
- eight chains run from ``scan_in`` to ``scan_out``, seven on ``clk`` and one
  on ``apb_clk``, with every scan flop on one of them and none ending on a
  synchronizer's first stage;
- signals route on M2 to M7, and only the grid uses M8 and M9.

``make check_floorplan_fails`` turns one bank away from its channel and moves
``fill_valid`` to the west edge, and requires the check to reject the result.
``make l8_check_floorplan`` and ``make l8_checks_fail`` run the same check
and its bad case on the eight-lane derivative.

Eight-lane derivative
---------------------

``portolan_pra_l8`` is the block at the lane count that the specification
plans: release 1.1's RTL with ``LANES`` = 8, eight order banks, the row header
and the level table, so ten macros and 1,024 orders. Its ports, pin edges,
clocks, modes, grade and targets are those of ``portolan_pra``, and its
cell name is ``portolan_pra_l8`` in every view. ``l8/rtl.patch`` renames the
top and sets the lane count on top of ECO 1's patches, and ``make l8_layout``
runs the same flow scripts into ``build/l8``. The seven-lane builds are left
as they are. This section is the derivative's plan, written before its
floorplan was coded and corrected by its review (rows D1 to D9 of
:doc:`design_review`). The figures are those of the derivative's first
floorplan and placement, and of its first synthesis.

Outline
~~~~~~~

Synthesis of the eight-lane RTL gives 56,136 cells, 11,245 of them registers
(``build/l8/syn/synth.log``). The floorplan script measures 8,392.8 um² of
cells and 2,889.2 um² of macros from the LEF views, and the rule above, 53%
of the L core area with *W* = 1.5 *H*, then gives:

========================  ==================  ==================
quantity                  ``portolan_pra``    ``portolan_pra_l8``
========================  ==================  ==================
cells and macros (LEF)    10,124.5 um²        11,282.0 um²
L core area at 53%        19,103 um²          21,287 um²
*H*, rounded up to 0.54   129.06 um           136.08 um
*W*                       193.59 um           204.12 um
notch corner              (116.15, 71.01)     (122.47, 74.79)
die box                   24,984.7 um²        27,776.6 um²
========================  ==================  ==================

The die box stays under the sign-off limit of 28,500 um² with 2.6% to spare.
The largest *H* under that limit is 137.70 um, which would admit 2.7% more
cell area.

Macros
~~~~~~

Eight banks form four mirrored pairs with no odd one left over, so the header
has no bank to pair with. The pairs keep the seven-lane slots: banks 0 and 1,
2 and 3, 4 and 5 in the north row from the west, and banks 6 and 7 in the
south row under the eastern north pair. The north row then ends at
x = 99.84 um, 20.5 um short of the leg's east edge (120.31 um), and a fourth
north pair (31.84 um) does not fit.

The header stands alone in the south row, east of the level table. It turns
its pin edge west and the level table turns its own east, so the two face
each other across one 15.12 um channel with their tops on the street. The
header is flipped top to bottom (MX) like the south pair, so that its read
data pins lie nearest the street. The walk controller, the intake's level
fetch and the book update read both macros, and they gather at that channel's
mouth, next to the aggressor and update pins at the street's west end. The
channel is closed to the south by the die edge and to the east by the header,
as the south pair's channel is, so it gets the same soft placement blockage.
The header's pin edge lies on an M5 track, as every pair's does.

============  ============================  =============  ======  ===========
lanes         macro                         x (um)         y (um)  orientation
============  ============================  =============  ======  ===========
0, 1          ``g_bank[0]``, ``[1]``        2.16, 25.64    100.27  MY, R0
2, 3          ``g_bank[2]``, ``[3]``        35.09, 58.57   100.27  MY, R0
4, 5          ``g_bank[4]``, ``[5]``        68.02, 91.50   100.27  MY, R0
6, 7          ``g_bank[6]``, ``[7]``        68.02, 91.50   2.23    R180, MX
level         ``u_level``                   2.16           14.23   R180
header        ``u_header``                  34.00          2.23    MX
============  ============================  =============  ======  ===========

The south strip would be 13.5 um tall under a street centred on the notch's
corner, so the south row stands on the core's south edge as before, and the
street between the rows is 64.56 um. The open south strip between the
header's halo and the south pair is 25.1 um wide, against 49.1 um at seven
lanes, and it needs to hold only the test pins and what placement puts there.
The script therefore asks one channel width of it for a lone header, against
two for the seven-lane arrangement.

Two other arrangements were considered. With the header in the north row, the
row needs 122 um of the leg's 120.3 um. With the south pair moved east to the
leg's east edge, the open strip grows to 45.6 um. That one was placed beside
the first, and lost:

=====================================  ====================  ==================
first placement (``build/l8``)         south pair under the  south pair at the
                                       eastern north pair    leg's east edge
=====================================  ====================  ==================
placed setup slack, SS                 +7.8 ps               −85.6 ps (TNS
                                                             −2,269 ps)
global route, gcell edges over share   0                     4, at the notch's
                                                             inner corner
setup slack after global route         +14.5 ps              not reached
=====================================  ====================  ==================

The south pair at the east edge takes the ground below the notch's inner
corner, where the clip and the fill port sit, and the fill pins' wires then
crowd the gcells at the corner.

Data flow to the clip
~~~~~~~~~~~~~~~~~~~~~

Each bank's read data (64 bits) leaves its pins into the pair's channel. As at
seven lanes, the lanes are not fenced and placement puts their registers near
the prefix sums and the clip, between the eastern channel mouths and the fill
port at the notch's inner corner (run 05 of the run records). The read from
the macro, which has no logic, therefore carries the long hop. Banks 0 and 1
are now furthest from the clip, in the slot of the seven-lane header pair, and
their read pins lie about 184 and 169 um (Manhattan) from the clip's
registers. At placement the worst read from ``g_bank[0]`` keeps 281 ps of
slack (to the planner's top slice, which reads lane 0 with the header), and
the worst reads from banks 1, 5, 6 and 7 keep 414 to 568 ps.

The eight read buses together carry 512 bits, spread over four channel
mouths. At global routing the flow stops if any gcell edge is over its share,
which judges the mouths, and no edge is over.

The clip closes the remaining-quantity update and the eight lanes' clips in
one cycle, as at seven lanes. The prefix sums of *q*' and *p* are formed and
registered in the two cycles before the clip, each by four carry-save levels
and one carry-propagate adder at seven lanes and at eight. The running amounts
(FIFO remainder and both budgets) compare and subtract a registered row total,
so their loops do not deepen with the lane count. The eighth lane adds one
clamp and fan-out: each running amount drives about 48 loads a bit against 42.
Synthesis's own timer reads −66.9 ps on the FIFO remainder's recurrence at
eight lanes, against −68.6 ps at seven, before layout repair. The first-fill
budget is the same pipeline, 22 cycles against the bound of 24.

Pins
~~~~

Every pin keeps its edge and its order. The script places them from the
outline, so they move with it:

=============================  ================================  =====  ================
ports                          edge                              layer  span (um)
=============================  ================================  =====  ================
``agg_*``, ``upd_*`` (228)     west, centred on the street       M4     y 46.1 to 89.7
``fill_*``, first half (133)   notch, vertical edge              M4     y 76.8 to 114.8
``fill_*``, second half (133)  notch, horizontal edge            M5     x 124.5 to 162.5
``clk``, ``rst_n``             south, east of the south pair     M5     x 110.1 and 110.3
``scan_*``, ``test_mode``      south, in the open south strip    M5     x 53.7 to 57.0
APB, its clock and reset (83)  south, under the east block       M5     x 155.3 to 171.1
=============================  ================================  =====  ================

Clock, scan and power
~~~~~~~~~~~~~~~~~~~~~

The clock enters on the south edge east of the south pair, and the trunk
routes on M6 and M7 under ``clock_trunk`` as at seven lanes. The tree aims at
32 ps on the sinks, and the macros' clock pins stay on their own gates
(nineteen at eight lanes). The trunk's wire over the macros stays on M6 and
M7, since the macros' obstructions end at M4.

Scan keeps eight chains, seven on ``clk`` and one on ``apb_clk``: six core
chains of 1,595 flops and one of 1,593, and the APB chain of 82.

The grid keeps the seven-lane layers, widths and pitches, and the macro grid
covers all ten macros. The static drop depends on where the bumps land on the
outline more than on the power density (run 14 of the run records), and the
new outline brings other pads into the L, so the seven-lane drop says nothing
about the derivative. The drop is judged on the derivative's first routed
layout, and its own supply feed and placement rule are written at the phase
that signs off.

Clock and power of the recovered derivative
-------------------------------------------

Release 2.1 recovers power on the eight-lane derivative without moving its
outline, pins or macros, so a chip can drop it into release 2.0's slot. The
cell keeps the name ``portolan_pra_l8``. It is built from the derivative's
sources with the patch ``l8/power.patch`` into ``build/l8_pr`` and is signed
off by ``signoff/portolan_pra_l8_pr.toml``, which freezes release 2.0's
ports, pins, pin order and outline and bounds ``power_mw`` at 48.86 mW. That
bound is release 2.0's 52.19 mW less 15% of the 22.19 mW that the design
controls. The other 30 mW are the ten locked macro estimates of 3 mW, which no
change can move. The baseline, measured on release 2.0's sign-off run, is run
21 of the run records.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the 22.19 mW, 7.83 mW are sequential, 5.48 mW are the clock tree and its
gates, 7.84 mW are the macros' own Liberty figures, and 1.05 mW is
combinational logic. Three causes stand out:

- Flops whose clock pin toggles in every cycle draw 7.6 mW, and 6.0 mW of
  that goes to flops whose value changes in under 1% of cycles. The 1,191
  profile and counter flops of ``u_regs`` (1.5 mW) and the 256 row bitmaps of
  ``u_book_map`` (0.28 mW) have a synchronous reset beside their enable.
  The reset reaches them through the test-mode bypass of the reset
  synchronizer and the reset pin's timing exceptions, and synthesis infers no
  clock gate for an enable that carries such a signal. The row pipe's stage
  registers (lanes, prefix sums, clip, write-back and the handle pipeline,
  about 5 mW) load in every cycle, valid row or not, while the workload keeps
  a row in a stage in only 3.6% of cycles.
- Placement upsizes every scan flop whose output slew passes 72 ps, and its
  setup repair sizes more, which left 5,142 x4 flops. An x4 takes 0.81 fJ a
  cycle at its clock pin against 0.51 fJ for an x1 or x2, and 0.63 fF of
  clock load against 0.47 fF.
- The clock tree is the tree builder's stock call. It took 711 RVT buffers
  (4.87 mW) and reaches the sinks after 287 ps at the slow corner, against the
  seven-lane slice's 190 ps.

The macros' clocks are already gated on their read and write enables, and
each bank's read clock runs in about 16% of cycles and its write clock in 14%.

Changes and their aims
~~~~~~~~~~~~~~~~~~~~~~

==  ================================================  =======================  ==========================
#   change                                            consumer                 aim (sign-off, mW)
==  ================================================  =======================  ==========================
1   The profile registers, event counters and row     ``u_regs``,              sequential −1.6
    bitmaps are clocked through the clock-gate        ``u_book_map``
    wrapper on their write, event or reset. Their
    content is the same as release 2.0's in every
    cycle.
2   Row-pipe stage registers load only when their     row pipe stages          sequential −5
    stage holds a row. Their value in an idle cycle
    is read by no output and no other register.
3   The clock tree is planned (below). Leaves no      clock tree               clock −0.2 net of the
    longer drive about 6,000 free-running flops,                               new gates' own clock
    and each new gate adds its own clock pin.                                  pins, and more from the
                                                                               tree's drivers
4   A recovery stage downsizes and swaps the Vt of    logic, repair buffers    under −0.3, and hot
    cells with slack, keeping margins for routing.                             leakage
==  ================================================  =======================  ==========================

Changes 1 and 2 alone should leave about 45 mW against the bound of 48.86 mW,
since about 7 mW of the 7.6 mW that ungated flops draw goes. Each change is
judged at placement or after the tree by the flow's own power estimate, which
reads the bench's workload activity, before it is routed. Changes 1 and 2
alter no port in any cycle: a comparison of every output port, cycle by cycle,
against release 2.0 across every run of the testbench and the upset run must
pass, and must fail on a patch that delays one fill by a cycle. The
registers of change 1 are compared with release 2.0's register by register.

Placement upsizes every scan flop whose output slew passes 72 ps, and its
setup repair sizes more, which left 5,142 x4 flops. An x4 takes 0.81 fJ a
cycle at its clock pin against 0.51 fJ for an x1 or x2. Capping them at x2 was considered and
dropped: the three paths that set the period start at x4 flops with 5 to
7.5 fF of load, where an x2 loses about 30 ps, and once change 2 gates them
most x4 flops no longer see every clock edge.

The recovered layout keeps release 2.0's outline. The floorplan script sizes
an outline from the netlist's area, and the new clock gates alone add about
200 um² of cells, which would raise the die by one row pair. The recovered
build therefore gives the script release 2.0's height (136.08 um), and its
utilization at synthesis rises to about 54%.

Clock tree
~~~~~~~~~~

Both clocks keep one register tree from their pins on the south edge, and the
macros' clock pins stay behind their own gates as sinks of it. The recovered
derivative's tree is planned rather than left to the builder's defaults:

- Buffers from one family, ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``
  in SLVT, with a ``BUFx16f`` at the root, as the seven-lane slice's tree
  took. A stage of these is 8 to 12 ps faster than RVT at the slow corner
  with a 30 ps input slew and 15 fF of load. The tree's 540 or so cells add
  under 1% of cells to the SLVT share (8.4% in release 2.0, against the
  limit of 35%).
- Clock wires are estimated at M5's resistance rather than the platform's
  default, which prices every clock wire at 51 ohm/um, more than twice M5's.
  The leaves route on M2 to M5, most of it on M3, whose resistance lies
  nearer M5's than the default.
- Sinks are clustered by the builder, 30 within 50 um, so that a leaf buffer
  drives nearby flops and gates. Every gated register now counts as one sink
  at its gate, which shrinks the leaf level.
- The latency aim is the seven-lane slice's, about 190 ps at the slow corner,
  so that a chip that carries both slices has less to balance, unless the
  measured clock power argues for a slower tree. The run record says which.
  The chip reaches release 2.0's slice about 90 ps early to balance it, so
  the integration notes give the new latency at both corners and the offset
  that replaces that one, and the new timing views carry it.
- The slew aim stays 32 ps at the sinks after the tree, and 45 ps on global
  routes, against the limit of 50 ps at every tree pin at both corners.
- The trunk keeps the rule ``clock_trunk`` on M6 and M7, and the leaves stay
  on M2 to M5, so at least 95% of the trunk's wire is on M6 and M7.

Scan and test mode
~~~~~~~~~~~~~~~~~~

Every clock gate that synthesis infers gets its test enable on ``scan_en``
when the flops are swapped for their scan twins, and the RTL's own gates take
``scan_en`` through the clock-gate wrapper. With ``scan_en`` high every gate
passes the clock whatever its enable, so every chain shifts through gated
registers as before, and the scan shift check flushes every chain of the new
layout. In capture the gates follow their enables, which are themselves
scanned. The enables of change 1 carry the core reset, which ``test_mode``
takes straight from ``rst_n``. The tester holds both resets steady while the
chains shift, and ``scan_en`` opens every gate whatever its enable.

Recovery stage
~~~~~~~~~~~~~~

After the tree and its repair, a stage of its own downsizes cells and swaps
their threshold voltage where slack allows, with setup held at zero or more at
the aged slow corner with 37 ps of uncertainty and hold at zero or more at the
fast corner with 8 ps, both as the constraints state them. It runs before
routing, where a resize costs no rerouting. Release 2.0 lost 7.6 ps of setup
slack between the tree and global routing, so the stage leaves every path at
least 15 ps of setup slack and 5 ps of hold slack, and it leaves the hold
delay cells alone. The routed repair then mends what extraction moves.

The stage sizes down only flops on free-running leaves, and keeps 60 ps of
output slew on them at placement. A flop behind a gate sees few clock edges,
so its drive costs little power, and the first recovered layout sized 12,000
flops down: global routing then buffered 657 of their outputs for the slew
limit, and the notch's inner corner went one track over its share. Threshold
swaps go from SLVT to LVT and from LVT to RVT on every cell but the tree's.

Notch corner
~~~~~~~~~~~~

Both rows of fill pins turn their wires west into the gcells at the notch's
inner corner. The recovered layout placed more of the fill logic there than
release 2.0's, and global routing left one horizontal edge below the corner
one track over its share. Its floorplan puts a soft blockage 6 um deep on the
rows south and west of the corner, which keeps global placement off it while
buffers can still go in beside the pins.

Spare cells and the busiest stretch
-----------------------------------

Release 2.2 turns both layouts of release 2.1, ``portolan_pra`` at 1.1 and
the recovered ``portolan_pra_l8``, into the base layers that a chip would
tape out. Each gets spare cells, so that a later change of function can be
made in metal alone, and each is judged for power and static drop at the
busiest stretch of the bench's runs as well as on the sustained workload.
The netlists, the RTL and ``REVISION`` stay those of release 2.1. This
section is the plan, written before the stage's script and corrected by its
review (rows T1 to T19 of :doc:`design_review`).

Spare mix
~~~~~~~~~

The mix follows what a late fix to this RTL needs. ECO 1 added 853 cells:
155 inverters, 140 XOR2 and 48 XNOR2 gates (the row-sum compare and its
adder), 137 flops (the counter and the check's registers), 107 OR2, 82 MAJ
(the counter's carries), and AND-OR gates for the status decode, nearly all
of them RVT at the smallest drive that the flow allows. Every cluster
therefore holds the same 16 spares in about those proportions, all RVT at
that drive:

==============  =====  ==========================================  ==========
cell            count  serves                                      width (um)
==============  =====  ==========================================  ==========
``SDFHx1``      2      a register bit, with its scan twin's pins   1.350
``ICGx1``       1      a clock gate for a new register field       0.972
``XOR2x2``      2      compare bit, counter sum                    0.594
``XNOR2x2``     1      compare bit                                 0.594
``MAJx2``       1      counter or adder carry                      0.486
``AO22x1``      1      mux select (the kit has no mux cell)        0.486
``OA211x2``     1      decode with an enable                       0.432
``AO32x1``      1      status select                               0.432
``OA21x2``      1      enable, decode                              0.378
``AND2x2``      1      enable, decode                              0.324
``OR2x2``       1      enable, decode                              0.324
``NAND2x1``     1      decode                                      0.324
``INVx1``       2      polarity, buffering, a constant 1           0.162
==============  =====  ==========================================  ==========

A cluster is 8.8 um of row, plus two tie cells. It serves a change of about
a dozen gates and two flops near one place, and about 700 gates and 90 flops
over the die. A change of ECO 1's size would still need new base layers. The
flops and gates are RVT because a spare's threshold voltage is fixed in the
base layers, and three quarters of the blocks' cells and nearly every cell of
ECO 1's logic are RVT.

Clusters
~~~~~~~~

Every standard cell must lie within 20 um of a cluster that holds every kind,
measured in a straight line from the cell's centre to the centre of the
cluster's farthest spare. A hook-up wire runs along the tracks, so it may be
up to 1.4 times as long, and longer where it must go around a macro. The
stage chooses cluster centres by a greedy cover of the placed cells at 17 um,
builds each cluster on the fill nearest its centre, measures the real
distances, and adds clusters for any cell still out of reach. About 45
clusters and 720 spares then serve each block, 1.2% of the seven-lane
block's 59,333 placed cells and 1.1% of the derivative's 66,614. With the
centres also held to free tracks (below), the stage built 41 and 49
clusters, 656 and 784 spares (run 25).

Cluster centres are chosen among the places that lie off every macro and its
halo, off the notch, and off the soft blockage at the notch's inner corner,
which only the derivative has. The soft blockages of the macro channels are
open to spares, because cells deep in a channel lie over 20 um from any place
outside it. The lane fences of the first placements are not in the released
databases, so nothing else bounds a cluster. The own check of the spares
measures the free M2, M3 and M4 tracks across a 5 um square at every cluster.

Ties and outputs
~~~~~~~~~~~~~~~~

Every spare input is tied low. Each cluster has two ``TIELOx1`` cells of its
own, named ``spare_tie*``, each on one net (``spare_low*``) that reaches only
spare inputs, about 21 of them. No spare input shares a tie cell or a net
with the functional logic, so a later hook-up that lifts a spare's input off
its tie changes no functional net. A low input leaves every spare at a
defined state, and an inverter then gives a constant 1. Spare outputs are
left unconnected. No sign-off entry is written for the spares, since
sign-off's structure and equivalence checks read neither tied inputs nor
unloaded outputs of cells as faults.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin is tied low with its other inputs, like its scan
enable, scan input and data. On a tree leaf each spare flop would cost 0.6 to
1.3 uW at the core clock (its pin's 0.51 fJ a cycle, its 0.45 fF and the
wire to it), 55 to 115 uW for the 90 spare flops of a block, and each leaf
that took one would move its skew. The released tree is also signed off, and
hanging spares on it would change it. A later hook-up then costs a route from
a free-running leaf net of the core clock. A new flop takes a leaf with slew
room at the slow corner, at most two new sinks a leaf and none on a leaf that
clocks a port register, as ECO 1 did. A new register of a gated field joins
that field's gated clock net. The hand-off's spare list gives each cluster's
nearest free-running leaves with their distance.

A spare flop that a later change uses joins a chain of the core clock in
metal, never the APB clock's chain and never beside a synchronizer's first
stage: its scan input takes the net of the nearest such flop's scan input,
that flop's scan input moves to the spare's output, and its scan enable
moves to that flop's ``scan_en`` net. The chain grows by one flop, which the
scan shift check then counts. ``SDFHx1`` has only an inverted output, as
every flop of the chains has.

Using the spares
~~~~~~~~~~~~~~~~

A later change is derived as ECO 1 was, with the spares left out of the
comparison, and each added gate then takes a free spare of its kind (or one
that it can be rewritten as) within 20 um and is reconnected in place rather
than created. Its sign-off configuration keeps ``base_layers`` against the
release 2.2 layout. Release 2.2 has no script for this step.

Where the stage runs
~~~~~~~~~~~~~~~~~~~~

There are two ways to put spares in:

- After global placement, as sign-off's guide on closing describes, in a new
  layout of each block from release 2.1's netlist. Clusters could then
  stand on a regular grid, and placement, the tree, repair and routing are
  built around them. Nothing of release 2.1's placement, tree, routing or
  timing is kept, and each block must close setup, hold, slew, trunk and
  power again, with release 2.1's thin hold margins (+7.5 and +6.6 ps) at
  risk.
- In the fill sites of the routed layouts of release 2.1. Every cell of the
  release keeps its place and size, the tree is the signed-off tree, and
  only the new tie nets are routed. The router may move the wires of a few
  neighbouring nets, so timing is judged again, and power rises only by the
  spares' leakage.

Release 2.2 takes the second way, because it is the one that a chip team would
tape out from a signed-off database: the layout, its timing, tree and power
are kept, and only fill gives way. About 6,900 um² (derivative) and
6,200 um² (seven-lane block) of fill stand in the released layouts, and the
clusters take about 110 um² of each.

The stage, ``flow/spares.tcl``, reads release 2.1's final database of each
block and writes a new one in a folder of its own (``build/sp`` and
``build/l8_sp``). It places each spare on a run of whole fill cells of its
own width, or of one site more. Most fill is two sites wide, so a spare of an
odd site count often leaves one site, which takes a one-site fill cell of the
replaced fill's flavour, named after the spare. No other cell moves. The
stage then creates the ties and their nets, routes those nets incrementally
and writes a list of the spares (instance, kind, place, cluster and tie)
beside the database. Spares and ties are created after every repair step,
so no tree builder, repair or recovery step sees them, and they are marked
do-not-touch for any later one. The existing scripts are not changed, so the
1.0, 1.1, 2.0 and 2.1 layouts rebuild byte for byte.

Decap
~~~~~

No decap cell is placed. The kit's decap cells have a LEF and no Liberty
view, so sign-off's timing, power and netlist checks could not read them, and
their leakage, which is not small for a thin-oxide decap, would go uncounted.
The static drop that sign-off judges does not depend on decap. The free
sites stay fill, which also leaves room for a later change's buffers. What
this leaves unjudged is the dynamic supply noise of the busiest stretch, which
no check of the project or of sign-off measures.

Sign-off of the spare layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout has a configuration of its own, ``portolan_pra_sp`` and
``portolan_pra_l8_sp``, with the locked limits, the supply feed of its block
and a ``[frozen]`` table that starts from release 2.1's final DEF. It keeps
ports, pins, pin order, outline, placement, clock tree and logic, except the
cells named ``spare*``, and a goal bounds the nets that the router moved. An
own check counts the spares by kind and cluster, measures every cell's
distance to a full cluster and the free tracks at every cluster, and checks
that every spare input is on a spare tie, that every spare output is unloaded
and that no spare was resized, moved or buffered after the stage.

Busiest stretch
~~~~~~~~~~~~~~~

A script of the project's own runs the bench's runs, counts the order banks'
reads in each core cycle and finds the stretch of at least 1,000 cycles with
the most reads a cycle. Sign-off's ``power`` and ``ir`` checks run again on
each spare layout with that stretch as the workload's window
(``portolan_pra_sp_peak`` and ``portolan_pra_l8_sp_peak``, with ``--only
power,ir``). They judge the drop and report the power; the power bound stays
on the sustained workload.

M8 and M9 are at their widest and densest, so a drop over 2% is fixed lower.
On the seven-lane block the header, at the die's north-west corner and
farthest from the supply bumps, reads 2.11% at the busiest stretch on release
2.1's grid. The stage therefore adds an M6 strap of each rail half a pitch
from each core M6 strap, over each macro of the north row, with vias to the
macro grid's M5 and M7 straps. That doubles the crossings through which the
macros draw current, at the cost of about 80 of the 525 M6 tracks over each macro (run
26). The derivative reads 1.38% and keeps its grid.

Speed grade 876.56 MHz
----------------------

The 876.56 MHz grade keeps this floorplan whole: outline, notch, pins, macro
places and orientations, channels, rows and the grid's M1, M2 and M5 to M7
straps with release 2.2's M6 straps over the north macro row. Two things
differ, and the grade's plan (:doc:`speed_grade_876`) gives their reasons.
The clock tree is built from SLVT buffers in clusters of 30 sinks within
50 um, priced on M5, as for the recovered derivative. M8 is laid as VSS,
VDD, VDD every 9 um in place of VSS, VDD every 6 um, because at the grade's
clock the busiest stretch drew 2.10% on VDD at the header, M8 carries that
current across the north row and is already at its widest strap, and the
VSS bumps stand beside the header. M9, which meets the bumps, stays as it
is. ``PDN_M8_VDD_DOUBLE`` selects that M8 in ``flow/pdn.tcl``, and
``g876/grade.mk`` sets it with the tree's variables.

Eight-lane derivative at 876.56 MHz
-----------------------------------

The eight-lane derivative at the grade keeps release 2.3's eight-lane
floorplan: outline, notch, pins, macro places and orientations, rows and
grid, with release 2.1's SLVT tree. Three settings differ, and the grade's
plan (:doc:`speed_grade_876`) gives their reasons. Global placement aims at
a density of 0.60 in place of 0.65, and the soft blockage at the notch's
inner corner is 10 um deep in place of 6 um, since at 0.65 the repair at
global routing left a gcell edge or three a track over their share where
both rows of fill pins turn west. The tree aims at 36 ps at the registers in
place of 32 ps, which took 47 leaf buffers and 0.17 mW (the flow's
estimate) out of the tree on the same placement (run 39). Utilization is 53.6% at global route, and the 53% of the outline is
judged on release 2.0's eight-lane netlist, which fixed it. ``g876/l8.mk``
sets all three.
