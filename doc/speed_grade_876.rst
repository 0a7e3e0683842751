Speed grade 876.56 MHz
======================

The 876.56 MHz grade is the seven-lane block ``portolan_pra`` closed for a
faster grade of the chip. ``clk`` runs at 876.5625 MHz (a 28.05 Gb/s lane
over 32), a period of 1,140.8 ps against release 2.3's 1,241.2 ps. Everything
else of the grade stays: SS 0.63 V 100 C with the aging derate and unaged FF,
37 ps of setup and 8 ps of hold uncertainty, the transition limits, the
trunk layers, and the port budgets in nanoseconds, since the neighbours'
times do not shrink with the period. ``apb_clk`` and the scan shift clock
stay at 100 MHz. The macro power estimate scales with the clock to 3.27 mW a
macro. The grade is released as 2.4, beside release 2.3, and the eight-lane
derivative stays at release 2.3.

The grade keeps release 2.3's function (ECO 1's row-sum check, ``CONTROL``
with ``HALT``, ``REVISION`` 2) and RTL, its outline (193.59 by 129.06 um),
its pins and pin order, its macro places and its supply feed, so the chip
takes the grade's slice in the place of release 2.3's. The sign-off
configuration is ``signoff/portolan_pra_876.toml`` (name
``portolan_pra_876``, cell ``portolan_pra``), and ``make g876_layout`` builds
the layout into ``build/g876``.

Constraints
-----------

``constraints/portolan_pra_876.sdc`` sets the functional period to
1,140.8 ps and reads the block's constraints, which take the period from
it. The crossings between ``clk`` and ``apb_clk`` and the reset pins keep
their bound of one core period (``set_max_delay -ignore_clock_latency``), now
1,140.8 ps, since each of those paths ends at a two-flop synchronizer or
carries data that waits for a synchronized bit, which takes at least two
core periods. The handshake returns keep their budgets (``agg_ready`` and
``upd_ready`` 480 ps out, ``fill_ready`` 520 ps in), because they are the
neighbours' times too. The bench rounds its half period to the picosecond,
so it runs at 1.141 ns.

Where the cycle goes
--------------------

At the slow corner a stage has 1,140.8 ps less the 37 ps uncertainty, a scan
flop's setup of about 40 ps and its clock-to-output of 56 to 98 ps, so about
970 ps for cells and wire, 100 ps less than at 805.66 MHz. Run 33 in the run
records takes release 2.3's RTL unchanged through synthesis and placement at
the new clock on release 2.3's floorplan:

=======================  ==============  ==============
figure                   run 33a         run 33b, the
                                         derate given
                                         to synthesis
=======================  ==============  ==============
cells after synthesis    51,867          53,073
setup at placement       −131.0 ps       +19.8 ps
TNS at placement         −4,299 ps       0
failing classes          24              0
setup after the tree     +21.3 ps        +20.3 ps
setup at global route    +20.8 ps        +14.2 ps
SLVT at global route     12.6%           10.5%
=======================  ==============  ==============

Setup at placement is judged with ideal clocks. Run 33a's failing classes
are the write-back's row sums (−131.0 ps), the planner's pro-rata numerator
and percent products (−123.4 ps), the lanes' prefix sums (−121.9 ps), the
clip (−90.4 ps), the lanes' first multiply stage (−67.7 ps) and the
divider's entry (−8.2 ps), with 1 to 31 endpoints each. Their paths are
cells: 870 to 1,095 ps of them, with 25 to 73 ps of wire. The carry networks
of the sums are chains of majority cells, 14 in a row on the prefix sums,
because synthesis timed the slow corner without the aging derate. Its
estimate of the layout met the clock with 4 ps to spare, while the same
netlist missed by 131 ps once the 1.113 late derate was on. Release 2.3's
own flow reaches the tree 105 ps short at 805.66 MHz and closes there, since
placement repairs by sizes alone and the full repair runs after the tree.

Fixes, in the order tried
-------------------------

#. Synthesis is given the slow corner's late derate (``SYNTH_DERATE`` of
   0.113), since its estimate takes no ``set_timing_derate`` from the
   constraints. This is the cause of every class above, and it closes them
   all at placement (run 33b), for 1,206 more cells (2.3%). It raises
   utilization at synthesis on the kept outline to 54.2%. The outline
   keeps release 1.0's 53.0%, which the floorplan check judges on the
   netlist that fixed it.
#. The clock tree is built from SLVT buffers, priced on M5, in clusters of
   30 sinks within 50 um, as for the recovered derivative. Release 2.3's
   settings let the tree builder pick its cells, and at this grade it picked
   RVT and LVT buffers, whose insertion delay was 79 ps longer at SS and
   33 ps longer at FF than release 2.3's (run 34). A chip that clocks its
   slices for release 2.3 would lose that time at the ports.
