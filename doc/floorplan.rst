Floorplan
=========

Portolan-PRA is laid out flat as an L: a 3:2 box whose northeast corner
belongs to the trade publisher. The ten macros stand in the western leg in two
rows around a lane street, and the clip and compactor sit at the notch's inner
corner. The banks fill the leg's full height, so the leg has no southern
strip. The planner and divider sit beside the level table, and the APB slave
and the profile registers take the south of the eastern block, under their
pins. The scripts in ``flow/`` find every object by query and derive every
coordinate from the outline, so the floorplan follows the netlist until RTL
freeze. The figures below are those of run 05 in the run records.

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
standard cells            8,291 um²
macros (10)               2,889 um²
L core area at 53%        21,095 um²
*H*, rounded up to 0.54   135.54 um
*W*                       203.31 um
notch corner              (121.99, 74.52)
utilization at synthesis  52.9%
========================  ==============

*H* is rounded up to two rows, so *W* falls on the site grid, and the notch's
lower edge is moved to the nearest row (74.52 um against 0.55 *H* =
74.55 um). The rows that reach into the notch or its margin are cut off
before the taps go in. The notch carries a placement blockage and a routing
obstruction on every layer from M1 to Pad, and the power grid stops at it.

Macros
------

The eight order banks (``fakeregfile_128x64``, 8.36 by 33.6 um) stand in
mirrored pairs. Each pair turns its pin edges towards a shared channel, so a
lane's read and write buses leave its bank into the channel and come out on
the lane street at the channel's mouth. Two pairs stand in a row flush with
the north edge of the core, and two in a row flush with the south edge. The
street between the rows leads east straight to the notch's inner corner,
where the clip, the compactor and the fill registers gather all eight lanes.

Placement puts the lane pipelines at the street's east end, beside the clip,
and the read buses run along the street to them. The read from a macro has
no logic, so it is the cheapest stage to stretch. Fencing the lanes at their
mouths moved the long hop onto the prefix sums and cost 13 ps of worst slack
(run 05 of the run records), so the lanes are left free.

The row header (``fakeregfile_128x64``) and the level table
(``fakeram7_128x64``, 16.72 by 21.6 um) stand at the west edge, the header in
the north row and the level table in the south row with its top on the
street. Both turn their pins east, towards the walk controller and the intake
at the street's west end, which also faces the aggressor and update pins.

=========  ========================  ===========  ============
lanes      macro                     x (um)       orientation
=========  ========================  ===========  ============
0, 4       ``g_bank[0]``, ``[4]``    34.02        MY, R180
1, 5       ``g_bank[1]``, ``[5]``    57.50        R0, MX
2, 6       ``g_bank[2]``, ``[6]``    66.94        MY, R180
3, 7       ``g_bank[3]``, ``[7]``    90.42        R0, MX
header     ``u_header``              2.16         MY
level      ``u_level``               2.16         R180
=========  ========================  ===========  ============

The north row starts at y = 99.74 um and the south row at y = 2.23 um. Each
is one M4 track inside the core, because ``place_macro`` puts the macros'
pins on M4 tracks. The south-row banks are flipped top to bottom (R180, MX),
so that in both rows the read data pins lie nearest the street.

Channels and street
-------------------

A channel must be at least 12 um wide to hold the pin escapes and the hold
buffers of two banks. Each bank has about 80 timed inputs (write data,
addresses, enables), and with up to five hold buffers each a channel holds
some 800 buffers, or about 60 um² of its 508 um². The binding figure is the
tap rule instead. Rows next to a macro are cut back by a halo of 0.54 um, and
rows shorter than 14 um get no tap cell, so the channel is 14.04 + 2 × 0.54 =
15.12 um. The channel in front of the header and the level table has the same
width. Back to back, two banks keep 1.08 um between them, which the halos
leave free of rows.

A bank pair is therefore 31.84 um wide, and the macro grid ends at
x = 98.78 um, 21 um short of the leg's east edge. The street is centred on
the notch's inner corner when the rows allow it. Here the south row would
leave a strip of 13.5 um below it, too narrow for taps, so the row moves onto
the core's south edge and the street grows to 64.0 um.

Pins
----

Every pin sits on a track of its layer, four tracks (0.192 um) from the next.

=============================  ===========================  =====  ================
ports                          edge                         layer  span
=============================  ===========================  =====  ================
``agg_*``, ``upd_*`` (228)     west, on the street          M4     y 70.7 to 89.1
``fill_*``, first half (133)   notch, vertical edge         M4     y 74.9 to 100.2
``fill_*``, second half (133)  notch, horizontal edge       M5     x 122.4 to 147.7
``clk``, ``rst_n``             south, under the banks       M5     x 66.4 and 66.6
``scan_*``, ``test_mode``      south                        M5     x 76.4 to 79.6
APB, its clock and reset (83)  south, under the east block  M5     x 154.7 to 170.2
=============================  ===========================  =====  ================

The fill pins lie inside the die's rectangle, on the notch boundary.
``place_pin`` takes any location, so the script places each one with its outer
end on the boundary (its centre 0.042 um inside) and fixes it. The notch's
obstruction would then touch the pins and leave them no access, so
on the pin's own layer the obstruction starts two tracks (0.096 um) beyond the
boundary: on M4 beyond the vertical edge, on M5 beyond the horizontal one.
The fills start at the inner corner, next to the compactor. The control bits
(``fill_last``, ``fill_level``, ``fill_ready``, ``fill_valid``) come first.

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

The grid is fed through its M9 pins. The static drop is judged on a routed
design with the bump pitch of the integration notes. It has not been run yet.

Scan
----

After the floorplan, ``scan_swap`` in ``flow/scan.tcl`` replaces every flop
by its ``SDFH`` twin of the same drive and Vt, under the same name, and ties
every clock gate's test enable to ``scan_en``. After a first placement
without timing, ``scan_stitch`` cuts the core flops into seven stripes of
equal count by x and runs each chain up the west half of its stripe and down
the east half. The APB flops form the eighth chain. A synchronizer's first
stage is never left at the end of a chain. ``SDFH`` has only ``QN``, so every
link inverts.

======  =======  ==========
chain   clock    flops
======  =======  ==========
0 to 5  clk      1,575 each
6       clk      1,574
7       apb_clk  82
======  =======  ==========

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
  buffers add about 12 points, so the check also fails above 72%, where
  routing on M2 to M7 becomes doubtful;
- every pin is on its edge, and ``clk`` lies under the western leg;
- every macro turns its pin edge to a clear channel of 12 um or more, and
  every bank faces a mirrored partner across its channel;
- eight chains run from ``scan_in`` to ``scan_out``, seven on ``clk`` and one
  on ``apb_clk``, with every scan flop on one of them and none ending on a
  synchronizer's first stage;
- signals route on M2 to M7, and only the grid uses M8 and M9.

``make check_floorplan_fails`` turns one bank away from its channel and moves
``fill_valid`` to the west edge, and requires the check to reject the result.
