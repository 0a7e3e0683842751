Integration
===========

Portolan-PRA reaches the chip as one hardened block, laid out flat in an L
whose notch belongs to the trade publisher. The supply mesh is on M8 and M9,
and every signal is below M8. You place the block from its abstract, time it
from the model of each corner, and can time it flat from its netlist, the
parasitics and the flat constraints. The figures on this page come from the
hand-off views of the release build of run 16 in the run records (seven lanes),
unless another run is named.

Release 1.1 adds ECO 1 (:doc:`eco_1`) to that layout. It changes no port,
pin, outline, grid or supply, so the abstract, the supply feed and the bump
placement rule stay as they are, and the chip needs nothing new. Its timing
models, parasitics, netlist and power figures are the ECO layout's own, and
:doc:`release_1.1` gives their figures.

Outline and notch
-----------------

The block is the die box of 193.59 by 129.06 um less its northeast corner,
from (116.154, 71.01) to (193.59, 129.06). That notch of 77.436 by 58.05 um
is free on every layer, and the trade publisher is placed in it.

The abstract gives the box as its ``SIZE`` and the L as a polygon on the
``OVERLAP`` layer. Every layer that the block uses (the Vt implants, M1 to
M9 and Pad) is obstructed by two rectangles, the western leg
(0, 0)–(116.154, 129.06) and the southern leg (116.154, 0)–(193.59, 71.01).

The kit's technology LEF has its ``OVERLAP`` layer commented out. A reader
without that layer drops the section that names it, with a warning
(``ODB-0176`` in OpenROAD), so the outline stands in an obstruction section
of its own and the metal obstructions are read in any case. To get the L,
read a copy of the technology LEF with the three ``OVERLAP`` lines restored,
as ``make handoff`` does for its own check. A tool that places blocks by
their box will still report the publisher as overlapping this block, and
that check must be waived for the pair.

No routed metal of the block enters the notch: the notch is obstructed in
the layout flush with its edges, and ``make handoff`` stops if any wire or
via of the routed database reaches past them.

Pins
----

Every signal pin is 0.024 um wide, on a track of its layer, with its outer
end on the edge. The fill pins are 0.3 um deep and stand six tracks
(0.288 um) apart, and the others are 0.084 um deep and four tracks
(0.192 um) apart.

=================  =====  =====  ======================  ==============================================
edge               layer  count  span (um)               pins
=================  =====  =====  ======================  ==============================================
west               M4     228    y 42.636 to 86.220      ``agg_*``, ``upd_*``
notch, vertical    M4     133    y 73.020 to 111.036     ``fill_last``, ``fill_level``, ``fill_ready``,
                                                         ``fill_valid`` and 123 bits of ``fill_data``
notch, horizontal  M5     133    x 118.140 to 156.156    the other 133 bits of ``fill_data``
south              M5     18     x 41.724 to 44.988      ``scan_en``, ``test_mode``, ``scan_in``,
                                                         ``scan_out``
south              M5     2      x 106.908 and 107.100   ``clk``, ``rst_n``
south              M5     83     x 146.892 to 162.636    ``apb_clk``, ``apb_rst_n``, ``apb_p*``
=================  =====  =====  ======================  ==============================================

The supply pins are the M9 straps of the mesh, 3.2 um wide at a pitch of
8.4 um for each rail, and they stop short of the notch.

Clocks
------

``clk`` enters on the south edge under the western leg, east of the south
bank pair, and ``apb_clk`` on the south edge under the eastern part. Each is buffered inside the block to
its registers, so you connect one chip clock net to each pin. The block's
own tree adds the insertion delay below. The model carries it as the clock
tree path of the pin (early and late, with the grade's derates, here for the
sharpest edge in its table), and the sessions that wrote the views give the
mean arrival at the registers for an ideal edge at the pin:

===========  ======  ==============================  ====================
clock        corner  model, early to late (ps)       mean arrival (ps)
===========  ======  ==============================  ====================
``clk``      slow    168.2 to 197.4                  181.2
``clk``      fast    107.4 to 127.2                  112.9
``apb_clk``  slow    50.3 to 58.0                    52.3
``apb_clk``  fast    31.4 to 35.7                    33.0
===========  ======  ==============================  ====================

Your tree must reach the block's ``clk`` pin earlier than the chip's own
registers by about the mean arrival, so that the block's registers are
clocked with yours. Sign-off, which drives the pin with a ``BUFx2``, measured
189.8 ps at the slow corner and 116.9 ps at the fast one. The timing model
applies the insertion itself, so with ideal chip clocks the port arcs are
already referred to the block's registers.

Resets
------

Each reset is asserted low and asynchronous at its pin, and it is
synchronized by two flip-flops in its own domain; in release 2.6 the core's
reset reaches the logic behind the ports one ``clk`` cycle after the port
registers. The behaviour of each is in the interface description, section
"Resets".

=============  ======================  ================  ==================
reset          domain                  pin               minimum length
=============  ======================  ================  ==================
``rst_n``      ``clk``                 south, x 107.100  40 ns
``apb_rst_n``  ``apb_clk``             south, x 147.084  40 ns
=============  ======================  ================  ==================

Both resets may be asserted together, for the same 40 ns.

Test
----

Scan is muxed-D and full, in eight chains. Each chain starts at its
``scan_in`` and ends at its ``scan_out`` of the same index, and every link
is an ``SDFH`` flop, which has only ``QN``, so a chain inverts when its
length is odd.

=======  ===========  ======  ==============
chain    clock        flops   scan_out
=======  ===========  ======  ==============
0 to 5   ``clk``      1,438   not inverted
6        ``clk``      1,437   inverted
7        ``apb_clk``  82      not inverted
=======  ===========  ======  ==============