#. RTL, held in reserve for a class that still fails after routing, worst
   class first at sign-off: the division by 100 (+27.4 ps on the first layout, run 34a), the
   prefix sums (+35.2 ps), the write-back's row sums (+38.6 ps), the clip
   (+42.6 ps), the lanes' first multiply stage (+44.1 ps) and the planner's
   numerator (+57.9 ps). Each fix is a precomputation that adds no cycle:
   the constant product of the division in carry-save form across its
   register, the clip's LMM running amount formed in its first stage, the
   row sums as a balanced tree, the numerator's two differences formed
   beside the compare, and *q* − *t* formed in the bank register's cycle for
   the oldest order. None was needed. A reserve fix moves logic across a
   register by hand, so it would load on the stage qualifier of its new
   cycle (``stage_top[1]`` in place of ``stage_top[2]``, ``valid[1]`` in
   place of ``valid[2]``), and it would be proved equal to release 2.3's
   module in every cycle after a reset (``unit_prove``) before the bench.
#. No stage is added. A stage in the clip's loops would break the one-cycle
   remaining-quantity update. A stage between row issue and packing costs a
   cycle of the first-fill bound (22 measured, 24 allowed) and, with the
   fill buffer's eight entries, throughput too: one row a cycle holds seven
   reservations today, and eight would give 8 rows in 9 cycles (0.889 order
   slots a lane and cycle). Such a stage needs a ninth buffer entry.
#. Threshold voltage: repair swaps cells to SLVT by slack, cone by cone, up
   to the 35% bar. The grade ends at 10.5% SLVT (release 2.3 9.4%), and its
   leakage at SS 100 C is 2.188 mW against release 2.3's 2.119 mW.
#. Floorplan: the macros keep release 2.3's places. The outline and pins
   are kept for the chip, and no class needs a macro moved.

Clock tree
----------

The slew limit of 50 ps is a limit on edges, not on the period, so a shorter
period asks nothing new of it. The planned tree aims at 32 ps at the sinks.
Latency, skew and hold margin are reported against release 2.3 (190.2 ps,
20.1 ps and +6.61 ps). Sign-off bounds the skew at the port registers (5% of
the period or 30 ps), and the grade's configuration bounds the clock's mean
arrival, so that a chip built for release 2.3's arrival keeps its port
timing.

Hold
----

The fast corner is unaged, and its cell delays do not depend on the period.
What changes hold is what setup repair does: SLVT swaps and upsizing speed up
short paths at FF as well. The flow repairs hold at both corners with a
margin of 5 ps on top of the 8 ps uncertainty.

Power grid
----------

The bump map and supply feed are release 2.3's. On release 2.3's layout the
busiest stretch of bank reads drew 1.93% on VDD at 805.66 MHz (run 28), at
the row header in the north-west corner. Dynamic power scales with the
clock, and the macro estimate with it, so the same layout drew 2.0996% on
VDD at the grade's clock and busiest stretch (run 35), 69.99 mW in all. The
drop rises from 1.2% at bank 0 to 2.1% at the header's west edge across the
north row, 45 to 60 um from the nearest VDD bumps, while VSS bumps stand
beside the header.

M8 carries that current east to west and is already at its widest strap
(2 um), so the grade's grid lays M8 as VSS, VDD, VDD every 9 um in place of
VSS, VDD every 6 um (``PDN_M8_VDD_DOUBLE``). VDD then has 28 M8 straps where
it had 21, and VSS 14, since VSS has the margin (0.76% at release 2.3's
busiest stretch). M9, which holds the feed's points, is unchanged.

Crossings
---------

``HALT``'s bound in the normal case counts ``clk`` edges after the first
access edge. The synchronizers take the same number of ``clk`` edges at any
period, so that bound (6) stands, and the margin before ``apb_pready`` grows
from about 16.1 to 17.5 ``clk`` cycles. The slower case right after an APB
reset takes one ``apb_clk`` period more, which holds 9 ``clk`` edges at this
grade, so *W* reaches exactly the bound of 14 in the worst phase. The bound
holds while one ``apb_clk`` period holds at most 9 ``clk`` periods, that is
for a ``clk`` period of 1.111 ns or more.

Synchronizers
-------------

A shorter period leaves less time for the first stage of a core-side
synchronizer to resolve. ``make mtbf`` measures each stage cell's resolution
constant (tau) and window (T0) by transistor-level runs on the kit's cell
netlists, takes each synchronizer's resolution time from the grade's layout,
and computes MTBF = exp(t_r / tau) / (T0 × f_clk × f_data). At SS 0.63 V
100 C, with the 6% aging on tau and on the stages' delays:

=================================  ==============  ==============  ==============
figure                             request         core reset      APB side (3)
                                   synchronizer    synchronizer
=================================  ==============  ==============  ==============
stage cell, tau, T0                SDFHx1 RVT,     SDFHx1 RVT,     SDFHx1, SDFHx2
                                   23.1 ps,        23.1 ps         RVT
                                   6.5 ps
resolution time                    930.8 ps        933.5 ps        9,785 ps or more
data toggles                       33.3 MHz        2 Hz (assumed)  33.3 MHz, 2 Hz
MTBF at 876.56 MHz                 2.98e12 s       5.6e19 s        over 1e174 s
MTBF at 805.66 MHz                 2.56e14 s       4.8e21 s        the same
=================================  ==============  ==============  ==============

