Run 21: power of release 2.0's derivative
=========================================

Release 2.1 must bring the eight-lane derivative ``portolan_pra_l8`` from
52.19 mW to at most 48.86 mW on the bench's sustained workload, with the
same cell, outline and pins. The ten macros count 3 mW each beyond their
Liberty figure, as the specification's estimate, so the whole cut must come
from the 22.19 mW that the design controls, which must lose 3.33 mW (15%).
This record measures where those 22.19 mW go, before anything changes.

The run measured is run 20's sign-off of the derivative, ``make signoff``
from a fresh clone of commit 909d2a6. Its power run simulates the sustained
workload on the routed netlist for 27,801.6 ns (about 22,400 cycles at
805.66 MHz) and computes power at the typical corner with extracted
parasitics. Nothing was rebuilt. In the build folder of that clone, the
tables below came from::

    make power_report BREAKDOWN_RUN=<clone>/build/signoff/portolan_pra_l8 \
        BREAKDOWN_DEF=<clone>/build/l8/pnr/final.def

which ran ``scripts/power_breakdown.py`` on the sign-off folder and
``scripts/hot_leakage.tcl`` on the final DEF (the one that sign-off judged,
SHA-256 a9d6c028...), in 2 min 52 s on four threads. The tables are in
``build/power_report/portolan_pra_l8/power_report.rst``.

Where the power goes
--------------------

Internal, switching and leakage add up to the part that the design
controls, and so do the clock network, sequential and combinational groups
and the macros by Liberty. Shares are of that part.

===========================  ======  ======
group                        mW      share
===========================  ======  ======
internal                     16.925  76.3%
switching                    3.824   17.2%
leakage                      1.442   6.5%
clock network                5.476   24.7%
sequential                   7.827   35.3%
combinational                1.048   4.7%
macros by Liberty            7.841   35.3%
macro estimates (10 x 3 mW)  30.000  --
total                        52.192  --
controlled by the design     22.192  100.0%
===========================  ======  ======

By kind of cell, with the kind taken from the cell and, for buffers, from
the name that the flow gave the instance:

===========================  =======  ========  =========  =======  =====  =====
kind                         cells    internal  switching  leakage  total  share
===========================  =======  ========  =========  =======  =====  =====
clock buffers and inverters  711      1.713     3.159      0.000    4.872  22.0%
clock gates                  891      0.527     0.040      0.037    0.604  2.7%
flops                        11,245   7.725     0.063      0.039    7.827  35.3%
hold buffers                 1,096    0.016     0.016      0.000    0.032  0.1%
repair buffers               6,833    0.219     0.319      0.019    0.556  2.5%
logic                        43,988   0.195     0.206      0.059    0.459  2.1%
macros                       10       6.530     0.021      1.289    7.841  35.3%
tie cells                    930      0.000     0.000      0.000    0.000  0.0%
fillers and taps             245,541  0.000     0.000      0.000    0.000  0.0%
===========================  =======  ========  =========  =======  =====  =====

By unit, the first level of the instance path. Synthesis flattens the
logic and names its cells at the top level, so a unit holds its flops,
instantiated cells and macros, and the top level is split by kind.

======================================  ======  ========  =========  =======  =====  =====
unit                                    cells   internal  switching  leakage  total  share
======================================  ======  ========  =========  =======  =====  =====
u_row_pipe                              7,808   5.644     0.049      0.026    5.719  25.8%
top level, clock buffers and inverters  711     1.713     3.159      0.000    4.872  22.0%
u_regs                                  1,262   1.516     0.000      0.001    1.516  6.8%
u_header                                89      0.692     0.003      0.129    0.824  3.7%
g_bank[0]                               98      0.672     0.002      0.129    0.803  3.6%
g_bank[1] to g_bank[7], each            97, 98  0.662     0.003      0.129    0.794  3.6%
u_level                                 4       0.551     0.002      0.129    0.682  3.1%
top level, clock gates                  872     0.508     0.035      0.036    0.579  2.6%
top level, repair buffers               6,833   0.219     0.319      0.019    0.556  2.5%
top level, logic                        43,982  0.195     0.206      0.059    0.459  2.1%
u_book_map                              273     0.303     0.000      0.000    0.303  1.4%
u_book_update                           853     0.145     0.012      0.001    0.157  0.7%
u_agg_ctrl                              1,043   0.104     0.001      0.010    0.115  0.5%
top level, hold buffers                 1,096   0.016     0.016      0.000    0.032  0.1%
u_apb_slave, u_arbiter, the resets      94      0.015     0.000      0.000    0.015  0.1%
top level, tie cells                    2       0.000     0.000      0.000    0.000  0.0%
======================================  ======  ========  =========  =======  =====  =====

