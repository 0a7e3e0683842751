Release 2.2
===========

Release 2.2 holds the base layers that a chip would tape out for both
blocks: ``portolan_pra`` at its release 1.1 layout, seven lanes and nine
macros, and the recovered eight-lane derivative ``portolan_pra_l8`` of
release 2.1, ten macros. Each keeps release 2.1's netlist, RTL, placement,
clock tree, outline, pins and bump phase, and gains spare cells in its fill,
so that the next change of function can be made in metal alone. Both are
also judged for power and static drop at the busiest stretch of the bench's
runs, where the banks are read four times as often as on the sustained
workload. The seven-lane block read 2.11% on VDD there on release 2.1's
grid, and its grid gained M6 straps over its north macro row to bring it
under the 2% limit.

Release 2.1's layouts were not reopened: ``make`` still builds them, and
their final DEFs equal run 23's byte for byte (``runs/released_defs.md5``).
The spare layouts are written by one stage, ``flow/spares.tcl``, from those
databases into folders of their own.

Commits
-------

================  ==========  ==================================================
what              commit      note
================  ==========  ==================================================
release 2.1       07ca5cb     release 2.1's build, unchanged here
plan              c1ab130     the plan, before the review and the stage
stage and review  09d95f9     the spare stage, the sign-off configurations and
                              findings T1 to T19 with the corrected plan
release build     161dc63     run 28 built and signed off both spare layouts
                              from a fresh clone with an empty build folder,
                              and built and loaded the hand-off views
================  ==========  ==================================================

What changed
------------

=====================================  ===========================  ===========================
change                                 ``portolan_pra`` (1.1)       ``portolan_pra_l8``
=====================================  ===========================  ===========================
spare clusters, each with every kind   41                           49
spares and their tie cells             656 and 82                   784 and 98
worst distance from a cell to a full   19.33 um                     19.50 um
cluster (at most 20 um)
fewest free M3 / M4 tracks across      3 / 7                        5 / 6
5 um at a cluster
M6 straps over the north macro row     6 macros, 163 nets moved     none
nets that the router moved             462                          226
=====================================  ===========================  ===========================

Each cluster holds two ``SDFHx1``, an ``ICGx1``, two ``XOR2x2``, two
``INVx1`` and one each of ``XNOR2x2``, ``MAJx2``, ``AO22x1``, ``OA211x2``,
``AO32x1``, ``OA21x2``, ``AND2x2``, ``OR2x2`` and ``NAND2x1``, all RVT, in
about ECO 1's proportions, with two tie cells of its own that reach spare
inputs alone. Spare flops are clocked by nothing: their clock pins are tied
low with their other inputs. No decap is placed, since the kit's decap cells
have no Liberty view (floorplan guide, section "Decap").

Targets
-------

The figures are those of run 28 unless another run is named; the README
gives them against each limit.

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
static drop, sustained workload, VDD / VSS      1.34% / 0.76%     0.93% / 0.77%
static drop, busiest stretch, VDD / VSS         1.93% / 1.12%     1.38% / 0.91%
power, sustained workload                       46.73 mW          43.76 mW
                                                                  (at most 48.86)
first fill, order slots a lane and cycle        22, 1.0           22, 1.0
die box                                         24,984.7 um²      27,776.6 um²
==============================================  ================  ===================

The drop and power figures are estimates, since the macros have
typical-only views and take 3 mW each beyond their Liberty power.

Reported without a bound (run 25): the spares' area, 102.8 and 122.9 um²
with their ties, and their leakage, 0.11 and 0.13 uW at TT and 1.35 and
1.61 uW at SS 100 C. Hot leakage is 2.118 and 2.523 mW (release 2.1: 2.117
and 2.52 mW). Clock latency and skew are release 2.1's to 0.1 ps.

Busiest stretch
---------------

``make peak_window`` runs every run of the bench and finds the stretch of at
least 1,000 cycles with the most order-bank reads a cycle: cycles 20,094 to
21,093 of ``+test=limits`` for ``portolan_pra`` (4.48 reads a cycle) and
cycles 20,900 to 21,899 of the same run for the derivative (5.12), against
1.12 and 1.25 on the sustained workload. ``portolan_pra_sp_peak`` and
``portolan_pra_l8_sp_peak`` judge power and drop over that window (run 26).

DRC on every window
-------------------

Sign-off's ``drc`` group ran on both spare layouts with the seeds of
``runs/drc_seeds.txt``, release 2.1's first (run 27). On the derivative 14
draws drew all 246 windows that hold shapes. On the seven-lane block 29
draws drew 223 of 224: square 8:12, the top of the channel between banks 2
and 3, which holds no spare, was never drawn, and stays open. No draw found a
judged marker, and the squares that hold spares carry one or two more stock
markers a spare than in run 24.

What the chip sees
------------------

The integration notes' section "Release 2.2" gives the spares, each slice's
average and busiest power, and the chip's for twelve slices of either kind.
Outline, pins, bump phase, clock latency and scan order do not change, and
the timing views are written anew under the same file names. ``make
sp_handoff`` and ``make l8sp_handoff`` write the views with a spare list
each and load both slices side by side into the small chip.

Open
----

- The project has no script yet that maps a change onto the spares: the
  plan states the mapping, and the next change is its first test (T4).
- Sign-off's drop figures rest on typical-only macro views and a fixed
  3 mW a macro. At the busiest stretch the seven-lane block keeps 0.07
  points of the 2% limit on VDD.
- The simulator does not run eight of the bench's eleven runs in sign-off's
  cycle schedule; the window lies in a run that it does follow (run 26).
- Dynamic supply noise at the busiest stretch is not judged, and no decap
  is placed.
- The seven-lane spare layout's DRC square 8:12 was not drawn (run 27).
- Release 2.1's open items stand (README).