``portolan_pra_scan.txt`` lists the flops of each chain in shift order. In
shift mode both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are
held high. The constraints give each scan port 40% of its chain's clock
period on either side. In functional use you tie ``scan_en`` and
``test_mode`` low.

Supply feed
-----------

The chip feeds the block from flip-chip micro-bumps on a 40 um square
lattice, with VDD and VSS alternating in a checkerboard. The bumps of one
rail therefore lie 56.6 um apart on the diagonals, and each serves
3,200 um² of the block. Every bump has a 20 um square pad, which must land
with V9 cuts on every M9 strap of its own rail beneath it. With the straps
that the floorplan guide gives (M8 2.0 um every 6.0 um and M9 3.2 um every
8.4 um, for each rail), a pad covers two or three M9 straps and three or four
M8 straps of its rail. Over the L, each rail gets five to ten pads, some of
them cut by the die's edge. Pads over the notch and beyond the edge do not
feed the block.

Sign-off judges the drop at one phase of the lattice, with a VDD bump
centred at (75, 17.5) um in the block's own coordinates, and the chip must
place every slice at that phase. :doc:`bump_placement` gives, for each
orientation of a slice, mirrored ones included, the points at which the
chip's VDD and VSS bumps must be centred. No other phase has been judged.
The drop depends on how many crossings each pad covers, and that changes
when the lattice moves by a few microns.

=============================  ==================================================
quantity                       value
=============================  ==================================================
package class                  flip-chip micro-bumps, 40 um pitch
rail arrangement               VDD and VSS in a checkerboard
pad                            20 um square, on the rail's M9 straps
lattice phase                  VDD bump centred at (75, 17.5) um, block's axes
drop budget, each rail         2% of 0.70 V = 14 mV (typical corner)
static drop at that phase      VDD 1.47%, VSS 0.84% (run 16, estimate)
=============================  ==================================================

Sign-off holds each rail at its supply at the crossings of its own M8 and M9
straps that lie under one of its pads and inside the L, which is where the
V8 cuts carry the bump's current into the mesh. ``make power_sources`` finds
these crossings in the routed DEF and writes them into
``signoff/power_sources.toml``, which the sign-off configuration includes.
The same run writes the placement rule from the same phase, so the rule and
the judged feed cannot drift apart, and both are written again whenever the
routed DEF changes.

The figures are sign-off's, at the sustained workload's power of 46.7 mW.
They are estimates, because the macros' power is only what their Liberty
views state plus the specification's 3 mW each. A pad feeds the mesh at up
to twelve crossings spread over 20 um, and most of the drop lies in the last
few microns into the banks, which the denser M5 and M7 straps over the
macros in the floorplan guide serve.

The 2% is the block's own share. The drop in the package, in the bumps and
in the chip's own redistribution comes on top of it and must be budgeted at
the chip level, since the drops of the levels add.

Power
-----

Sign-off ran the sustained workload of the testbench on the routed netlist
and charged the power at the typical corner, 0.70 V. The macros' Liberty
views give only part of their power, so sign-off adds 3 mW to each macro as
an estimate. ``portolan_pra_power.txt`` has the whole breakdown.

=================  ======================  ============  ============  ==========
macro              cell                    Liberty (mW)  estimate      total (mW)
                                                         (mW)
=================  ======================  ============  ============  ==========
``g_bank[0]``      ``fakeregfile_128x64``  0.823         3.0           3.823
``g_bank[1]``      ``fakeregfile_128x64``  0.813         3.0           3.813
``g_bank[2]``      ``fakeregfile_128x64``  0.814         3.0           3.814
``g_bank[3]``      ``fakeregfile_128x64``  0.814         3.0           3.814
``g_bank[4]``      ``fakeregfile_128x64``  0.815         3.0           3.815
``g_bank[5]``      ``fakeregfile_128x64``  0.815         3.0           3.815
``g_bank[6]``      ``fakeregfile_128x64``  0.813         3.0           3.813
``u_header``       ``fakeregfile_128x64``  0.848         3.0           3.848
``u_level``        ``fakeram7_128x64``     0.685         3.0           3.685
9 macros                                   7.240         27.0          34.240
=================  ======================  ============  ============  ==========

The block takes 46.669 mW in all, of which 19.669 mW are the standard cells'
and macros' Liberty power and 27 mW the estimates. On one supply of 0.70 V
that is 66.7 mA into ``VDD`` and out of ``VSS``. Sign-off reports power, not
current, so the current is the power over the voltage.

Layout checks
-------------

Two checks judge the layout's rules, and they cover different areas. The
router's own rule check covers the whole die and reported no violation after
detailed routing. The kit's DRC deck runs only on the windows that sign-off
draws from the die: 52 of its 260 windows, and the other 208 were not run by
the deck. In those 52 windows no marker was judged, and 56,510 markers fell
in 14 rules that stock blocks of the kit also break, which sign-off does not
judge. Four further draws of 52 windows each, on the same layout with other
seeds, judged no marker either. Windows can repeat between draws, so no run
is known to have covered the whole die with the deck.

The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device, and it takes the macros as black boxes
with their LEF pins.

=====================================  ==================  =====================================
check                                  area                result (run 16)
=====================================  ==================  =====================================
router's rule check                    whole die           0 violations
kit's DRC deck                         52 of 260 windows   0 judged markers, 56,510 not judged
                                                           in 14 rules that stock blocks break
opens and shorts, GDS against netlist  whole die           0 opens of 59,182 nets, 0 shorts
antenna                                not run             the kit has no antenna rules
=====================================  ==================  =====================================

Estimates
---------

The macros have only a typical Liberty view, which the block reads at both
corners with derates of its own (0.90 early, 1.166 late at the slow corner and
1.10 late at the fast one). Every figure that rests on them is an estimate:
paths through a macro inside the block, the macros' power, and the static
drop. The port arcs of the timing models are not, because every input goes
straight into a flip-flop and every output comes straight from one.

