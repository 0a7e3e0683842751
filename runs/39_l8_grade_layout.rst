Run 39: layout of the eight-lane derivative at 876.56 MHz
=========================================================

This run takes the derivative grade's sources (release 2.3's eight-lane RTL,
the grade's halt bench patch) through the whole flow at 1,140.8 ps on
release 2.3's eight-lane outline, with the synchronizer stages put on SLVT
after synthesis, then adds the spares as release 2.2 does and streams the
GDS::

    make l8g_layout            # build/l8_876/pnr, then build/l8_876/sp

Synthesis is run 38's (58,477 cells), with the ten stage flops rewritten to
``DFFHQNx1_ASAP7_75t_SL``. Each layout attempt took 8 to 12 minutes from the
netlist to the final database on eight threads (six for the two marked),
and the spares and the GDS 3 minutes more.

Attempts
--------

=====  ===============================  ===========  ===============================================  =================
try    settings against release 2.3's   setup final  what failed                                      sign-off power
       eight-lane flow
=====  ===============================  ===========  ===============================================  =================
a      none                             not routed   global route: one gcell edge a track over its
                                                     share at (131.7, 74.1) um, under the fill pins
                                                     east of the notch's corner
b      keep-out 10 um at the notch      not routed   global route: one edge at (99.2, 74.7) um
c      b, placement density 0.60        +16.7 ps     nine clock gates of one leaf at 50.3 to 68.7
                                                     ps of clock slew; the core reset
                                                     synchronizer's stages on LVT and RVT (K1)
d      b, stages kept on SLVT,          +16.2 ps     power                                            47.619 mW
       recovery margin 10 ps (six
       threads)
e      d, tree aimed at 36 ps           not routed   global route: three edges at (126.0, 71.8) and
                                                     (147.6, 51.3) um
f      e, placement density 0.60        +14.9 ps     none                                             47.485 mW
=====  ===============================  ===========  ===============================================  =================

Try *f* is the release's layout. Every try used the same netlist.

Global route
------------

The flow stops before detailed routing if any gcell edge is left over its
share of tracks. At the grade, the repair at global route sizes about 7,300
cells and adds about 330 buffers, and the first route of tries *a* and *b*
ended with one or two edges a track over, each with free tracks left for
detailed routing (the router's GRT-9010). The incremental route after the
repair then stored no markers of its own, so the report held the first
route's two markers. The flow now routes every net again when that happens,
so that the report judges the routes that detailed routing takes. That
route still left one edge over in tries *a* and *b*, and three in try *e*,
each a different spot near the notch's inner corner or the fill pins, and
the keep-out of try *b* moved the spot rather than clearing it. Placement at
a density of 0.60 spreads the logic around the corner, and tries *c* and *f*
routed with no edge over their share.

Power
-----

Try *d* read 47.619 mW at sign-off, 0.019 mW over the 47.60 mW goal. The
cells drew 14.919 mW (internal 10.354, switching 3.087, leakage 1.478)
against release 2.3's 13.745 mW, 1.085 times where the clock gives 1.088,
but the clock network drew 4.863 mW against 4.368, 1.113 times. The tree
builder had built 468 leaf buffers where release 2.3's took 436, and chose
BUFx6f over BUFx4 at 96 more leaves. On try *d*'s placement the tree was
built again at three slew aims (the flow's own power estimate, typical
corner):

==========  =============  ==================  ===============  ==============
slew aim    leaf buffers   largest slew at a   tree power       cells without
                           register                             the macros
==========  =============  ==================  ===============  ==============
32 ps       468            31.9 ps             3.725 mW         7.369 mW
36 ps       421            35.8 ps             3.558 mW         7.250 mW
40 ps       411            36.2 ps             3.467 mW         7.143 mW
==========  =============  ==================  ===============  ==============

The derivative grade aims at 36 ps, which leaves 14 ps of the 50 ps limit at
the tree step, and its recovery keeps 10 ps of setup margin in place of
15 ps. Try *f* reads 47.485 mW.

Try *f*
-------

=============================  ==============  ==============
figure                         release 2.3     try *f*
                               (1.2412 ns)
=============================  ==============  ==============
setup at placement             +13.5 ps        +16.4 ps
setup after the tree           +21.9 ps        +4.3 ps
setup after the recovery       +20.6 ps        +19.5 ps
setup at global route          +14.5 ps        +13.2 ps
setup, final (flow)            not kept        +14.9 ps
hold, final (flow)             not kept        +5.2 ps
cells at global route          66,598          67,971
SLVT at global route           9.9%            10.1%
utilization at global route    53.2%           53.6%
leaf buffers of the tree       436             481
spare clusters                 49              53
cells beyond 20 um of a full   0 (19.50 um)    0 (19.79 um)
cluster
=============================  ==============  ==============

Setup after the tree is the tree step's own figure before its repair
(+4.3 ps); the recovery's figure is after the repair. Repair moved two
synchronizer stages off SLVT at placement and two after the tree in try *d*,
and the flow put them back; in try *f* it moved none. Every stage of the
final netlist is SLVT (``make l8g_sync_stages``).

Sign-off
--------

``make l8g_signoff_run`` on try *f* (about 33 minutes on four threads, beside
another sign-off run and DRC draws) passed every group but ``record``, since
``runs/signoff.csv`` had no rows for ``portolan_pra_l8_876`` yet; a second
run with ``--record`` wrote them::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD 1.0223 % (at most 2), 7.16 mV at g_bank[0].u_bank.u_macro
        drop/VSS 0.57643 % (at most 2), 4.04 mV at g_bank[3].u_bank.u_macro
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_orders_per_lane_cycle=1 bench_first_fill_cycles=22 synth_cells=58467 die_area_um2=27777
             cell_area_um2=11218 power_mw=47.485 period_ns=1.1408 setup_slack_ns=0.021942 hold_slack_ns=0.00671
    SIGNOFF FAIL portolan_pra_l8_876 (not signed off): 29 passed; failed: record; not applicable: antenna,
             rebuilt, levels, faults

The project's own checks passed on the same layout (``make l8g_checks``):
clock slew at every tree pin 47.1 ps at SS and 40.5 ps at FF, at the first
buffer behind one clock gate; 98.81% of the trunk on M6 and M7; SLVT 10.0% of
68,947 cells; scan shift through 8 chains; the four-state checks with and
without traffic; the floorplan check (52.9% of the outline on release 2.0's
netlist, 54.3% on this one, 66.2% as placed); the spares (53 full clusters,
the farthest cell 19.79 um from one); the macros in release 2.0's places;
the upset run; and the ten SLVT stages.

=============================  ===============  ===============
figure                         release 2.3      try *f*
=============================  ===============  ===============
setup, SS, aged                +21.7 ps         +21.9 ps
hold, FF                       +7.5 ps          +6.7 ps
power, sustained workload      43.75 mW         47.485 mW
clock network power            4.368 mW         4.776 mW
leakage, sign-off's corner     1.469 mW         1.470 mW
clock mean arrival, SS / FF    201.7 / 125.1    205.3 / 125.7
                               ps               ps
clock skew                     33.1 ps          44.0 ps
drop, VDD / VSS                0.93% / 0.77%    1.02% / 0.58%
cells at synthesis             57,589           58,467
cells placed                   67,496           68,947
cell area                      11,112 um²       11,218 um²
first fill                     22 cycles        22 cycles
mutants, all and control       96.7%, 80.0%     96.7%, 80.0%
=============================  ===============  ===============

Not checked here: DRC beyond sign-off's one draw (run 41), and flat timing
at the chip.
