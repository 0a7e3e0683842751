Integration
===========

Portolan-PRA is handed to the chip as one hardened block, laid out flat, with
its supply mesh on M8 and M9 and every signal below M8. The chip feeds that
mesh from its own supply bumps, and the bump pitch over the block is a
requirement on the chip that these notes derive. The floorplan guide gives
the outline, the pins and the grid.

Supply bumps
------------

Each rail's bumps must lie on a square lattice of 24 um or less over the
block, on the rail's own M9 straps, with the two lattices offset by half a
pitch in both directions. The sign-off configuration lists the 56 points that
this gives inside the outline (34 on VDD and 22 on VSS, since the notch and
the die edge cut the offset lattice more).

============================  ==========================================
quantity                      value
============================  ==========================================
drop budget, each rail        2% of 0.70 V = 14 mV (typical corner)
mesh, each rail               1.6 um straps every 6.4 um on M8 and M9
first estimate of the pitch   30 um
pitch required of the chip    24 um
measured drop at 24 um        VDD 8.2 mV (1.17%), VSS 11.0 mV (1.58%)
largest pitch by measurement  27 um
============================  ==========================================

The drop of a mesh fed at points grows with the current that each point
carries, which is the current density times the area it serves, p², and with
the distance that current spreads, about p again, less a slowly varying
logarithm. At a fixed power the drop therefore scales close to p². The design
review (finding R10) put the drop at 5.5% for bumps 50 um apart at about
5 W/mm². Scaled by p², 2% allows 50 × √(2 / 5.5) = 30 um. That figure rests on
an estimate, so the block takes 24 um, four fifths of it.

Sign-off then measured the static drop on the routed block, fed at exactly
those points, at the workload's power of 40.6 mW (30.5 mW of it in the
macros, each charged 3 mW beyond its Liberty figure). VSS, with fewer feeds, sets the limit: scaled by p², its
1.58% reaches 2% at 24 × √(2 / 1.58) = 27 um. Note that the drop is an
estimate, because the macros' power is only what their Liberty views and that
charge state.

The 2% is the block's own share. The drop from the package to the bumps comes
on top of it and must be budgeted at the chip level, since the drops of the
levels add.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``.
Each comes from the final database of the layout flow, so you get views that
match the GDS that sign-off judged.

==========================  ====================================================
file                        content
==========================  ====================================================
``portolan_pra.gds``        the layout, with the kit's cell layouts merged in
``portolan_pra.lef``        the abstract: outline, pins and obstructions
``portolan_pra.v``          the routed netlist, without taps and fill cells
``portolan_pra_slow.lib``   timing model at the slow corner
``portolan_pra_fast.lib``   timing model at the fast corner
``portolan_pra_slow.spef``  parasitics of the routed wires, slow corner
``portolan_pra_fast.spef``  parasitics of the routed wires, fast corner
``portolan_pra_slow.sdc``   flat constraints of the functional mode, slow corner
``portolan_pra_fast.sdc``   flat constraints of the functional mode, fast corner
==========================  ====================================================

The GDS and the netlist are copies of the flow's final views. The abstract
has the die's box (184.68 by 123.12 um) as its size. Every signal pin is on
its own layer at the edge where the floorplan guide puts it, and the supplies
are the M9 straps of the mesh (``VDD`` and ``VSS``). Every layer that the
block uses is obstructed over the L and over the notch, and each obstruction
is written as three rectangles, the two legs of the L and the notch, so that
you can see the outline in the file. The fill pins lie on the notch's two
inner edges, at the boundary of the L, as the other pins lie on the die's
edges.

Each corner's timing model, SPEF and SDC come from a session that loads that
corner's libraries alone. With both corners loaded, the fast model would take
the slow clock-to-output delays and hide hold misses at the chip level. The
session reads the functional mode's constraints (``scan_en`` and
``test_mode`` held low) and the grade of that corner, less the line that sets
a driving cell on every input. A model counts that cell into every input arc,
and the chip drives the ports with its own cells. The SDC files therefore
have no driving cell either, and you must add the chip's own drivers. The
routes are extracted with the kit's single set of rules, so both SPEF files
have the same values. The two SDC files differ in their derates, and in the
flop that each port budget counts from (``-reference_pin``), which the
constraints pick at the mean clock arrival of the corner.

The macros have a typical view alone, which the flow reads at both corners.
Arcs through a macro in either model are therefore estimates.

The views of the signed-off layout gave these worst slacks in their own
sessions:

==============  ============  ============
corner          setup (ps)    hold (ps)
==============  ============  ============
slow            +24.9         +8.1
fast            +420.2        +5.6
==============  ============  ============