Timing views
------------

Each corner's model, parasitics and constraints come from a session that
loads that corner's libraries alone. With both corners loaded, the fast model
would take the slow clock-to-output delays and hide hold misses at the chip
level.

The SPEF files are the parasitics that sign-off extracted and timed, so a
flat timing of the block with them starts from sign-off's own wires. An
extraction by the layout tool would not be the file that sign-off judged, so
the models are written from sign-off's parasitics too. The kit has one set of
extraction rules, so both files have the same values.

The model is written in the functional mode, with ``scan_en`` and
``test_mode`` held low. The flat SDC files, one for each mode and corner,
stand alone (no sourced file and no environment variable) and are in ps and
fF. They hold:

=========================  ==================================  ============================================
constraint                 value                               reason
=========================  ==================================  ============================================
clocks                     ``clk`` 1241.2 ps (10 ns in         the specification's targets; scan shifts at
                           shift), ``apb_clk`` 10 ns           the tester's 100 MHz
uncertainty                37 ps setup, 8 ps hold              the specification's margins
cell derate, slow          0.95 early, 1.113 late              5% of on-chip variation and 6% for ten
                                                               years of aging
cell derate, fast          0.95 early, 1.05 late               on-chip variation alone, since fresh silicon
                                                               sets the hold limit
net derate                 0.95 early, 1.05 late               on-chip variation
macro derate               0.90 early, 1.166 slow, 1.10 fast   10% of variation for typical-only views,
                                                               aged at the slow corner
transition limits          80 ps data, 50 ps clock             the grade's limits, below the library's
port budgets               aggressor 500 ps in, book update    the neighbours' shares of the period, each
                           560 ps in, fills 435 ps out,        counted from a register near the mean clock
                           ``fill_ready`` 520 ps in,           arrival (``-reference_pin``), so the files of
                           ready outputs 480 ps, APB 4 ns      the two corners name different registers
                           each way, scan 40% of the period
case analysis              ``scan_en``, ``test_mode``: 0 in    selects the mode's scan muxes and reset path
                           func, 1 in shift
crossing bounds            ``set_max_delay`` 1241.2 ps         the clocks are asynchronous, and every
                           between the clocks and from the     crossing ends at a two-flop synchronizer or
                           reset pins, with hold dropped       waits for a synchronized bit
output load                5 fF                                the specification's load
=========================  ==================================  ============================================

The files set no driving cell, because a model counts the driver into every
arc. Add your own drivers before you time the block flat.