The script prints each bank on its own row. They differ by at most
0.001 mW, so rows 1 to 7 are merged here, as are the four smallest units.

Largest consumers
-----------------

Flops clocked in every cycle (7.58 mW, 34%)
    A flop counts as clocked in every cycle where its clock pin toggles as
    often as ``clk``. Of 11,245 flops, 6,144 are, and they draw 7.58 mW. The
    5,101 gated flops draw 0.25 mW, so the clock gates do their work where
    synthesis inferred them. The split follows the form that synthesis gave
    each register:

    ============================  ===========  =====  =====  =====
    register form                 every cycle  mW     gated  mW
    ============================  ===========  =====  =====  =====
    no enable                     4,612        5.674  6      0.001
    enable                        4            0.005  5,058  0.240
    synchronous reset             345          0.384  2      0.000
    synchronous reset and enable  1,183        1.518  35     0.005
    ============================  ===========  =====  =====  =====

    The row pipeline's stage registers have no enable and load in every
    cycle, whether or not a pass is running. 4,590 of its flops are clocked
    in every cycle (5.66 mW), and 2,758 of them toggle in under 1% of the
    cycles. ``u_regs`` holds the sixteen allocation profiles, which the
    workload writes at configuration only: all 1,191 of its ungated flops
    are quiet, and they draw 1.52 mW. Synthesis infers no clock gate for a
    register with a synchronous reset and an enable, which is the form of
    every profile register. ``u_book_map``'s occupancy and free lists (273
    flops, 0.30 mW) have the same form. The largest registers:

    ==========================================  =====  =====  =====  =======
    register                                    flops  quiet  mW     toggles
    ==========================================  =====  =====  =====  =======
    u_row_pipe.handle_stage[][]                 512    0      0.550  0.0320
    u_row_pipe.u_writeback.rest_word[]          264    66     0.363  0.0223
    u_regs.top_cap[]                            256    256    0.349  0.0000
    u_regs.min_alloc[]                          256    256    0.330  0.0000
    u_regs.held_top_cap[]                       256    256    0.308  0.0000
    u_row_pipe.g_lane[].u_lane.product_high[]   192    192    0.234  0.0034
    u_row_pipe.u_prefix.prefix_quantity_reg[]   152    72     0.220  0.0277
    u_row_pipe.u_prefix.prefix_ordinary_reg[]   152    152    0.216  0.0028
    u_row_pipe.u_clip.lmm_before[]              152    152    0.198  0.0013
    u_row_pipe.u_clip.used[]                    152    152    0.193  0.0024
    ==========================================  =====  =====  =====  =======

    Toggles is the mean number of output transitions of a flop in a cycle.

Clock tree (4.87 mW, 22%)
    The tree builder took the RVT buffer family for the derivative (run 19),
    and all 711 of its buffers and inverters are RVT. Two thirds of their
    power is switching of the clock nets, whose load is the wire and the
    clock pins of the flops and gates. The 891 clock gates add 0.60 mW.

Flop drive (part of the flop figure)
    5,142 of the flops are ``SDFHx4``, against 4,010 ``x1`` and 2,077
    ``x2``. None was ``x4`` before placement. The placement stage upsizes a
    flop one drive step a pass, in three passes, where its output slew at
    the slow corner comes near the 80 ps limit. Its log gives 4,284, 1,802
    and 1,174 flops in the three passes, which takes at most about 1,500 of
    them to ``x4``. The repair that follows in the same stage sized 18,051
    cells up, and 4,925 flops were ``x4`` after placement, so most of the
    ``x4`` flops come from that repair. The log does not say how many of its
    upsized cells were flops. A quiet flop that is clocked in every cycle
    takes 1.750 fJ of internal energy a cycle at ``x4``, against 1.220 fJ at
    ``x1`` and 1.238 fJ at ``x2`` (the library's figure for one clock edge is
    0.81 against 0.51 fJ), and its clock pin is 0.626 fF against 0.477 fF.
    3,409 of the ``x4`` flops are clocked in every cycle. At the energy of
    ``x1`` and ``x2`` they would take about 1.4 mW less, and their clock
    pins about 0.2 mW less of the tree's switching (estimates from the
    figures above, at 0.7 V).

