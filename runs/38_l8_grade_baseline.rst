Run 38: baseline of the eight-lane derivative at 876.56 MHz
===========================================================

This run takes release 2.3's eight-lane RTL as it stands (ECO 1, the
recovery's clock gating and ECO 2 written in) through synthesis and layout
at the grade's clock, 1,140.8 ps, on release 2.3's eight-lane floorplan (die
height kept at 136.08 um), with scan flops, clock gates, the aged derates
and the uncertainties in. Synthesis is given the slow corner's late derate,
as the seven-lane grade is (run 33b). The flow's scripts and settings are
release 2.3's eight-lane ones: the planned SLVT tree, the power recovery
with 15 ps of setup margin, and the soft blockage of 6 um at the notch's
inner corner. Only the constraints and the derate differ::

    make l8g_base_place             # synthesis and placement, build/l8_876/base
    make l8g_base_global_route      # tree, recovery and global route
    make l8g_base_slack SLACK_STAGE=3_3_place
    make l8g_base_slack SLACK_STAGE=5_1_grt
    make l8g_base_power POWER_STAGE=5_1_grt

Synthesis took under five minutes, and the layout about four minutes to
global route, on eight threads.

Figures
-------

Setup at placement is timed with ideal clocks, from the tree on with
propagated clocks. Hold is at the fast corner. All are the flow's own
figures. Release 2.3's column is its eight-lane flow at 1,241.2 ps
(``build/l8_pr``, whose layout ECO 2 keeps).

=============================  ==============  ==============
figure                         release 2.3     run 38
                               (1.2412 ns)     (1.1408 ns)
=============================  ==============  ==============
cells at synthesis             57,589          58,477
synthesis estimate             −52.2 ps        −43.2 ps
setup at placement             +13.5 ps        +24.2 ps
TNS at placement               0               0
failing classes at placement   0               0
setup after the tree           +21.9 ps        +19.3 ps
setup after the recovery       +20.6 ps        +19.3 ps
setup at global route, before  +4.2 ps         −5.1 ps
repair
setup at global route          +14.5 ps        +11.8 ps
hold at global route           +5.2 ps         +5.1 ps
cells at global route          66,598          67,352
SLVT at global route           9.9%            10.4%
utilization at global route    53.2%           53.4%
clock tree buffers             519             528
gcell edges over their share   0               0
=============================  ==============  ==============

Synthesis's estimate misses at both periods, and placement's repair meets
the clock: the estimate takes the layout's wires by fan-out and misses
most on the divider's carry chains, which placement sizes.

Nearest classes
---------------

No class fails at placement or at global route, so the table gives the
nearest ones, a class being the units at both ends of a path
(``scripts/slack_by_unit.tcl``, the worst 3,000 endpoints, classes within
60 ps of the worst):

=================================================  ==========  ====  ==========  ====
class (end unit, from start unit)                  placement   ends  global      ends
                                                                     route
=================================================  ==========  ====  ==========  ====
level table address, from the aggressor control    +24.2       5     +19.8       5
divider, from the planner                          +25.0       78    over 60
row pipe, from its own registers                   +26.7       21    +13.7       80
divider stages                                     +27.3       19    over 60
clip, within itself                                +31.3       143   over 60
planner, within itself                             +40.9       15    +13.3       48
write-back row sums, within the write-back         over 60           +11.7       11
prefix sums, from the row pipe                     +60.7       13    +13.6       22
aggressor control, from the divider                +45.8       34    +16.4       28
book update, within itself                         over 60           +18.9       12
clip, from the prefix sums                         +57.0       1     +25.8       27
=================================================  ==========  ====  ==========  ====

The eighth lane's clip, whose gather is 512 bits wide, has the most
endpoints near the worst at placement (143), and the repair after the tree
takes it out of the 60 ps window. At global route the write-back's row
sums are the worst class, as on the seven-lane grade.

The recovery's clock gates are not near the limit: the worst enable
(``u_level.u_gate``) meets with 134 ps at global route, since a gate's
clock arrives about 100 ps before its flops' clock.

Power
-----

The flow's estimate (``scripts/flow_power.tcl``, typical corner, the
sustained workload's toggles per cycle from release 2.3's recovered RTL, at
the grade's clock) gives the cells without the macros 7.141 mW at global
route, against 6.559 mW for release 2.3's layout at 805.66 MHz: 1.089 times,
where the clock alone gives 1.088. The clock tree takes 3.584 mW of it and
the clock gates 1.282 mW. Release 2.3's 43.75 mW at sign-off scaled with the
clock is the target, 47.60 mW, so the baseline's cells come out about
0.01 mW over their share of it before sign-off's own reading.

What the baseline decided
-------------------------

- No RTL change is needed: the baseline meets the clock at placement and
  at global route with release 2.3's eight-lane RTL, so the plan's reserve
  stays in reserve.
- The grade keeps the synthesis derate, the planned SLVT tree and the
  recovery.
- Power is the target with the least room, and sign-off's reading of the
  full layout decides whether the recovery needs more.

Not checked here: the baseline was not detail-routed or signed off, and
its hold and power figures are the flow's estimates.
