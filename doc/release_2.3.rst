Release 2.3
===========

Release 2.3 is ECO 2 on both blocks of release 2.2, made in metal alone on
the spare cells that release 2.2 put into their fill: a ``CONTROL`` register
at 0x11C whose ``HALT`` bit holds ``agg_ready`` low, so that a chip can stop
one product group at its slice as a circuit breaker while book updates,
fills and the registers carry on, and ``REVISION`` 2 in ``CONFIG``
(:doc:`eco_2`; :doc:`interface`, section "Trading halt"). Every cell of
release 2.2, spares and fill included, keeps its master and place; six masks
change, V1, M2, V2, M3, V3 and M4, and every other layer, the base layers
and M1 included, is release 2.2's.

Release 2.2's layouts were not reopened: ``make`` still builds them, and
their final DEFs, and those of releases 1.0 to 2.1, equal the released ones
byte for byte (``runs/released_defs.md5``). The ECO 2 layouts are written by
their own steps from release 2.2's routed databases into ``build/eco2`` and
``build/l8_eco2``.

Commits
-------

================  ==========  ==================================================
what              commit      note
================  ==========  ==================================================
release 2.2       161dc63     release 2.2's build, unchanged here
plan              9789f28     the interface's section "Trading halt", the
                              register and the plan
RTL and bench     98bbdc0,    the RTL patches of both blocks and the bench patch
patches           728cfc2     with its halt run
ECO 2 stage       479334b,    the mapping, the route, the splice and the finish;
                  f89b24e     own checks and the mask list
route fixes and   37f2bdc,    both layouts clean in sign-off's routing and
review            c0de243     parasitics; findings H1 to H6
records           a02ca90     both layouts' sign-off figures (run 29)
release build     e89ed7d     run 32 built and signed off both ECO 2 layouts
                              from a fresh clone with an empty build folder;
                              it adds to a02ca90 documents, the pictures, the
                              tools guide's rows, the netlist check's tools
                              row, and the mask list's Python for an
                              environment without ``PYTHON_EXE``, which a
                              first release build and CI run failed at
================  ==========  ==================================================

Later commits add run records, documents, the spare tables' script, the
ECO 2 bench groups in CI and the ECO 2 DEFs to the list of released DEFs;
none changes an input of a layout or of sign-off.

What changed
------------

=====================================  ===========================  ===========================
change                                 ``portolan_pra``             ``portolan_pra_l8``
=====================================  ===========================  ===========================
function                               ``CONTROL`` with ``HALT``,   the same
                                       ``REVISION`` 2
spares used                            47, in 16 of 41 clusters     46, in 12 of 49 clusters
``HALT`` flop                          ``spare_c36_SDFHx1_1``       ``spare_c44_SDFHx1_1``
nets whose pins change (rerouted)      95 (at most 150)             92 (at most 150)
cells added, removed, moved, resized   0                            0
masks changed                          V1, M2, V2, M3, V3, M4       V1, M2, V2, M3, V3, M4
scan chain 6                           one flop longer (1,458)      one flop longer (1,595)
=====================================  ===========================  ===========================

Targets
-------

The figures are those of run 32 unless another run is named; the README
gives them against each limit. They equal run 29's, which built the same
layouts in the work tree.

==============================================  ================  ===================
target                                          ``portolan_pra``  ``portolan_pra_l8``
==============================================  ================  ===================
SIGNOFF PASS with every locked limit and goal,  yes               yes
``frozen`` included, and ``--release``
setup at SS 0.63 V 100 C, aged, 37 ps           +21.0 ps          +21.7 ps
hold at FF, 8 ps                                +6.6 ps           +7.5 ps
clock slew at every tree pin, SS / FF           44.2 / 36.0 ps    43.4 / 34.1 ps
trunk wire on M6 and M7                         98.13%            98.91%
SLVT cells                                      9.4%              9.8%
static drop, sustained workload, VDD            1.34%             0.93%
power, sustained workload                       46.71 mW          43.75 mW
                                                                  (at most 48.86)
first fill, order slots a lane and cycle        22, 1.0           22, 1.0
die box                                         24,984.7 um²      27,776.6 um²
==============================================  ================  ===================

The drop and power figures are estimates, since the macros have
typical-only views and take 3 mW each beyond their Liberty power. The
busiest stretch was not judged again: ECO 2 changes 95 and 92 nets of the
register path and adds one flop, and the stretch's power comes from the
order banks (run 26).

DRC
---

Sign-off's ``drc`` group ran on both ECO 2 layouts with those of release
2.2's seeds whose draws hold every square that the change touches, six a
block (run 31): every such square was drawn before and after the change with
no judged marker.

What the chip sees
------------------

The integration notes' section "Release 2.3" gives the halt as software
uses it and the masks. Outline, pins, bump phase, clock latency and the
trees are release 2.2's, but for one clock pin on one free-running leaf, and
chain 6 of each slice is one flop longer. ``make eco2_handoff`` and ``make
l8eco2_handoff`` write the views with a spare list that marks the spares
used and a mask list each, and load both slices side by side into the small
chip.

Open
----

- The four-state netlist check cannot see an unknown ``HALT``, since its
  bench offers no aggressor and makes no APB transfer (H5).
- The bench's bound check on the halt does not take the slower case right
  after an APB reset, and no run writes ``CONTROL`` there (H2).
- The router's own marker count at the end of the route session (622 and
  636) was not sorted into the session's artefacts and others; sign-off's
  routing check passes on both layouts.
- Only the squares that the change touches were drawn again by the DRC; the
  others keep release 2.2's shapes on every layer (the mask list) and
  release 2.2's DRC record (run 27), square 8:12 of the seven-lane block
  still undrawn.
- Release 2.2's open items stand (README), but the first: the mapping
  script now exists and ECO 2 is its first use.
