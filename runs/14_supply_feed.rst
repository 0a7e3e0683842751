Run 14: micro-bumps at 40 um and a grid for them
================================================

Sign-off judged the static drop with ideal point sources on a 24 um lattice
per rail, the two lattices offset by half a pitch. That puts a supply bump
every 17 um, which no flip-chip package gives. The feed is now that of a
micro-bump package: bumps on a 40 um lattice, VDD and VSS in a checkerboard,
each with a 20 um square pad. A rail's bump is modeled as the crossings of
its own M8 and M9 straps under its pad, inside the L, since the pad lands on
the M9 straps and the V8 cuts at those crossings carry its current down.
``scripts/power_sources.tcl`` writes these points from the routed DEF into
``signoff/power_sources.toml`` (``make power_sources``), with the lattice at
the seven-lane layout's worst position below.

Cause
-----

With the previous grid the micro-bumps gave VSS up to 2.02% on the six-lane
layout, over the limit at one of 32 positions of the lattice, and the
seven-lane layout reached 2.58% on VDD. The drop was worst at the banks of
the north row. Making one group of layers ideal at a time, at one position
(VDD 1.41% as built), showed where it lay:

=============================  ============
ideal layers                   VDD drop
=============================  ============
none                           1.41%
M8, V8, M9                     0.95%
M7, V7                         1.05%
M6, V6                         0.65%
M5, V4, V5                     0.51%
M5 to M7 and their vias        0.29%
M1 to M4 and their vias        0.98%
=============================  ============

A bank draws 3.8 mW, and the core grid crossed each with one or two M5
straps and at most one M7 strap of each rail, so most of the drop was in the
last few microns into the banks. A wider M8 and M9 alone took VSS at that
position only from 2.02% to 1.66%.

Fix
---

``flow/pdn.tcl`` now has a macro grid with M5 straps every 2.16 um and M7
straps every 4.32 um (the pitch of a VDD and VSS pair) over every macro,
with vias from M4 up to M8. M8 is 2.0 um wide every 6.0 um, the LEF's widest
wire, and M9 3.2 um every 8.4 um. The macro grid's halo went from 0.54 to
0.27 um. At 0.54 the core's M5 straps began just short of the first rail
beside the south macros, and the grid generator dropped the seven via
stacks to it (PDN-0195, then rails without a via over two strap pitches).
M6 is unchanged. The macro straps block 206 more M5 tracks and 247 more M7
tracks over the macros, and none elsewhere. The floorplan guide has the
count.

Figures
-------

The position sweeps below ran from a script that was never committed, so
the repository cannot rebuild them. Their figures are kept as history and
are estimates, the seven-lane ones on estimated instance power. The block
now states the one phase that sign-off judges as the chip's placement rule
(the bump placement rule document), and no other phase is claimed.

Each grid was rebuilt on a routed database, fed at the micro-bumps, and
solved with the layer resistances, instance powers and source shapes of
sign-off's ir check. The position is that of a VDD bump in the block's
coordinates. On the six-lane layout the lattice took 103 positions: one
period of a rail's lattice every 10 um, the rows from 5 to 25 um every 5 um,
and the surroundings of the worst every 2.5 um. The seven-lane layout had no
sign-off power yet, so its instances took their six-lane power by name, and
new ones the mean of their cell (48.1 mW in all against 41.5 mW). It took
58 positions, every 10 um and every 2.5 um around the worst.

=====================================  ==================  ==================
feed, grid and layout                  VDD worst           VSS worst
=====================================  ==================  ==================
24 um points, previous grid, six-lane  1.17%               1.58%
micro-bumps, previous grid, six-lane   1.72% (40, 20)      2.02% (0, 10)
micro-bumps, new grid, six-lane        1.19% (75, 12.5)    1.20% (75, 12.5)
same, sign-off                         1.188% (75, 12.5)   1.206% (75, 12.5)
micro-bumps, previous grid, 7 lanes    2.58% (75, 12.5)    1.72% (40, 20)
micro-bumps, new grid, 7 lanes         1.48% (75, 17.5)    1.44% (32.5, 15)
=====================================  ==================  ==================

The first row is the six-lane sign-off run. The sign-off row is sign-off's
own power and ir checks on the rebuilt six-lane layout, at 41.5 mW of which
30.5 mW is in the macros (``build/feed/signoff_six_75_12.5``)::

    PASS  power        4 of 4 items passed, 311 s
    PASS  ir           2 of 2 items passed, 480 s
    drop/VDD 1.1884 % (at most 2), 8.32 mV at u_header.u_macro (6.34, 104.256)
    drop/VSS 1.2059 % (at most 2), 8.44 mV at clkbuf_leaf_66_clk (101.088, 101.52)

An earlier sign-off run at (0, 10) gave VDD 0.524% and VSS 1.063%, where the
analysis had read 0.52% and 1.06% (``build/feed/signoff_six_0_10``). The
previous grid on the seven-lane layout was sampled at six positions only.

