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

The block has five two-flop synchronizers, each built from the ``pra_sync``
wrapper. Their stages are the flops ``<synchronizer>.sync_stage1`` and
``<synchronizer>.sync_stage2``, which scan turns into ``SDFHx*`` cells. At
this grade the core clock leaves about 1 ns for stage 1 to resolve, and at
0.63 V the resolution constant (tau) of an RVT stage grows as the die cools.
Release 2.5 therefore puts every stage on an SLVT master, and you judge each
layout with ``make mtbf`` at 0 C, 25 C, 60 C and 100 C.

=================================  =========  ==============  ===============
synchronizer                       clock      data            toggles per s
=================================  =========  ==============  ===============
``u_regs.u_request_sync``          ``clk``    ``xfer_req``    3.33e7
``u_apb_slave.u_ack_sync``         apb_clk    ``xfer_ack``    3.33e7
``u_apb_slave.u_core_reset_sync``  apb_clk    ``core_reset``  5e7
``u_core_reset.u_sync``            ``clk``    ``rst_n``       5e7
``u_apb_reset.u_sync``             apb_clk    ``apb_rst_n``   5e7
=================================  =========  ==============  ===============

Toggle rates
~~~~~~~~~~~~

The rates are the fastest that the interface allows, not typical traffic.

The handshake toggles at most twice in six ``apb_clk`` cycles. The APB
slave raises ``xfer_req`` at the ``apb_clk`` edge after a setup phase. The
core answers within a few ``clk`` cycles, so the rise of ``xfer_ack`` is
taken by ``u_ack_sync`` at the next ``apb_clk`` edge at the earliest, and
``xfer_req`` falls at the third edge after its rise. Its fall comes back the
same way, and the next request rises at the third edge after the fall at
the earliest, even under back-to-back transfers. ``xfer_ack`` follows each
edge of ``xfer_req`` once. At 100 MHz this gives 3.33e7 toggles per second
for both signals, which matches the four to six wait states that section
"Registers" of the interface specification gives for a transfer.

A reset level toggles at most twice in 40 ns. Section "Resets" of the
interface specification asks for each reset pin to be held low for at
least 40 ns and sets no minimum time high, so a pin pulsed as fast as the
interface allows gives 5e7 toggles per second. ``core_reset`` is the core's
reset state retimed in ``clk`` and toggles as often as ``rst_n``. A chip
never resets a slice this often, so the reset rows are a bound, not an
estimate.

Stage cells
~~~~~~~~~~~

Each candidate stage cell is characterized by transistor-level runs of the
kit's extracted cell netlist with the BSIM-CMG SS model card at 0.63 V, at
0 C, 25 C, 60 C and 100 C, and with the TT card at 0.70 V and 25 C. The data
edge is moved toward the metastable point by bisection, and clock-to-QN is
fitted against the logarithm of the distance from that point, which gives
tau and the window T0. The table gives the larger figure of the two data
edges, without aging. ``make mtbf`` adds the 6% aging to tau, to the first
stage's clock-to-QN and to the second stage's setup.

=====================  ============  ============  ============  ============
cell                   SS 0 C        SS 25 C       SS 100 C      TT 25 C
                       tau (T0), ps  tau (T0), ps  tau (T0), ps  tau (T0), ps
=====================  ============  ============  ============  ============
SDFHx1_ASAP7_75t_R     36.0 (3.7)    30.2 (4.8)    21.8 (6.5)    13.3 (3.1)
SDFHx2_ASAP7_75t_R     36.7 (3.1)    31.4 (3.6)    22.4 (5.3)    13.7 (2.5)
SDFHx3_ASAP7_75t_R     39.4 (1.7)    32.5 (2.6)    23.4 (4.1)    14.1 (2.1)
SDFHx4_ASAP7_75t_R     24.6 (1.5)    20.7 (2.1)    14.9 (3.6)    9.3 (2.0)
SDFHx1_ASAP7_75t_SL    8.1 (3.5)     8.5 (3.5)     10.0 (3.9)    6.3 (2.9)
SDFHx2_ASAP7_75t_SL    8.4 (3.3)     8.9 (3.2)     10.7 (3.8)    6.7 (2.4)
SDFHx3_ASAP7_75t_SL    8.7 (2.6)     9.1 (3.0)     11.1 (3.5)    7.0 (2.5)
SDFHx4_ASAP7_75t_SL    5.8 (2.0)     6.1 (2.0)     7.4 (2.8)     4.7 (1.7)
=====================  ============  ============  ============  ============