The request toggles at most twice in six ``apb_clk`` cycles, since each level
holds for three. The block reaches 2.98e12 s, 9,400 times the ten-year duty,
and a chip of twelve slices 786 times. The figure falls fast as the die cools,
because tau grows: at 25 C the same request synchronizer under back-to-back
APB transfers reaches about a year, and SLVT stage cells keep tau near 8 ps
even at 0 C. The grade keeps release 2.3's cells, which sign-off's corner
judges, and the integration notes state the cold case.

Eight-lane derivative
---------------------

The eight-lane derivative ``portolan_pra_l8`` is closed at the same grade and
released as 2.5, so that a chip of the faster grade can carry slices of both
kinds. Its function and RTL are release 2.3's eight-lane ones (the row-sum
check, the recovery's clock gating, ``CONTROL`` with ``HALT``, ``REVISION``
2), and it keeps release 2.3's eight-lane outline (204.12 by 136.08 um), its
pins and pin order, its macro places and its supply feed at release 2.0's
bump phase. The sign-off configuration is
``signoff/portolan_pra_l8_876.toml`` (name ``portolan_pra_l8_876``, cell
``portolan_pra_l8``), and ``make l8g_layout`` builds the layout into
``build/l8_876``. The constraints are the seven-lane grade's.

What differs from the seven-lane grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 38 takes release 2.3's eight-lane RTL through synthesis with the
derate and the eight-lane flow to global route at the grade's clock. It
meets at placement (+24.2 ps) and at global route (+11.8 ps) with no
failing class, so the items below are judged on that run.

=================================  =====================================================
item                               at the grade
=================================  =====================================================
eighth lane and the clip's         the clip has the most endpoints near the worst at
512-bit gather                     placement (143 within 7 ps of +24.2 ps); the repair
                                   after the tree takes it out of the 60 ps window
write-back row sums                the worst class at global route (+11.7 ps, 11 ends),
                                   as on the seven-lane grade
recovery's clock-gate enables      the worst enable meets with 134 ps at global route:
                                   a gate's clock arrives about 100 ps before its flops',
                                   which costs the enable path that much, and its
                                   logic is short
recovered power                    the cells draw 1.089 times release 2.3's at the
                                   flow's estimate, against 1.088 for the clock alone,
                                   so the derated synthesis's 1.5% more cells cost
                                   about 0.01 mW over the scaled target
tree                               the planned SLVT tree of release 2.1 stands (528
                                   buffers against 519); its insertion is reported
                                   against release 2.3's 0.202 ns, within 20 ps as a
                                   goal
busiest-stretch drop               release 2.2's 1.38% on VDD at 805.66 MHz scales to
                                   about 1.50% with the clock, under the 2% limit, so
                                   the grid stays release 2.3's eight-lane grid
hold                               repaired at both corners with 5 ps on top of the
                                   8 ps uncertainty, as at release 2.3 (+7.5 ps)
=================================  =====================================================

Fixes, in the order tried
~~~~~~~~~~~~~~~~~~~~~~~~~

#. Synthesis is given the aged derate, as for the seven-lane grade. No class
   fails at placement or at global route (run 38).
#. The recovery of release 2.1 is kept as it stands: flops on free-running
   leaves sized down, then SLVT to LVT and LVT to RVT where each path keeps
   15 ps of setup margin, the clock tree's cells kept. Synchronizer stages
   are left out of the Vt raise, so that they stay SLVT.
#. Should sign-off read the power over 47.60 mW, the recovery is taken
   further at its cause, the clock tree and the clock pins of the flops,
   which draw two thirds of the cells' power: the free-running flops' drive
   first, then the margin of the Vt raise. The clock's period is not a
   lever, and the macros are an estimate that no layout change moves.
#. RTL, held in reserve for a class that fails after routing, with the
   rules of the seven-lane grade (each fix a precomputation that adds no
   cycle, loaded on the stage qualifier of its new cycle, proved equal to
   release 2.3's module before the bench): the write-back's row sums as a
   balanced tree, then the prefix sums and the clip, in the order of their
   slack on the routed layout.
#. No stage is added, for the reasons given for the seven-lane grade; with
   eight lanes a row holds eight reservations, so one more stage would cost
   throughput at once.
#. Floorplan: the macros keep release 2.3's places. At the notch's inner
   corner, where both rows of fill pins turn west, the soft blockage that
   keeps logic off the corner widens from 6 to 10 um if global routing
   leaves a gcell edge there over its share.

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

Synthesis maps both stages of the five synchronizers, then
``scripts/sync_stage_vt.py`` moves all ten to their SLVT masters
(``SYNC_STAGE_VT``) and refuses a netlist that has any other number of
them. Scan turns each into the SLVT scan flop of the same drive, and the
recovery leaves them SLVT. The section on synchronizers below gives the
cells, their constants over temperature and the MTBF.