Macro clocks (7.84 mW, 35%)
    The macros' Liberty charges 1.345 pJ on each edge of ``rclk`` and
    ``wclk``, and each clock is gated in its bank wrapper on ``rd_en`` or
    ``wr_en``. Each bank's read clock runs in 15.8% to 16.3% of the cycles
    and its write clock in 14.4%, the row header's in 15.8% and 15.7%, and
    the level table's single clock in 25.0%. That gives 0.66 mW of internal
    power for each fakeregfile bank and 0.55 mW for the level table. Each
    macro also leaks 0.129 mW. These figures rest on the kit's abstract,
    typical-only macro model and are estimates.

Repair and hold buffers (0.59 mW, 3%)
    The 6,657 load and slew buffers of the repair and the 176 input port
    buffers draw 0.56 mW, and the 1,096 hold buffers 0.03 mW. The 43,988
    logic cells draw 0.46 mW.

Hot leakage
-----------

Sign-off's power is at the typical corner, where the libraries state
25 C and 0.7 V. The slow corner's libraries state ``nom_temperature`` 100
and ``nom_voltage`` 0.63, the specification's 100 C and 0.63 V. The macros
ship a typical view only, so their leakage is that view's in both columns
and is an estimate. Both columns use the power run's activity on every one
of the 254,239 connected pins, since a cell's leakage depends on its state.
The typical column gives sign-off's 1.442 mW.

=======  ======  =======  =======
flavour  cells   SS (mW)  TT (mW)
=======  ======  =======  =======
SLVT     5,530   0.782    0.129
LVT      8,777   0.128    0.014
RVT      51,387  0.150    0.011
macros   10      1.289    1.289
total    65,704  2.349    1.442
=======  ======  =======  =======

===========================  ======  =======  =======
kind                         cells   SS (mW)  TT (mW)
===========================  ======  =======  =======
clock buffers and inverters  711     0.003    0.000
clock gates                  891     0.240    0.037
flops                        11,245  0.247    0.039
hold buffers                 1,096   0.001    0.000
repair buffers               6,833   0.141    0.019
logic                        43,988  0.429    0.059
macros                       10      1.289    1.289
tie cells                    930     0.000    0.000
total                        65,704  2.349    1.442
===========================  ======  =======  =======

The standard cells leak 1.060 mW hot against 0.153 mW at the typical
corner. SLVT cells are 8.4% of them and give 0.782 mW (74%) of the hot
figure. 838 of the 891 clock gates are SLVT, and they leak 0.238 mW hot.
All 891 were RVT after placement, and the clock tree stage changed them.

How the scripts read the run
----------------------------

``scripts/power_breakdown.py`` reads ``report.json``, ``power/instances.tsv``
and ``activity/activity.tcl`` of a sign-off folder. It fails where the
report lacks a power figure, where a row of the table does not parse, where
a row fits no kind of cell (a buffer whose name the flow does not give, for
instance), and where the instances and the ten 3 mW estimates do not give
the report's total and macro figures. ``scripts/hot_leakage.tcl`` reads the
kit's LEF and both corners' Liberty, the final DEF and the run's
``activity/activity.tcl`` where it lies. It fails where a pin has no activity
from that file or an instance has no Liberty cell. The kit's macro views
time the read data from the clock edge, and with that arc the power engine
replaced the activity of the read data and its fan-out (2,615 pins) with its
own. The script therefore reads a copy of each macro view, written into the
report folder, whose read arc is combinational. Leakage is unchanged by it.

``make power_report_fails`` with the same two variables gave each script a
bad input and saw it rejected, in 48 s:

==============================================  ===============================================================
bad input                                       message
==============================================  ===============================================================
report without its power figures                ``report.json lacks the power figures power_mw, ...``
table row without its total                     ``instances.tsv has unparsed rows (1), such as line 100``
table row renamed ``rebuffer7``, a ``BUFx2``    ``instances.tsv has rows that fit no kind of cell (1)``
activity without ``u_row_pipe``'s pins          ``hot_leakage: 38712 pins have no activity from the power run``
==============================================  ===============================================================

What was not measured
---------------------

No layout was built, and sign-off was not run again. The hot leakage is
this record's own measurement beside sign-off, at the workload's typical
activity, without aging, and with typical macro leakage. The power run
counts no glitches. The logic's power is not split by unit, because its
cells carry no hierarchy. The figures for the flop drive and the clock pin
capacitance are estimates from per-cycle energies, not a rebuilt layout.
Release 2.1's side of these tables will come from the same targets on its
own sign-off folder and layout.