The figures come from ``make mtbf`` (its characterization step, kept in
``build/mtbf``). The RVT cells resolve slowly when cold, because at 0.63 V
their gates sit close to threshold. SLVT cells resolve faster when cold, so
their worst case is 100 C. Tau changes monotonically between the four
temperatures for every cell, so the four runs bound the range from 0 C to
100 C. ``make mtbf`` refuses a characterization in which tau moves by less
than 5% between 0 C and 100 C, since the model card then does not follow
temperature, and ``make mtbf_fails`` shows this on a copy whose 0 C runs
repeat the 100 C ones.

Note that two runs needed help to converge. ``SDFHx2_ASAP7_75t_R`` at 0 C
has no DC operating point in the simulator, so its runs carry a 1e12 ohm
shunt on every node. The fall edge of the same cell at 60 C scatters near
the metastable point, so its fit starts at 1e-16 s instead of 1e-17 s. The
report marks both.

Resolution time
~~~~~~~~~~~~~~~

The resolution time is the ``clk`` or ``apb_clk`` period less the setup
uncertainty (37 ps), the delay from stage 1 to stage 2, any clock skew
against the path, the second stage's setup and the first stage's
clock-to-QN:

    MTBF = exp(t_r / tau) / (T0 × f_clk × f_data)

The stage cells' own figures come from the transistor-level runs at each
temperature. The delay between the stages (an ``INVx1`` and its wire) and
the skew come from static timing of the routed layout with its SPEF at
SS 0.63 V 100 C, with the slow corner's derates, because the kit gives
0.63 V Liberty only at 100 C. For the delay this is conservative: at 0.63 V
the characterized cells' clock-to-QN is up to 7% shorter at 0 C than at
100 C, and the copper is less resistive. The skew is a difference of two
clock branches, which need not scale alike, so it is not conservative in
itself. The report therefore stretches the delay by the largest ratio of
any cell's clock-to-QN to its 100 C value (at most 1.012, one edge of
``SDFHx3_ASAP7_75t_R``), and deducts the spread of those ratios (7.2% at
0 C) of the longer branch after the common pin from the skew. These
allowances cost at most 9 ps of *t*\ :sub:`r` (release 2.3's seven-lane core
reset synchronizer, whose branches part early) and under 3 ps on release
2.5's layouts.

==========================  =========  ==========  ==========  ==========
layout                      clk        request,    request,    core reset,
                            period     0 C         100 C       100 C
==========================  =========  ==========  ==========  ==========
release 2.3, seven lanes    1.2412 ns  1,003.3 ps  1,001.1 ps  1,010.7 ps
release 2.3, eight lanes    1.2412 ns  1,036.9 ps  1,029.2 ps  1,056.2 ps
release 2.4                 1.1408 ns  938.4 ps    930.8 ps    933.5 ps
release 2.5, seven lanes    1.1408 ns  1,003.7 ps  997.3 ps    999.3 ps
release 2.5, eight lanes    1.1408 ns  998.3 ps    991.7 ps    914.8 ps
==========================  =========  ==========  ==========  ==========

The APB-side synchronizers have at least 9,785 ps, and their MTBF is over
1e105 s in every case.

MTBF by layout
~~~~~~~~~~~~~~

The target of release 2.5 is that a chip of twelve slices, at 0.63 V and
aged, at every temperature from 0 C to 100 C and at the rates above,
reaches 1,000 times its ten-year duty (3.156e8 s). The table gives the
chip's MTBF as a multiple of the ten-year duty.

