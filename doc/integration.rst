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
