Run 22: power recovery of the derivative
========================================

Run 22 builds ``portolan_pra_l8`` again from its RTL with the patch
``l8/power.patch``, a planned clock tree and a recovery stage, into
``build/l8_pr``, and signs it off with ``signoff/portolan_pra_l8_pr.toml``
against release 2.0's outline, ports and pins. Run 21 measured the layout that
it replaces. The flow ran at eight threads, and sign-off at ``-j 4`` with
``--record``.

::

    PASS  frozen       4 of 4 items passed, 159 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  power        4 of 4 items passed, 1124 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=57471 die_area_um2=27777 ... power_mw=43.762 period_ns=1.2412 setup_slack_ns=0.022099 hold_slack_ns=0.00753
    SIGNOFF PASS portolan_pra_l8_pr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sustained workload now takes 43.76 mW against the goal of 48.86 mW. The
part that the design controls fell from 22.19 to 13.76 mW (−38%).

RTL
---

The patch answers the largest consumer of run 21, flops clocked in every
cycle whose value rarely changes (7.58 mW). The profile registers, event
counters and row-sum counter of ``pra_regs`` and the row bitmaps of
``pra_book_map`` are clocked through the clock-gate wrapper on their write,
event or reset. Rewriting them so that the reset joins the enable gave no
inferred gate, because their reset comes through the test-mode bypass and the
reset pin's exceptions. The row pipe's stage registers load only when the
stage before holds a row, from seven flops (``stage_load``) that copy the
stage valids, so that the gate enables do not load ``stage_valid[7]`` (its
72 loads cost 142 ps on the fill buffer's enable in a first draft).

=======================================  =========  =============
                                         release    recovered
                                         2.0
=======================================  =========  =============
inferred clock gates, gated bits         872, 5,058 1,634, 9,613
clock gates of the RTL                   20         28
cells at synthesis                       56,126     57,471
flops clocked in every cycle             6,144      138
=======================================  =========  =============

Every output port equals release 2.0's in every cycle of the twelve runs of
the port comparison (the bench's eleven and the upset run, 396,544 core
cycles), the rewritten registers are proved equal to release 2.0's at their
ports after reset and equal register by register over 320,000 cycles of a
lockstep simulation, and the bench, coverage and mutant groups pass (29 of 30
and 15 of 20). The one survivor that the locked bench cannot catch was
listed in ``tb/pending`` and the testbench guide; after the release the
testbench guide gives the check that the upset run kills it (``make
l8pr_upset_fails``, in CI), and the pending row was taken out.

What failed first
-----------------

=====================================  ==============================================  ==============================================
stage                                  failure                                         cause and fix
=====================================  ==============================================  ==============================================
floorplan, as first sized              die 206.55 by 137.70 um                         The new gates add 226 um² of cells, and the
                                                                                       script sizes the outline from the netlist.
                                                                                       The build gives it release 2.0's height.
placement                              −86.8 ps, 60 ends failing, on the planner's     The repair took its first sizing step back
                                       ``fifo_quarter`` to ``fifo`` (32 gates of        and then judged every further step not worth
                                       logic, 26 um apart)                             its area (RSZ-9933). The build lets it close
                                                                                       every reachable end: +16.4 ps.
global route, first                    3 edges over after repair, 657 buffers          The recovery stage had sized 12,000 flops
                                       inserted against the slew limit                 down, most of them behind gates. It now sizes
                                                                                       only the 1,844 flops on free-running leaves,
                                                                                       with 60 ps of slew kept: 134 buffers.
global route, second                   1 horizontal edge one track over at             More fill logic sat at the corner, where both
                                       (122.0, 73.5), below the notch's inner corner   rows of fill pins turn west. A soft blockage
                                                                                       6 um deep on the rows south and west of the
                                                                                       corner: 0 edges over.
=====================================  ==============================================  ==============================================

Run 19 had met the same corner with its SLVT tree trial, and dropped that
tree for it.

Trials
------

Each idea was judged after the tree by the flow's own estimate
(``scripts/flow_power.tcl``), which reads the workload's activity from a
simulation of the RTL and reads 23.92 mW on release 2.0's final layout against
sign-off's 22.19 mW. The first trials ran on release 2.0's placement:

=============================================  =================================  =============  ==========
trial                                          tree and timing                    estimate (mW)  kept
=============================================  =================================  =============  ==========
release 2.0's tree (stock call)                711 buffers, 278 to 302 ps,        24.32          baseline
                                               setup +22.1, hold +5.0
planned tree: SLVT ``BUFx4`` to ``BUFx12f``,   507 buffers, 187 to 211 ps,        23.91          yes
root ``BUFx16f``, 30 sinks within 50 um,       setup +3.9, hold +5.1
wire priced on M5, 32 ps aim
flops capped at x2 in placement                setup +6.6, and repair still       --             no (review
                                               upsized 4,217 flops to x4                         row P3)
no flop upsizing in placement                  setup −191.5 ps                    --             no
the router's own power recovery of repair      resized nothing                    --             no
recovery, then a repair of every cell          6,031 cells sized up again         22.25          no
recovery with a repair of failing paths only   525 gate clock pins at 58.7 ps,    21.81          no
                                               the tree's cells slowed by Vt
recovery with the tree's cells kept            setup +6.7, hold +5.2              22.46          yes
=============================================  =================================  =============  ==========

On the patched RTL's first placement the planned tree came to 541 buffers and
194 to 212 ps at the slow corner, and the estimate read 15.97 mW after the
tree and 15.75 mW after recovery. Recovery adds little once the stage
registers are gated, since most flops see few clock edges. Sign-off read
13.76 mW on the routed layout.

The latency aim of about 190 ps was kept. The SLVT tree both meets it and
takes less power than release 2.0's (3.22 against 4.87 mW, with 519 buffers
against 711), so the clock power argues for no slower tree. Sign-off measured
201.6 ps at the slow corner, so the chip's early clock for this slice falls
from about 90 ps to about 12 ps (integration notes, section "Release 2.1").