The layout tool's own drop solver read about twice sign-off's figure on the
same database (2.33% and 2.79% against 1.17% and 1.58% at the 24 um points),
with a third of the resistors. The positions were therefore swept with the
open-source solver that sign-off runs, which gave sign-off's figures to the
rounding.

Seven-lane sign-off
-------------------

The flow was then run from the grid step on the seven-lane floorplan with the
clock trunk at minimum width (run 13's records). Global routing ended with no
edge over its share, and the repair stage's first detailed route left no
marker. ``make power_sources`` wrote 44 VDD points under 5 pads and 47 VSS
points under 8 pads, with a VDD bump at (75, 17.5), and the whole sign-off
with ``--record`` passed every check (``14_signoff.txt``)::

    ir: drop/VDD 1.4669 % (at most 2), 10.3 mV at u_header.u_macro (6.344, 110.208)
    ir: drop/VSS 0.83529 % (at most 2), 5.85 mV at g_bank[2].u_bank.u_macro (72.2, 109.824)
    SIGNOFF PASS portolan_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier ``--only power,ir`` run on the same layout with the lattice at
(75, 12.5), the six-lane worst position, read VDD 0.98% and VSS 0.54%.

=====================================  ==============  ==============
figure                                 run 13 (c)      run 14
=====================================  ==============  ==============
setup, SS aged, sign-off               +25.3 ps        +27.9 ps
hold, FF, sign-off                     +3.9 ps         +6.5 ps
clock slew, SS, sign-off's extraction  46.6 ps         44.3 ps
clock slew, SS, flow's extraction      50.5 ps         44.5 ps
clock slew, FF, sign-off's extraction  33.8 ps         36.0 ps
clock skew, sign-off                   not kept        18.6 ps
power, workload                        46.5 mW         46.7 mW
static drop, VDD / VSS                 24 um points    1.47% / 0.84%
trunk wire on M6 and M7                not run         98.1%
placed instances                       not kept        58,316
=====================================  ==============  ==============

The own checks passed on the same layout: clock slew 44.3 ps at the slow
corner and 36.0 ps at the fast one, trunk 98.13% on M6 and M7, SLVT 9.7% of
58,316 cells, scan shift through all eight chains, and the four-state reset
check.

Worst paths
-----------

``make report_paths`` on sign-off's parasitics gave:

=====  ======  =========  =========  ==================================================================
check  slack   cell (ps)  wire (ps)  start to end
=====  ======  =========  =========  ==================================================================
setup  +27.9   1,022.9    6.9        ``g_lane[0].u_lane.share_ordinary[2]`` to
                                     ``u_prefix.prefix_ordinary_reg[131]``
setup  +28.2   1,058.5    4.8        ``u_planner.lmm_quarter[1]`` to ``u_planner.lmm_num[8]``
setup  +29.7   1,060.0    4.4        ``u_planner.lmm_quarter[1]`` to ``u_planner.lmm_num[4]``
hold   +5.6    28.0       3.4        port ``upd_data[40]`` to ``u_book_update.req_handle[8]``
hold   +5.8    28.7       3.7        port ``upd_data[42]`` to ``u_book_update.req_handle[10]``
hold   +6.0    29.2       2.8        port ``upd_data[41]`` to ``u_book_update.req_handle[9]``
=====  ======  =========  =========  ==================================================================

Cell delay includes the launching flop's clock-to-output, and the wire is the
delay of the nets between cells. The setup paths are all cells: the prefix
sum of the ordinary shares and the planner's LMM quarter, each about 30 gates
deep. The report's hold figure is 0.9 ps under sign-off's +6.5 ps, because
it drives the inputs through the SDC's ``BUFx2`` with its own timer. Hold is
the thin margin. The ends are the update port's inputs, which the flow's
hold repair pads to 5 ps. The next step would be a hold margin of 10 ps on
the input ports alone, which costs a few delay cells on the 96 update inputs
and none elsewhere.

What was not checked
--------------------

The position sweep rebuilt the grid on routed databases, so its signal wires
were not rerouted; the seven-lane layout of run 14 was then routed on the new
grid and signed off. The power-grid step of the flow was run alone on both
floorplans. On the six-lane floorplan it builds without a warning. On the
seven-lane floorplan it drops the four cuts between the topmost M6 strap and
each macro M5 strap beneath it, 24 times (PDN-0195), where the north row's
macros end just under that strap. The other M6 straps join those M5 straps,
and the drop figures above include the loss. The sweep's seven-lane figures rest on
estimated instance power, and sign-off confirmed the VDD position only. The positions
were sampled, not searched. The drop changed by up to half a point between
positions 2.5 um apart (seven lanes, VDD 0.99% at (75, 15) and 1.48% at
(75, 17.5)), so a position between samples can read more than the table.
A 16 um pad, tried at three of the worse six-lane positions, read up to
0.19 points more.