In their own sessions, the views gave these worst slacks, next to
sign-off's. They differ by a few picoseconds, because the files set no input
drivers (with sign-off's ``BUFx2`` on every input, hold at the slow corner
reads as sign-off's here too) and the layout tool's timer reads the same
parasitics slightly differently.

=====  ======  ==========  =========  ========================
mode   corner  setup (ps)  hold (ps)  sign-off, setup / hold
=====  ======  ==========  =========  ========================
func   slow    +26.4       +12.8      +27.9 / +14.4
func   fast    +432.4      +5.6       +429.2 / +6.5
shift  slow    +541.7      +12.8      +535.2 / +14.4
shift  fast    +857.0      +5.6       +854.2 / +6.5
=====  ======  ==========  =========  ========================

Loading the views
-----------------

``make handoff_load`` reads the abstract and each corner's model, one corner
a session, into a small chip in which a chip register or a chip port drives
or takes every pin, with ideal clocks at the chip's ports. All 597 signal
pins bind, and every group of pins is timed:

=================  ==================  ==================
pins               slow, setup / hold  fast, setup / hold
=================  ==================  ==================
``agg_data``       +926.1 / +126.1     +1057.8 / +63.3
``upd_data``       +952.7 / +131.6     +1093.7 / +63.0
``fill_data``      +964.9 / +65.9      +1093.5 / +28.3
``fill_valid``     +1012.6 / +142.9    +1116.2 / +62.9
``apb_p*``         +9217.2 / +56.8     +9626.1 / +23.6
=================  ==================  ==================

The clock-to-output arc of ``fill_valid`` in the models, at the smallest load
and sharpest clock edge of their tables, is 325.4 to 351.8 ps at the slow
corner and 183.8 to 194.8 ps at the fast one, from the pin and with the
block's insertion delay included.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the layout flow and from the sign-off run that judged that
layout. It stops when the sign-off run's record of the DEF and GDS does not
match the layout.

===============================  ===========================================================
file                             content
===============================  ===========================================================
``portolan_pra.odb``             the routed database of the layout flow
``portolan_pra.def``             the routed database as DEF
``portolan_pra.gds``             the layout, with the kit's cell layouts merged in
``portolan_pra.lef``             the abstract: the L outline, pins and obstructions
``portolan_pra.v``               the routed netlist, without tap cells
``portolan_pra_slow.lib``        timing model at the slow corner, aged
``portolan_pra_fast.lib``        timing model at the fast corner
``portolan_pra_slow.spef``       sign-off's parasitics of the slow corner
``portolan_pra_fast.spef``       sign-off's parasitics of the fast corner
``portolan_pra_func_slow.sdc``   flat constraints of the functional mode at the slow corner
``portolan_pra_func_fast.sdc``   flat constraints of the functional mode at the fast corner
``portolan_pra_shift_slow.sdc``  flat constraints of scan shift at the slow corner
``portolan_pra_shift_fast.sdc``  flat constraints of scan shift at the fast corner
``portolan_pra_power.txt``       each macro's power and the block's, from sign-off's workload
``portolan_pra_trunk.txt``       each clock trunk net's wire by layer, and the share on M6
                                 and M7 (98.13% against at least 95%)
``portolan_pra_scan.txt``        the flops of each chain in shift order, with its ports and
                                 clock
===============================  ===========================================================

The trunk is every clock net that drives a clock buffer or inverter, from the
clock pin through the last cluster buffer. The nets that drive only
registers, clock gates and macros are leaves.

``make handoff`` also reads the abstract back in fresh sessions, with and
without the ``OVERLAP`` layer, and fails on an obstruction over the notch or
a pin off the L's edges. It reads each SDC file against the netlist at its
corner and fails on any message, an unmatched object among them.
``make handoff_fails`` shows both checks rejecting a bad input.

Eight-lane derivative
---------------------

``portolan_pra_l8`` is the same block at eight lanes (:doc:`floorplan`,
section "Eight-lane derivative"). Its ports, protocols, registers, pin edges,
clocks, resets, test pins and supply are those of ``portolan_pra``, and
everything above holds for it except what this section gives. Its cell name
is ``portolan_pra_l8`` in the netlist, DEF, GDS, abstract, Liberty (libraries
``portolan_pra_l8_slow`` and ``portolan_pra_l8_fast``) and flat SDC files, so
one chip can carry slices of both kinds. No submodule name reaches a view,
since both blocks are flat. ``make l8_handoff`` writes its views into
``build/l8/handoff/``, with the same files and read-back checks as above
under the derivative's name, and loads them into the small chip beside a
``portolan_pra`` slice of release 1.1. The figures below are those of the
release build, run 20 in the run records, which equal run 19's.

Outline and pins
~~~~~~~~~~~~~~~~

The die box is 204.12 by 136.08 um (27,776.6 um²), with the notch from
(122.472, 74.79) to the northeast corner. The abstract draws the L and leaves
the notch free, as for ``portolan_pra``. Every pin keeps its edge, layer,
pitch and order, and the rows move with the outline:

=================  =====  =====  ======================  ==============================================
edge               layer  count  span (um)               pins
=================  =====  =====  ======================  ==============================================
west               M4     228    y 46.140 to 89.724      ``agg_*``, ``upd_*``
notch, vertical    M4     133    y 76.812 to 114.828     ``fill_last``, ``fill_level``, ``fill_ready``,
                                                         ``fill_valid`` and 123 bits of ``fill_data``
notch, horizontal  M5     133    x 124.476 to 162.492    the other 133 bits of ``fill_data``
south              M5     18     x 53.724 to 56.988      ``scan_en``, ``test_mode``, ``scan_in``,
                                                         ``scan_out``
south              M5     2      x 110.076 and 110.268   ``clk``, ``rst_n``
south              M5     83     x 155.340 to 171.084    ``apb_clk``, ``apb_rst_n``, ``apb_p*``
=================  =====  =====  ======================  ==============================================

``fill_data[255:224]`` carries the eighth order's fill in this block, where
``portolan_pra`` holds it at 0.

Clocks
~~~~~~

The derivative's clock tree is built from RVT buffers, where the seven-lane
tree uses SLVT ones (run 19's record), so its insertion delay is longer. The
sessions that wrote the views give the mean arrival at the registers for an
ideal edge at the pin, and sign-off measured the latency with a ``BUFx2`` on
the pin:

===========  ======  ====================  ====================
clock        corner  mean arrival (ps)     sign-off latency (ps)
===========  ======  ====================  ====================
``clk``      slow    269.8                 287.1
``clk``      fast    146.1                 --
``apb_clk``  slow    80.5                  --
``apb_clk``  fast    42.8                  --
===========  ======  ====================  ====================

Your tree must therefore reach the derivative's ``clk`` pin about 90 ps
earlier at the slow corner than a ``portolan_pra`` slice's, to clock both
slices' registers with your own.

Supply feed and power
~~~~~~~~~~~~~~~~~~~~~

The derivative's drop is signed off at the same phase of the bump lattice in
its own axes as ``portolan_pra``'s: a VDD bump centred at (75, 17.5) um from
the lower-left corner of its die. Its rule is :doc:`bump_placement_l8`, and
its feed is ``signoff/portolan_pra_l8_power_sources.toml`` (VDD at 56 points
under 8 pads, VSS at 54 under 10). A chip that places each kind of slice by
its own rule puts both on one lattice. At that phase the drop is 0.96% on VDD
and 0.57% on VSS (estimates).

The block takes 52.192 mW on the sustained workload, of which 22.192 mW are
the standard cells' and macros' Liberty power and 30 mW the estimates of
3 mW for each of the ten macros. On one supply of 0.70 V that is 74.6 mA.
Each bank takes 3.790 to 3.800 mW, the header 3.821 mW and the level table
3.681 mW (``portolan_pra_l8_power.txt``).

Timing views
~~~~~~~~~~~~

The views are written as for ``portolan_pra``, one corner a session. In the
small chip beside a ``portolan_pra`` slice, all 597 signal pins of each block
bind at both corners, and every group of pins is timed:

=================  ==================  ==================
pins               slow, setup / hold  fast, setup / hold
=================  ==================  ==================
``agg_data``       +907.5 / +150.3     +1069.0 / +77.9
``upd_data``       +909.0 / +175.8     +1077.7 / +84.9
``fill_data``      +953.9 / +70.6      +1087.5 / +28.2
``fill_valid``     +1057.1 / +113.1    +1144.4 / +46.3
``apb_p*``         +9206.7 / +64.1     +9621.4 / +25.9
=================  ==================  ==================

The trunk report gives 98.12% of the trunk wire on M6 and M7, and the scan
report eight chains: six core chains of 1,595 flops, one of 1,593 and the APB
chain of 82.

Release 2.1
-----------

Release 2.1 replaces release 2.0's ``portolan_pra_l8`` with a layout of the
same function that takes less power (:doc:`floorplan`, section "Clock and
power of the recovered derivative"). It drops into 2.0's slot: the cell name
is ``portolan_pra_l8`` in every view, and the outline, the notch, every pin's
edge, layer, place and order, the macros' places, the supply pins and the
bump phase are release 2.0's, so the section above on the derivative's
outline, pins and supply feed holds as it stands. Sign-off holds the ports,
pins, pin order and outline to release 2.0's final DEF. What changes for the
chip is its power, its clock latency and its timing views. ``make
l8pr_handoff`` writes the views into ``build/l8_pr/handoff/``, under the same
file names as release 2.0's, and loads them into the small chip beside a
``portolan_pra`` slice of release 1.1.

Clocks
~~~~~~

The tree is now built from SLVT buffers, as the seven-lane slice's is, and
its insertion delay comes close to ``portolan_pra``'s. The sessions that
wrote the views give the mean arrival at the registers for an ideal edge at
the pin, and sign-off measured the latency with a ``BUFx2`` on the pin:

===========  ======  ===================  ===================  ======================
clock        corner  mean arrival, 2.0    mean arrival, 2.1    sign-off latency, 2.1
===========  ======  ===================  ===================  ======================
``clk``      slow    269.8 ps             183.9 ps             201.6 ps
``clk``      fast    146.1 ps             117.0 ps             125.1 ps
``apb_clk``  slow    80.5 ps              43.6 ps              61.7 ps
``apb_clk``  fast    42.8 ps              28.0 ps              36.2 ps
===========  ======  ===================  ===================  ======================

Your tree no longer needs to reach this slice's ``clk`` pin about 90 ps
earlier than a ``portolan_pra`` slice's. The two mean arrivals now differ by
2.7 ps at the slow corner and 4.1 ps at the fast one, so a chip that balanced
release 2.0's slice by an early clock must take that offset out, and the
block's timing views must be the new ones.

Power
~~~~~

The block takes 43.762 mW on the sustained workload, of which 13.762 mW are
the standard cells' and macros' Liberty power and 30 mW the estimates of
3 mW for each of the ten macros (release 2.0: 52.192 mW). On one supply of
0.70 V that is 62.5 mA. The macros take what they took in release 2.0, each
bank 3.790 to 3.800 mW, the header 3.821 mW and the level table 3.681 mW
(``portolan_pra_l8_power.txt``). At the bump phase of the derivative's rule
the drop is 0.93% on VDD and 0.77% on VSS (estimates).

Timing views
~~~~~~~~~~~~

In the small chip beside a ``portolan_pra`` slice, all 597 signal pins of
each block bind at both corners, and every group of pins is timed:

=================  ==================  ==================
pins               slow, setup / hold  fast, setup / hold
=================  ==================  ==================
``agg_data``       +888.6 / +142.4     +1044.2 / +74.5
``upd_data``       +943.7 / +161.9     +1092.3 / +76.7
``fill_data``      +949.6 / +79.4      +1086.7 / +35.6
``fill_valid``     +1043.3 / +133.6    +1132.5 / +61.6
``apb_p*``         +9255.4 / +66.5     +9644.7 / +26.5
=================  ==================  ==================

The trunk report gives 98.91% of the trunk wire on M6 and M7, and the scan
report eight chains: six core chains of 1,596 flops, one of 1,594 and the APB
chain of 82. The chains are ordered anew, so a chip's scan patterns for
release 2.0's slice do not apply.

Release 2.2
-----------

Release 2.2 makes both slices of release 2.1 into base layers for tape-out:
``portolan_pra`` at its 1.1 layout and the recovered ``portolan_pra_l8``
each get spare cells in their fill, so that a later change of function can be
made in metal alone (:doc:`floorplan`, section "Spare cells and the busiest
stretch"). No cell of release 2.1 moved or changed, and the netlist is
release 2.1's with the spares added. The cell names, outlines, notches,
every pin's edge, layer, place and order, the macros' places, the supply
pins and the bump phase are release 2.1's, so every section above holds as
it stands. Sign-off holds ports, pins, pin order, outline, placement, clock
tree and logic to release 2.1's final DEFs. ``make sp_handoff`` and ``make
l8sp_handoff`` write the views into ``build/sp/handoff/`` and
``build/l8_sp/handoff/`` under release 2.1's file names, and the second loads
both slices side by side into the small chip.

Spares
~~~~~~

===========================  ==================  ===================
                             ``portolan_pra``    ``portolan_pra_l8``
===========================  ==================  ===================
clusters                     41                  49
spares                       656                 784
tie cells (``TIELOx1``)      82                  98
spare and tie area           102.8 um²           122.9 um²
worst distance to a cluster  19.33 um            19.50 um
===========================  ==================  ===================

Each cluster holds two ``SDFHx1``, an ``ICGx1``, two ``XOR2x2``, two
``INVx1`` and one each of ``XNOR2x2``, ``MAJx2``, ``AO22x1``, ``OA211x2``,
``AO32x1``, ``OA21x2``, ``AND2x2``, ``OR2x2`` and ``NAND2x1``, all RVT. Every
spare input, clock pins included, is tied low on its cluster's own net
(``spare_low*``), and every spare output is open. The spares take no power
but their leakage (0.13 uW at TT and 1.6 uW at SS 100 C on the derivative).
The spare list (``portolan_pra_spares.txt``, ``portolan_pra_l8_spares.txt``)
gives every spare's instance, cell, place, orientation, cluster and tie, and
each cluster's three nearest free-running leaves of the core clock with
their distance. A change that uses a spare flop hooks its clock to such a
leaf, or to the gated net of the field that it joins, and stitches it into a
core clock chain; the floorplan guide's section on spare flops gives the
rules.

The seven-lane slice also gains M6 straps of both rails over the macros of
its north row, between the core grid's, which hold its drop at the busiest
stretch under 2%. They lie below M8 and M9 and change no supply pin.

Power
~~~~~

Each slice's power on the sustained workload and over the busiest stretch of
the bench's runs, 1,000 cycles of a full level walked row after row, in
which each order bank is read in 64% of the cycles against about 16% on the
workload (run 26 of the run records). Each macro counts 3 mW beyond its
Liberty figure in every column, so these are estimates:

========================  ========  ========  ==========================  =======================
slice                     average   busiest   drop at busiest, VDD / VSS  of which macro estimate
========================  ========  ========  ==========================  =======================
``portolan_pra``          46.73 mW  64.39 mW  1.93% / 1.12%               27 mW
``portolan_pra_l8``       43.76 mW  67.74 mW  1.38% / 0.91%               30 mW
12 × ``portolan_pra``     560.7 mW  772.7 mW  --                          324 mW
12 × ``portolan_pra_l8``  525.2 mW  812.9 mW  --                          360 mW
========================  ========  ========  ==========================  =======================

At 0.70 V twelve slices draw up to 1.16 A when all of them walk a full level
at once, which the bench shows only as a bound. Plan the chip's supply and
thermal budget on the busiest column, and the ten-year energy on the average.

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

The trees are release 2.1's, and sign-off's latency and skew moved by under
0.1 ps. The timing views are written anew from the spare layouts, with the
same file names, and every pin of both slices binds at both corners in the
small chip. The offsets that release 2.1 gave for balancing the two kinds of
slice hold.

Scan
~~~~

The spare flops lie off the chains, so both slices keep release 2.1's eight
chains and their order. A change that uses a spare flop adds it to one core
clock chain, and that chain's length and the chip's patterns change with it.

Release 2.3
-----------

Release 2.3 adds ECO 2 to both slices of release 2.2, in metal alone: a
``CONTROL`` register whose ``HALT`` bit stops a slice from taking
aggressors, and ``REVISION`` 2 in ``CONFIG`` (:doc:`eco_2`). Every cell of
release 2.2, spares and fill included, keeps its master and place, so the
cell names, outlines, notches, pins, macros' places, supply pins, bump phase
and base layers are release 2.2's, and every section above holds as it
stands. Sign-off holds ports, pins, pin order, outline and base layers to
release 2.2's final DEFs, and the wires and vias of M5 to M9 and V4 to V8
as well; the mask list shows M1's geometry unchanged.

The trading halt
~~~~~~~~~~~~~~~~

Write 1 to ``CONTROL`` (0x11C) to halt a slice, 0 to let it go on. By the
time the APB write ends, the slice takes no aggressor: an aggressor taken
before then finishes with all its fills, and one offered stays offered, with
``agg_valid`` held, until the halt ends. Book updates, profiles and counters
carry on. Read ``CONTROL`` to see ``HALT``. A core reset clears it and an APB
reset keeps it. The interface gives the cycle bounds (:doc:`interface`,
section "Trading halt"). A chip that halts a product group should also hold
the aggressors that it routes to that slice, since the port stays busy with
the offered one.

Software that reads ``CONFIG`` can tell release 2.3 by ``REVISION`` 2; bits
3:0 still give the lane count.

Masks
~~~~~

=====  ==========================================================
mask   release 2.3 against 2.2
=====  ==========================================================
V1     changed
M2     changed
V2     changed
M3     changed
V3     changed
M4     changed
other  the same, base layers, M1, M5 to M9 and V4 to V8 included
=====  ==========================================================

``make eco2_handoff`` and ``make l8eco2_handoff`` write the views into
``build/eco2/handoff/`` and ``build/l8_eco2/handoff/`` under release 2.2's
file names, with each slice's mask list (``*_masks.txt``, the per-layer
comparison with release 2.2's GDS) and spare list, in which each used spare
names the gate of the change that it makes. The second loads both slices
side by side into the small chip.

Clocks, timing views and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``HALT`` flop adds one clock pin to one free-running leaf of each slice,
and the trees are otherwise release 2.2's. The timing views are written anew
from the ECO layouts with the same file names; the APB ports see the new
register in their read path. The ``HALT`` flop joins chain 6 of each slice,
which grows by one flop, so the chip's patterns for that chain change.

Release 2.4
-----------

Release 2.4 adds the 876.56 MHz grade of the seven-lane slice,
``portolan_pra`` at a ``clk`` of 876.5625 MHz (1,140.8 ps), for a chip of
the faster grade (:doc:`speed_grade_876`). Its function, ports, registers,
cell name, outline, notch, pins, pin order, macro places, supply pins and
bump phase are release 2.3's, so a chip of the faster grade places the
slice where it placed release 2.3's and applies the same bump placement
rule. The layout is new: cells, nets, spares and every mask differ from
release 2.3's, and the hand-off views carry the same file names in
``build/g876/handoff/``. The eight-lane derivative is not yet at this grade:
``portolan_pra_l8`` stays at release 2.3 and 805.66 MHz, so a chip of the
faster grade carries only seven-lane slices.

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

Clock the slice at 876.5625 MHz and keep ``apb_clk`` and the scan shift clock
at 100 MHz. The port budgets are those of the other sections in nanoseconds,
since the neighbours' times do not shrink with the period: aggressor 500 ps
and book update 560 ps in, fills 435 ps out, APB 4.0 ns each way. The timing
views are written from the grade's constraints at 1,140.8 ps. The tree is
built from SLVT buffers and its mean arrival at the registers is 194.4 ps at
SS and 120.9 ps at FF, against release 2.3's 190.2 ps and 117.1 ps, so the
offsets for balancing release 2.3's slice hold within 4.2 ps; the grade's
sign-off bounds the arrival at SS to 210 ps. ``make g876_handoff`` loads the
slice into the small chip at the grade's period, where every pin binds at
both corners.

A ``CONTROL`` write whose setup phase falls in the first two ``apb_clk``
edges after ``apb_rst_n`` rises takes effect at most 14 ``clk`` cycles after
the third ``apb_clk`` edge after the rise. At this grade that bound is met
exactly in the worst phase, and a faster ``clk`` than 1.111 ns would break
it (:doc:`interface`, section "Trading halt").

Power
~~~~~

Power and drop on the sustained workload and over the busiest stretch of
bank reads at the grade's clock, with each macro at 3.27 mW beyond its
Liberty figure (3 mW scaled with the clock), so these are estimates:

=========================  ========  ========  ==========================  =======================
slice                      average   busiest   drop at busiest, VDD / VSS  of which macro estimate
=========================  ========  ========  ==========================  =======================
``portolan_pra``, 2.4      50.29 mW  69.33 mW  1.83% / 1.52%               29.4 mW
``portolan_pra``, 2.3      46.71 mW  64.39 mW  1.93% / 1.12% (2.2)         27 mW
12 × ``portolan_pra``,     603.4 mW  832.0 mW  --                          353 mW
2.4
=========================  ========  ========  ==========================  =======================

At 0.70 V twelve slices of the grade draw up to 1.19 A when all of them walk
a full level at once. The grade lays its M8 as VSS, VDD, VDD every 9 um to
hold the drop at the busiest stretch with release 2.3's bumps; its M9, which
meets the bumps, is release 2.3's.

Scan
~~~~

The grade has eight chains, seven on ``clk`` (1,458 flops each, the last
1,456) and one on ``apb_clk`` (82 flops), with its 82 spare flops off the
chains. The chains are new, so the chip's patterns for the grade are written
from its scan report (``portolan_pra_scan.txt``).

Release 2.5
-----------

Release 2.5 brings the eight-lane slice to the 876.56 MHz grade and gives
the synchronizers of both grades SLVT stage cells, so that a chip of the
faster grade can carry slices of both kinds and keep its synchronizers'
MTBF on a cool die (:doc:`speed_grade_876`).

=================================  ===============================  ============================
slice                              layout                           views
=================================  ===============================  ============================
``portolan_pra_l8`` at the grade   new, on release 2.3's eight-     ``build/l8_876/handoff/``
(``portolan_pra_l8_876``)          lane outline, pins, pin order,
                                   macro places and supply feed
``portolan_pra`` at the grade      release 2.4's, with the ten      ``build/g876_vt/handoff/``
with SLVT stages                   synchronizer stages swapped to
(``portolan_pra_876_vt``)          SLVT in place
=================================  ===============================  ============================

The eight-lane slice keeps release 2.3's function, registers, cell name,
ports, outline, notch, pins, pin order and bump phase, so the chip places it
where it placed release 2.3's and applies the same bump placement rule
(:doc:`bump_placement_l8`). Its cells, nets, spares and masks are new. The
seven-lane slice is release 2.4's in every shape but the SLVT implant of ten
cells.

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

Clock both slices at 876.5625 MHz and keep ``apb_clk`` and the scan shift
clock at 100 MHz, with the port budgets of release 2.4. The timing views of
both are written from the grade's constraints at 1,140.8 ps, one corner a
session.

=============================  =================  =================  ===========
slice                          mean arrival, SS   mean arrival, FF   worst hold
=============================  =================  =================  ===========
``portolan_pra_l8``, 2.5       205.3 ps           125.7 ps           +6.7 ps
``portolan_pra_l8``, 2.3       201.7 ps           125.1 ps           +7.5 ps
``portolan_pra``, 2.5          194.4 ps           120.9 ps           +4.7 ps
``portolan_pra``, 2.4          194.4 ps           120.9 ps           +6.8 ps
=============================  =================  =================  ===========

The eight-lane slice's arrival is 3.6 ps later than release 2.3's at SS, so
the offsets for balancing release 2.3's slice hold within that. The swap
leaves the seven-lane slice's tree as it was. Its worst hold is now the scan
hop into the second stage of the APB reset synchronizer, inside the block, at
+4.7 ps. Flat timing of the chip can read hold inside a block a few
picoseconds worse than the block alone, so time the chip flat with this
slice before tape-out.

The halt's bound after an APB reset is met exactly in the worst phase at
this grade by both slices (section "Release 2.4").

Power
~~~~~

Power and drop on the sustained workload and at the busiest stretch of bank
reads, at the grade's clock, with each macro at 3.27 mW beyond its Liberty
figure, so these are estimates:

==================================  ========  ========  ==========================
slice or mix                        average   busiest   drop at busiest, VDD / VSS
==================================  ========  ========  ==========================
``portolan_pra_l8``, 2.5            47.49 mW  73.69 mW  1.51% / 0.87%
``portolan_pra``, 2.5               50.29 mW  69.33 mW  1.83% / 1.52% (release 2.4)
12 × ``portolan_pra_l8``            569.8 mW  884.3 mW  --
6 × each                            586.6 mW  858.2 mW  --
12 × ``portolan_pra``               603.4 mW  832.0 mW  --
==================================  ========  ========  ==========================

The eight-lane slice draws less than the seven-lane one on the sustained
workload, since it keeps release 2.1's clock gating. The swapped slice's
power on the sustained workload equals release 2.4's to 0.01 mW, and its
busiest stretch was not judged again. At 0.70 V twelve eight-lane slices
draw up to 1.26 A when all of them walk a full level at once.

Masks of the swap
~~~~~~~~~~~~~~~~~

The swap changes one mask, SLVT (97/0), under the ten stage flops; every
other layer is release 2.4's shape for shape, and no cell moves. The views
folder holds the mask list (``portolan_pra_masks.txt``). A chip that already
holds release 2.4's slice therefore changes one implant mask for it.

Synchronizers over temperature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MTBF of a chip of twelve slices, as a multiple of its ten-year duty, at
0.63 V and aged, with the request handshake at 3.33e7 toggles a second and
the reset pins at the interface's bound of two toggles in 40 ns:

==========================  ========  =======  =======  =======
layout                      0 C       25 C     60 C     100 C
==========================  ========  =======  =======  =======
release 2.3, seven lanes    4.1e-4    2.8e-2   11       3.3e3
release 2.3, eight lanes    2.9e-3    0.38     205      6.2e4
release 2.4                 8.4e-5    6.8e-3   1.95     337
release 2.5, seven lanes    1.4e36    3.3e33   1.2e30   1.5e26
release 2.5, eight lanes    1.9e30    6.3e27   3.3e24   5.6e20
==========================  ========  =======  =======  =======

A chip of twelve slices of release 2.4 reaches 2.7e4 s (about 7 hours) at
0 C, and one of twelve of release 2.3's seven-lane slices about 1.5 days,
with the handshake and the reset pins both toggled at their bounds, which no
use of the chip comes near. Release 2.3's and 2.4's layouts keep their RVT
stages, so use them only where the die stays warm, or move to release 2.5's
slices.

Scan
~~~~

The eight-lane slice has eight chains, seven on ``clk`` (1,596 flops each,
the last 1,595) and one on ``apb_clk`` (82 flops), with its spare flops off
the chains; the chains are new, so the chip's patterns are written from its
scan report (``portolan_pra_l8_scan.txt``). The seven-lane slice's chains are
release 2.4's.

Release 2.6
-----------

Release 2.6 mends the core reset of both slices (:doc:`release_2.6`): the
port registers take the synchronized reset one ``clk`` edge ahead of the
logic behind them, so an aggressor or an update taken at the third edge
after ``rst_n`` falls is no longer lost in reset. The reset windows at the
ports, the APB side and every output in the comparison runs are release
2.3's; only the logic behind the ports takes the reset one edge later. Both
slices are laid out again, with SLVT synchronizer stages.

=================================  ===============================  ============================
slice                              layout                           views
=================================  ===============================  ============================
``portolan_pra`` at the grade      new, on release 2.3's outline,   ``build/g876_rs/handoff/``
(``portolan_pra_876_rs``)          pins, pin order, macro places
                                   and supply feed
``portolan_pra_l8`` at the grade   new, on release 2.3's eight-     ``build/l8_876/handoff/``
(``portolan_pra_l8_876``)          lane outline, pins, pin order,
                                   macro places and supply feed
=================================  ===============================  ============================

Both slices keep release 2.3's function, registers, cell names, ports,
outlines, pins, pin order and bump phase, so the chip places them where it
placed release 2.5's and applies the same bump placement rules. Their cells,
nets, spares, chains and masks are new, so a chip that moves from release
2.5 to 2.6 takes every mask of the slices anew.

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

Clock both slices as in release 2.5. The views are written from the grade's
constraints at 1,140.8 ps, one corner a session, and both slices loaded side
by side into the small chip bind all 597 signal pins at both corners.

=============================  =================  =================  ===========
slice                          mean arrival, SS   views' mean        worst hold
                               (sign-off)         arrival, SS / FF
=============================  =================  =================  ===========
``portolan_pra``, 2.6          194.2 ps           180.1 / 115.8 ps   +6.9 ps
``portolan_pra_l8``, 2.6       203.6 ps           189.5 / 120.8 ps   +7.1 ps
=============================  =================  =================  ===========

Release 2.5's seven-lane slice had its worst hold at +4.7 ps after the swap;
the new layout's is +6.9 ps. Flat timing of the chip can read hold inside a
block a few picoseconds worse than the block alone, so time the chip flat
with these slices before tape-out.

Power
~~~~~

On the sustained workload and at the busiest stretch of bank reads, at the
grade's clock, with each macro at 3.27 mW beyond its Liberty figure, so these
are estimates:

==================================  ========  ========  ==========================
slice                               average   busiest   drop at busiest, VDD / VSS
==================================  ========  ========  ==========================
``portolan_pra``, 2.6               50.60 mW  69.73 mW  1.84% / 1.52%
``portolan_pra_l8``, 2.6            47.51 mW  74.13 mW  1.54% / 0.88%
==================================  ========  ========  ==========================

Synchronizers over temperature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MTBF of a chip of twelve slices, as a multiple of its ten-year duty, on
the same terms as in section "Release 2.5" (run 45):

==========================  ========  =======  =======  =======
layout                      0 C       25 C     60 C     100 C
==========================  ========  =======  =======  =======
release 2.6, seven lanes    3.4e34    1.3e32   8.5e28   1.9e25
release 2.6, eight lanes    1.3e30    4.2e27   2.2e24   3.6e20
==========================  ========  =======  =======  =======

Both hold the target of 1,000 times at every temperature. The seven-lane
figures are below release 2.5's swap (1.5e26 at 100 C), since the new
layout places and times its stages anew; the core reset synchronizer gives
most of the rate.

Scan
~~~~

The seven-lane slice has eight chains, seven on ``clk`` (1,458 flops each,
one of 1,457) and one on ``apb_clk`` (82 flops); the eight-lane slice has
seven on ``clk`` of 1,596 flops each and one on ``apb_clk`` of 82. Both keep
their spare flops off the chains. The chains are new, so the chip's patterns are written from each slice's scan report
(``portolan_pra_scan.txt``, ``portolan_pra_l8_scan.txt``).
