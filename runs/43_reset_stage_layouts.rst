Run 43: release 2.6, both blocks laid out again with the reset stage
====================================================================

This run lays out both blocks at the 876.56 MHz grade with the reset stage
(``g876/reset_rtl.patch``, ``g876/reset_l8_rtl.patch``) and SLVT
synchronizer stages, signs each off with ``--record``, and runs the
project's own checks, the comparisons with release 2.3, the offer runs and
the busiest-stretch searches on the new sources::

    make g876rs_layout l8g_layout          # build/g876_rs, build/l8_876
    make g876rs_signoff_run G876RS_SIGNOFF_FLAGS=--record
    make l8g_signoff_run L8G_SIGNOFF_FLAGS=--record
    make g876rs_compare l8g_compare reset_tb_runs reset_tb_fails
    make g876rs_peak_window l8g_peak_window g876rs_peak_signoff
    make g876rs_handoff l8g_handoff

Each layout took about 9 (seven lanes) and 25 minutes (eight lanes, most of
it in the first check route of the repair stage, which ended with no marked
net) from the netlist to the GDS on eight threads, with both running side by
side and the older releases' layouts building beside them. Each sign-off took
about 60 minutes on four jobs, two at a time.

The first mend
--------------

The first form of the mend put ``pra_regs`` wholly on the later reset, its
copy of the reset state for the APB side included. The eight-lane
comparison with release 2.3 then failed on one APB access of the crossing
run (``09_crossing``, access 172): a read that release 2.3 served was refused
with ``apb_pslverr``, since the APB side saw the core leave reset one
``clk`` cycle later. The interface allows that (an access within three
``apb_clk`` cycles of the rise may be refused), but the copy is a port
register of the crossing like the grants, so it now takes the synchronized
reset as before, and the APB side sees the core's reset at release 2.3's
edges. Both layouts of the first form were stopped at the tree and at
routing and built again; their figures serve nothing.

Synthesis and layout
--------------------

=============================  =====================  =====================
figure                         seven lanes            eight lanes
=============================  =====================  =====================
cells at synthesis             52,528 (2.4: 53,064)   57,983 (2.5: 58,467)
stage flops put on SLVT        10 of 10               10 of 10
flow's setup slack, final      +15.9 ps (2.4: +19.9)  +12.9 ps (2.5: +14.9)
flow's hold slack, final       +5.0 ps                +5.1 ps
router markers after repair    0                      0
=============================  =====================  =====================

The new flop ``u_core_stage.rst_stage`` drives the reset tree where the
synchronizer's bypass did; the synchronizer's bypass now drives the eight
port registers and the stage.

Sign-off
--------

Both runs end in SIGNOFF PASS (30 and 29 checks passed; ``record`` not
applicable, since ``--record`` wrote the rows to ``runs/signoff.csv``):

=============================  =====================  =====================
figure                         seven lanes            eight lanes
=============================  =====================  =====================
setup at SS, 1,140.8 ps        +27.0 ps (2.4: +28.2)  +21.1 ps (2.5: +21.9)
hold at FF                     +6.9 ps (2.5: +4.7)    +7.1 ps (2.5: +6.7)
power, sustained workload      50.60 mW (2.4: 50.29)  47.511 mW (2.5: 47.485;
                                                      goal 47.60)
leakage at sign-off's corner   1.30 mW                1.49 mW
clock mean arrival at SS       194.2 ps               203.6 ps
clock skew                     24.7 ps                37.6 ps
drop, VDD / VSS                1.28% / 1.03%          1.03% / 0.74%
placed cells                   60,977                 68,464
data transition, worst at SS   77.9 ps                72.3 ps
mutants, all / control         96.7% / 80.0%          96.7% / 80.0%
coverage, lines / branches     99.8% / 99.5%          99.5% / 99.0%
=============================  =====================  =====================

The seven-lane run judged the bench before the offer patch was in its
sources; the patch leaves every listed run's log unchanged unless
``+reset_watch`` is given, and the release build's sign-off judges the
patched bench (run 45).

Own checks, all passing: clock slew 43.5 / 35.1 ps and 45.7 / 39.6 ps (SS /
FF); trunk on M6 and M7 98.40% and 98.99%; SLVT 9.9% and 11.2%; every stage
on SLVT; spares 42 and 48 full clusters, worst cell 19.14 and 19.44 um; 8
chains shift; no unknown control output after reset or with traffic; the
upset run; macros in release 1.0's and 2.0's places.

At the busiest stretch the seven-lane block draws 69.73 mW with a drop of
1.84% on VDD and 1.52% on VSS (release 2.4: 69.33 mW, 1.83% and 1.52%). The
searches on both blocks' new sources found the windows that the
busiest-stretch configurations already held: cycles 20,634 to 21,633 and
21,440 to 22,439 of the limits run.

Reset, comparisons, views
-------------------------

``make g876rs_compare`` and ``make l8g_compare``: every output equal in
every cycle of all 13 runs (437,419 and 437,173 ``clk`` cycles) against
release 2.3's RTL. ``make reset_tb_runs``: the offer run and the watched
resets, crossing and random runs pass on both blocks at 1,241.2 and 1,140.8
ps; each offer run takes 17 offers of each port at each of the first,
second and third edges after the fall and none in the window, and 12 of 12
falls found a fill beat at the port. ``make reset_tb_fails``: with the mend
reversed, both blocks fail the offer run at both periods with the aggressor
and the update taken at the third edge by a unit in reset, and the watched
resets run fails with a grant at the third edge on the eight-lane block at
both periods and on the seven-lane block at 1,140.8 ps; at 1,241.2 ps the
seven-lane resets run places no grant there.

``make g876rs_handoff``: views at both corners, 599 pins on the edges of
the L, 597 signal pins bound at both corners in the small chip at 1,140.8
ps, 672 spares in 42 clusters listed.