Layout
------

======================  ========  ========  ======================================
stage                   setup     hold      note
======================  ========  ========  ======================================
placement               +13.5 ps  −0.9 ps   with the corner blockage; utilization
                                            54.0% at synthesis, 65.1% placed
clock tree              +21.9 ps  +5.1 ps   519 buffers, 1,661 gates
recovery                +20.6 ps  +5.1 ps   784 flops sized down, 4,559 cells SLVT
                                            to LVT, 8,292 LVT to RVT
global route            +14.5 ps  +5.2 ps   0 edges over
routed                  +14.9 ps  +5.2 ps   0 router violations, 0 antenna
sign-off                +22.1 ps  +7.5 ps
======================  ========  ========  ======================================

Release 2.0 against the recovered layout
----------------------------------------

Both columns are sign-off's figures on the sustained workload, release 2.0's
from run 20 and the recovered layout's from this run. Hot leakage is the
project's own script at the slow corner's libraries (SS, 0.63 V, 100 C) with
sign-off's activity (``make power_report``).

==================================  =============  =============
figure                              release 2.0    recovered
==================================  =============  =============
power, total                        52.19 mW       43.76 mW
power the design controls           22.19 mW       13.76 mW
internal                            16.92 mW       9.47 mW
switching                           3.82 mW        2.82 mW
leakage (TT)                        1.44 mW        1.47 mW
clock network                       5.48 mW        4.37 mW
sequential                          7.83 mW        0.65 mW
combinational                       1.05 mW        0.90 mW
macros (Liberty and estimates)      37.84 mW       37.84 mW
hot leakage (SS, 100 C)             2.35 mW        2.52 mW
clock latency, clk, SS / FF         287.1 / 153.8  201.6 / 125.1
                                    ps             ps
clock latency, apb_clk, SS / FF     98.9 / 50.5    61.7 / 36.2
                                    ps             ps
clock skew                          28.2 ps        33.1 ps
worst tree pin, SS / FF             47.4 / 33.3    43.4 / 34.1
                                    ps             ps
SLVT share of cells                 8.4%           9.9%
setup slack, SS aged                +26.7 ps       +22.1 ps
hold slack, FF                      +5.8 ps        +7.5 ps
cells at synthesis / placed         56,126 /       57,471 /
                                    65,694         66,614
cell area                           11,108 um²     10,990 um²
wire length                         443,146 um     461,199 um
trunk on M6 and M7                  98.12%         98.91%
static drop, VDD / VSS              0.96% / 0.57%  0.93% / 0.77%
==================================  =============  =============

By unit (mW, from ``make power_report`` on both sign-off runs):

======================================  ===========  =========
unit                                    release 2.0  recovered
======================================  ===========  =========
``u_row_pipe``                          5.719        0.377
top level, clock buffers and inverters  4.872        3.222
``u_regs``                              1.516        0.013
``u_header``                            0.824        0.823
``g_bank[0]`` to ``g_bank[7]``, each    0.793 to     0.792 to
                                        0.803        0.802
``u_level``                             0.682        0.682
top level, clock gates                  0.579        1.124
top level, repair buffers               0.556        0.494
top level, logic                        0.459        0.392
``u_book_map``                          0.303        0.008
``u_book_update``                       0.157        0.145
``u_agg_ctrl``                          0.115        0.101
top level, hold buffers                 0.032        0.012
others                                  0.015        0.013
======================================  ===========  =========

The flops' share went almost entirely: ``u_row_pipe`` fell from 5.72 to
0.38 mW and ``u_regs`` from 1.52 to 0.01 mW. The clock gates rose
from 0.60 to 1.15 mW (1,661 gates against 891), and the tree's buffers fell
from 4.87 to 3.22 mW. The macros are unchanged (7.84 mW by Liberty, each bank
about 0.79 mW, its read clock in 16% of cycles and its write clock in 14%).
Hot leakage rose by 0.17 mW: the 770 new gates and the tree stand in SLVT
(the tree builder sizes the gates in it), and the recovery stage leaves the
tree's cells alone to hold the clock slew limit, while it moved 12,851 other
cells to a higher threshold.

Not done or unchecked
---------------------

- The macro accesses that nothing uses (reads of empty slots, writes of
  unchanged words) were estimated at about 0.3 mW and left alone, since the
  goal was met and they would change the macros' pins.
- The flow's estimate is about 8% high against sign-off on release 2.0's
  layout, and its propagated gate duty was not checked against a gate-level
  simulation before sign-off read the routed layout.
- The port comparison and the lockstep simulation start from registers at 0,
  not from a random state.