==========================  ==================  ========  =======  =======  =======  ========
layout                      stage cells         0 C       25 C     60 C     100 C    required
==========================  ==================  ========  =======  =======  =======  ========
release 2.3, seven lanes    x1, x2, x4 RVT,     4.1e-4    2.8e-2   11       3.3e3    no
                            one x4 SLVT
release 2.3, eight lanes    x1, x2, x4 RVT      2.9e-3    0.38     205      6.2e4    no
release 2.4                 x1, x2 RVT          8.4e-5    6.8e-3   1.95     337      no
release 2.5, seven lanes    x1, x2 SLVT         1.4e36    3.3e33   1.2e30   1.5e26   yes
release 2.5, eight lanes    x1, x2 SLVT         1.9e30    6.3e27   3.3e24   5.6e20   yes
==========================  ==================  ========  =======  =======  =======  ========

Each row is one run of ``make mtbf`` with the layout's netlist, SPEF,
constraints and period (``make mtbf_releases`` runs all five), and
``build/mtbf/<layout>/mtbf.log`` names every stage's cell. Release 2.4 at
0 C reaches 3.2e5 s a slice and 2.7e4 s for twelve slices. In every RVT
layout the core-side request and reset synchronizers fail together, at
roughly equal shares. Release 2.4's notes gave its chip 786 times the duty
at 100 C, with the reset synchronizers taken at an assumed 2 Hz; at the
interface's bound the same layout reads 337 times. Release 2.5's seven-lane netlist carries the same
stage cells as release 2.4's netlist with the ten stages renamed to their
SLVT masters, which ``make mtbf_trial`` judged before that layout existed.

SLVT cells chosen
~~~~~~~~~~~~~~~~~

Every SLVT size holds the target with a wide margin. The weakest,
``SDFHx3_ASAP7_75t_SL``, keeps 7e21 times the ten-year duty at 100 C on
release 2.4's wire and skew. No RVT size holds it at 0 C. Release
2.5 keeps the size of each stage and changes only its threshold voltage, so
the seven-lane grade uses ``SDFHx1_ASAP7_75t_SL`` and
``SDFHx2_ASAP7_75t_SL`` in place, and the eight-lane grade uses the same
two sizes after synthesis and scan.

Hold between the stages
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's fast corner uses the kit's FF libraries at 0.77 V and 0 C,
unaged. In the FF tables an SLVT stage's clock-to-QN is 9.5 to 15 ps shorter
than the RVT one of the same size (``SDFHx1``: 40.3/39.3 ps against
29.0/26.7 ps rise/fall at 10 ps clock slew and 1.65 fF). The hold check
from stage 1 to stage 2 and the worst hold check from stage 2 lose about
that much:

===================================  ==============  ==============  ==============  ==============
synchronizer                         stage path,     stage path,     after stage 2,  after stage 2,
                                     release 2.4     release 2.5     release 2.4     release 2.5
===================================  ==============  ==============  ==============  ==============
``u_regs.u_request_sync``            32.2 ps         20.7 ps         28.8 ps         15.1 ps
``u_apb_slave.u_ack_sync``           35.8 ps         25.6 ps         37.6 ps         22.5 ps
``u_apb_slave.u_core_reset_sync``    34.0 ps         24.4 ps         36.2 ps         21.2 ps
``u_core_reset.u_sync``              30.0 ps         19.4 ps         26.8 ps         14.8 ps
``u_apb_reset.u_sync``               28.0 ps         17.3 ps         23.3 ps         11.3 ps
===================================  ==============  ==============  ==============  ==============

The figures are the seven-lane layouts' slacks from ``make mtbf``, which
include the 8 ps hold uncertainty, on the stages' data inputs. Sign-off
found one path tighter on the swapped layout: in the chain, the scan input of
``u_apb_reset.u_sync``'s second stage follows its first stage with no cell
between them, and that hop falls from +17.2 to +4.7 ps, now the block's
worst hold path (run 40). A swap in place cannot add a hold cell, and
sign-off's hold stays at 0 or more. On the eight-lane grade, whose stages
are SLVT from synthesis and repaired as usual, the stage paths keep at least
21.6 ps and the paths after stage 2 at least 12.2 ps (run 39), and the
block's worst hold is +6.7 ps elsewhere.

Running the check
~~~~~~~~~~~~~~~~~

``make mtbf`` characterizes any stage cell not yet run (about 70 minutes on
four cores for the eight cells at five corners, and seconds when every run
is kept), times the stage paths at SS and FF, and writes
``build/mtbf/<layout>/mtbf.log``. It always holds the block to 1,000 times
the ten-year duty at 100 C, and with ``MTBF_REQUIRED=1`` also the chip of
twelve slices at every temperature.

=====================  =====================================  ==================================
variable               default                                meaning
=====================  =====================================  ==================================
``MTBF_NETLIST``       ``build/g876/sp/final.v``              routed netlist, stage cells read
                                                              from it
``MTBF_SPEF``          the netlist's name with ``.spef``      parasitics
``MTBF_SDC``           ``constraints/portolan_pra_876.sdc``   constraints, whose ``clk`` period
                                                              must equal ``MTBF_PERIOD``
``MTBF_DESIGN``        ``portolan_pra``                       top module
``MTBF_PERIOD``        1.1408                                 ``clk`` period in ns
``MTBF_REQUIRED``      0                                      1 holds the chip target
=====================  =====================================  ==================================

For the release 2.5 layouts you run, for example::

    make mtbf MTBF_NETLIST=build/g876_vt/final.v MTBF_REQUIRED=1
    make mtbf MTBF_NETLIST=build/l8_876/sp/final.v MTBF_DESIGN=portolan_pra_l8 MTBF_REQUIRED=1

``make mtbf_fails`` must pass as well. It shows the report refuse a
resolution time cut to about 10 ps, a fit over too narrow a window, release
2.4's RVT stages against the chip target (it names the request and core
reset synchronizers at each temperature), a characterization whose 0 C
runs repeat the 100 C ones, and a layout that does not exist.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The stage paths are timed at 100 C only, with the allowances above for
  the cooler die.
- The toggle rates are derived from the RTL and the interface
  specification, and no bench run measures them.
- The supply is taken at 0.63 V. Static IR drop below it lengthens tau and
  is not included.
- The figures of release 2.5's layouts are those of their final netlists
  and SPEF files (runs 39 and 40).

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
   its setup margin, the clock tree's cells kept. Synchronizer stages are
   left out of the Vt raise, and every stage's end puts them back on SLVT
   where repair sized them to another flavour, so that they stay SLVT.
#. Should sign-off read the power over 47.60 mW, the recovery is taken
   further at its cause, the clock tree and the clock pins of the flops,
   which draw two thirds of the cells' power. The clock's period is not a
   lever, and the macros are an estimate that no layout change moves. Run
   39's first full layout read 47.619 mW: the tree drew 1.113 times release
   2.3's, since the builder took 468 leaf buffers where release 2.3 took
   436. The tree now aims at 36 ps at the registers in place of 32 ps (421
   leaf buffers at the same placement, 14 ps under the limit), and the Vt
   raise keeps 10 ps of setup margin in place of 15 ps; the layout reads
   47.485 mW.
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
   corner, where both rows of fill pins turn west, global routing left one
   to three gcell edges a track over their share in three of four layouts
   at release 2.3's placement density of 0.65, whether the soft blockage
   that keeps logic off the corner was 6 or 10 um; each edge had free
   tracks, and each layout put it elsewhere. The grade places at a density
   of 0.60 with the 10 um blockage, which spreads the logic round the corner
   and routes with no edge over its share (run 39).

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

Synthesis maps both stages of the five synchronizers, then
``scripts/sync_stage_vt.py`` moves all ten to their SLVT masters
(``SYNC_STAGE_VT``) and refuses a netlist that has any other number of
them. Scan turns each into the SLVT scan flop of the same drive, and the
recovery leaves them SLVT. The section on synchronizers above gives the
cells, their constants over temperature and the MTBF.
