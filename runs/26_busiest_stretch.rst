Run 26: power and drop at the busiest stretch of bank reads
===========================================================

Every power and drop figure of releases 1.0 to 2.1 is sign-off's average
over the sustained workload (``+test=workload``), in which each order bank
is read in about 16% of the cycles. A slice that walks a deep level reads
every bank in most cycles, and the drop at the macros follows their read
clocks. This run finds the busiest stretch of bank reads in the bench's runs
and has sign-off's power and drop checks judge each block over that stretch
alone, first on release 2.1's layouts and then on the spare layouts of
release 2.2 (``signoff/portolan_pra_sp_peak.toml`` and
``signoff/portolan_pra_l8_sp_peak.toml``).

On release 2.1's grid the seven-lane layout failed the drop limit on VDD at
that stretch, 2.11% (14.8 mV at ``u_header.u_macro``) against 2%. Its spare
layout adds M6 straps over the north macro row, and reads 1.93%. The
derivative holds with 1.38% on both. Every figure here is an estimate (see
below).

The busiest stretch
-------------------

``make peak_window`` builds the bench of each released block with
``tests/peak/bank_read_trace.sv`` bound into its top, runs each of the
eleven runs of the bench (``eco/design.json`` for ``portolan_pra``, whose
list equals ``design.json``'s, and ``l8/design_pr.json``) with
``+period_ns=1.2412``, as sign-off runs them, and hands the traces to
``tests/peak/peak_window.py``. The trace notes, for every core cycle, each
bank whose macro takes a read (``ren_in`` high at a rising edge of its
``rclk``), each bank write and the row header's read. A cycle is a rising
edge of ``clk``, counted from the start of the run (cycle 0 at 0.3 ns).
Bank reads are the order banks' alone, and the header's are counted beside
them. The script takes the stretch of at least 1,000 cycles with the highest
mean over all runs, exactly, from the convex hull of the prefix sums. A tie
goes to the longer stretch, then to the earlier one. Its window runs from
the falling edge before the first cycle to the falling edge of the last, so
that it holds both edges of each of its cycles and no edge of any other,
whichever of its ends sign-off counts as open. Both make targets ran in
12 s together, on four threads.

Both blocks peak in the same run, in the bench's "full level" section of
``+test=limits``, where a full level is walked row after row:

=======================  ======================  ======================
figure                   ``portolan_pra``        ``portolan_pra_l8``
=======================  ======================  ======================
run                      ``test=limits``         ``test=limits``
cycles                   20,094 to 21,093        20,900 to 21,899
rising edges             24,936.954 to           25,937.200 to
                         26,176.713 ns           27,176.959 ns
``from_ns``, ``to_ns``   24,936.334, 26,177.334  25,936.580, 27,177.580
bank reads               4,483                   5,123
bank reads a cycle       4.483                   5.123
reads a bank and cycle   0.640 (16.0% on the     0.640 (15.7%)
                         workload)
header reads a cycle     0.640 (0.159)           0.640 (0.156)
bank writes a cycle      3.584 (0.998)           4.096 (1.133)
workload, reads a cycle  1.118                   1.253
ratio to the workload    4.01                    4.09
=======================  ======================  ======================

The workload's figures in parentheses and its reads a cycle come from
sign-off's activity of the released power runs (next section). Bank 0 takes 643 reads in either window
and the others 640 each. The busiest stretch of each other run was lower,
in the simulator's schedule (next section):

======================  ================  ===================
run                     ``portolan_pra``  ``portolan_pra_l8``
======================  ================  ===================
``test=workload``       1.512             1.607
``test=random,seed=1``  0.551             0.696
``test=random,seed=2``  0.526             0.583
``test=random,seed=3``  0.566             0.670
``test=churn``          4.427             4.907
``test=backpressure``   1.373             1.512
``test=profiles``       1.274             1.366
``test=resets``         0.429             0.487
``test=crossing``       0.058             0.066
``test=limits``         4.483             5.123
``test=directed``       2.684             2.704
======================  ================  ===================

``make peak_window_fails`` shows the script rejecting a run that ends in
BENCH FAIL (a watchdog of 2,000 cycles), a trace cut off without its end
mark, and a workload trace with every read cleared.

The simulator against sign-off's schedule
-----------------------------------------

The simulator does not run every run of the bench in sign-off's schedule.
Its progress lines differ from those of sign-off's bench run in eight of the
eleven runs, in both blocks, from the first round of traffic on (the
seven-lane workload's first round ends at cycle 4,905 against sign-off's
4,886). The derivative's workload ends at cycle 20,791 in the simulator and
at 22,402 in sign-off. Only ``test=crossing``, ``test=limits`` and
``test=directed`` agree line for line. Every run passes in both
simulations. The simulator's start state is not the cause, since the
simulator gives the same lines from a random start state. Run 30 later found
the cause with a probe of the bench's draws: where one statement makes
several draws, the two simulators evaluate them in opposite orders, so the
same values land in different fields. It is a weakness of the locked bench,
whose fix waits for a job that changes the bench.

As a cross-check, the same bench and trace were built once by hand with the
open-source simulator that sign-off's bench check runs, outside the project
and not kept in it. That build followed sign-off's progress lines in all
eleven runs of both blocks, and named the same run and cycles as the busiest
stretch, with ``test=churn`` next. The workload's figures in the table above
come from sign-off's own activity of the released power runs instead: the
seven banks' read clocks pulse 24,999 times over the workload's 22,056
cycles, 49 times a bank of those during reset, when the read gate is open,
which leaves 24,656 reads, 1.118 a cycle, and the derivative's 28,460 pulses
leave 28,068 reads, 1.253 a cycle. ``make peak_window`` reports the
simulator's own workload figures, 1.124 and 1.231 reads a cycle.

The window is right for sign-off because ``test=limits`` runs alike in
both: sign-off's netlist runs in the trials below print the simulator's
progress lines, and their activity holds the named cycles exactly.

Trial on release 2.1's layouts
------------------------------

Sign-off read each peak configuration from a copy in the build folder whose
``def`` and ``gds`` name release 2.1's layouts (``build/eco/pnr`` and
``build/l8_pr/pnr``) and whose name ends in ``_peak_2_1``. It does not need
the configuration under ``signoff/``. Both configurations and the copies
pass ``signoff validate``. The two runs went one after the other::

    signoff run build/peak/portolan_pra_l8_peak_2_1.toml --only power,ir -j 4 \
        --out build/peak/signoff_portolan_pra_l8_peak_2_1
    signoff run build/peak/portolan_pra_peak_2_1.toml --only power,ir -j 4 \
        --out build/peak/signoff_portolan_pra_peak_2_1

::

    PASS  power        4 of 4 items passed, 278 s
            note: activity is counted from 24936.3 to 26177.3 ns of the run's 27401.9
    FAIL  ir           1 of 2 items passed, 463 s
            fail drop/VDD: 2.1104 % (at most 2), 14.8 mV at u_header.u_macro (6.344, 110.208)
    figures: power_mw=64.387
    SIGNOFF FAIL portolan_pra_peak_2_1 (not signed off): 1 passed; failed: ir; not run: lock, design, ...

    PASS  power        4 of 4 items passed, 336 s
            note: activity is counted from 25936.6 to 27177.6 ns of the run's 28311.9
    PASS  ir           2 of 2 items passed, 533 s
    figures: power_mw=67.741
    SIGNOFF PARTIAL portolan_pra_l8_peak_2_1 (not signed off): 2 passed; not run: lock, design, ...

Both report ``workload_ns`` = 1,241.000, which equals ``to_ns`` − ``from_ns``
and 1,000 periods of the simulated clock (1.241 ns). In the activity of
either run, ``clk`` rises 1,000 times in the window, bank 0's ``rclk`` 643
times, every other bank's and the header's 640 times, and each bank's
``wclk`` 512 times, which are the script's counts for the named cycles.

The average columns are the released sign-off runs
(``build/signoff/portolan_pra_eco1`` and
``build/signoff/portolan_pra_l8_pr``). Each macro counts 3 mW beyond its
Liberty figure, 27 mW in ``portolan_pra`` and 30 mW in the derivative, in
both columns.

==============================  ============  ==============  ============  ============
figure                          7 lanes,      7 lanes,        8 lanes,      8 lanes,
                                average       busiest         average       busiest
==============================  ============  ==============  ============  ============
power, total (estimate)         46.73 mW      64.39 mW        43.76 mW      67.74 mW
internal                        14.95 mW      31.06 mW        9.47 mW       31.22 mW
switching                       3.48 mW       5.04 mW         2.82 mW       5.06 mW
leakage (TT)                    1.30 mW       1.30 mW         1.47 mW       1.46 mW
clock network                   4.95 mW       5.23 mW         4.37 mW       6.38 mW
sequential                      6.73 mW       8.33 mW         0.65 mW       5.22 mW
combinational                   0.93 mW       2.53 mW         0.90 mW       2.23 mW
macros, Liberty and estimates   34.12 mW      48.31 mW        37.84 mW      53.91 mW
macros by Liberty (estimate)    7.12 mW       21.31 mW        7.84 mW       23.91 mW
``workload_ns``                 27,371.602    1,241.000       27,801.602    1,241.000
drop, VDD (estimate)            1.46%,        **2.11%,**      0.93%,        1.38%,
                                10.24 mV      **14.77 mV**    6.54 mV       9.67 mV
drop, VSS (estimate)            0.83%,        1.22%,          0.77%,        0.91%,
                                5.83 mV       8.57 mV         5.37 mV       6.37 mV
==============================  ============  ==============  ============  ============

The worst points do not move: VDD at ``u_header.u_macro`` (6.344, 110.208)
and VSS at ``g_bank[2].u_bank.u_macro`` in ``portolan_pra``, VDD at
``g_bank[0].u_bank.u_macro`` (6.344, 117.216) and VSS at
``clkbuf_leaf_20_clk`` in the derivative. Each bank and the header take
about 2.64 mW by Liberty at the peak against 0.80 mW on the workload, with
their read clocks in 64% of the cycles and their write clocks in 51%.

By unit, in mW by Liberty without the macro estimates. The derivative's
columns come from ``python3 scripts/power_breakdown.py RUN``. That script
then stopped on both seven-lane runs, because it fitted no kind of cell to
the 901 cells that ECO 1 added (``eco1_*``); it has counted them since
(commit 5e772fb). The seven-lane columns are therefore the sums of
``power/instances.tsv`` by the first level of the instance path, with every
top-level cell in one row, from a one-off command on each run folder::

    awk -F'\t' 'NR > 1 { unit = index($1, ".") ? substr($1, 1, index($1, ".") - 1) : "top level"; \
        total[unit] += $6 } END { for (unit in total) printf "%s\t%.3f\n", unit, 1e3 * total[unit] }' \
        RUN/power/instances.tsv

======================================  ========  ========  ========  ========
unit                                    7 lanes   7 lanes   8 lanes   8 lanes
                                        average   busiest   average   busiest
======================================  ========  ========  ========  ========
``u_row_pipe``                          4.789     6.463     0.377     5.019
each bank, ``g_bank[N]``                0.800 to  2.642 to  0.792 to  2.639 to
                                        0.811     2.656     0.802     2.650
``u_header``                            0.836     2.641     0.823     2.638
top level, all kinds                    5.863     7.723     5.244     8.577
of which clock buffers and inverters    --        --        3.222     3.554
of which clock gates                    --        --        1.124     2.793
of which logic                          --        --        0.392     1.383
of which repair buffers                 --        --        0.494     0.829
of which hold buffers                   --        --        0.012     0.018
``u_regs``                              1.374     1.374     0.013     0.012
``u_level``                             0.675     0.140     0.682     0.140
``u_book_map``                          0.295     0.297     0.008     0.020
``u_book_update``                       0.144     0.069     0.145     0.057
``u_agg_ctrl``                          0.112     0.109     0.101     0.099
``u_apb_slave``, ``u_arbiter``, resets  0.016     0.015     0.013     0.014
all                                     19.726    37.387    13.762    37.741
======================================  ========  ========  ========  ========

The banks and the header make up most of the rise (14.7 of 17.7 mW in
``portolan_pra``, 16.6 of 24.0 mW in the derivative). In the derivative the
row pipe rises from 0.38 to 5.02 mW and the clock gates from 1.12 to
2.79 mW, which fits its stage registers, gated on a row in the stage before,
loading in most cycles of the walk.

Twelve slices
-------------

A chip of twelve slices of one kind, each at its average or each in its
busiest stretch at once (estimates, 3 mW a macro included):

===================  ========  ========  ==================
slice                average   busiest   of which estimates
===================  ========  ========  ==================
``portolan_pra``     46.73 mW  64.39 mW  27 mW
``portolan_pra_l8``  43.76 mW  67.74 mW  30 mW
12 × 7 lanes         560.7 mW  772.7 mW  324 mW
12 × 8 lanes         525.1 mW  812.9 mW  360 mW
===================  ========  ========  ==================

Fix on the seven-lane grid
--------------------------

M8 and M9 cannot take more metal: M8 is at the technology LEF's widest wire
(2.0 um) and M9 at 3.2 um, and both keep the 1.0 um that the LEF asks
between wide wires, so each pitch is full. The drop at the header is not
local to it either: the cells beside the header read within 1 mV of it. The
seven-lane block's north-west corner lies 40 to 70 um from its nearest VDD
bumps, and its current reaches the macros of the north row through the macro
grid's M5 and M7 straps and the core grid's M6 straps, which cross them every
5.4 um. Trial solves of the grid with OpenROAD's drop solver, in a scratch
script that the project does not keep, pointed at more M6 straps over the
north row's macros, where every new strap crosses the macro grid's M5 and M7
straps; their figures are not given here.

``flow/spares.tcl`` therefore adds, over each of the six macros of the north
row, an M6 strap of each rail half a pitch from each core M6 strap, clipped
to the macro, with the core strap's vias to the macro grid's M5 and M7 straps
(``MACRO_M6_NORTH``, set by the seven-lane block's rule alone). That is six
straps of each rail over each macro, about 80 of its 525 M6 tracks. The 163
signal nets with wires or vias in their way are routed again in the same
incremental route as the spares' tie nets, and the first detailed route
left no marker. Sign-off's ``power`` and ``ir`` on the first spare layout
with the straps (45 clusters, before the clusters were chosen for free
tracks) read::

    PASS  power        4 of 4 items passed, 294 s
    PASS  ir           2 of 2 items passed, 424 s
    drop/VDD 1.9317 % (at most 2), 13.5 mV at u_header.u_macro (6.344, 110.208)
    drop/VSS 1.1189 % (at most 2), 7.83 mV at g_bank[2].u_bank.u_macro (72.2, 109.824)
    figures: power_mw=64.391

On the sustained workload the straps also take the seven-lane block's drop
from 1.46% to 1.34% on VDD (run 25).

Release 2.2's layouts
---------------------

``make peak_signoff`` ran both peak configurations on the final spare
layouts in run 28's fresh clone, beside the derivative's release sign-off
(``build/signoff-sp-peak``, ``build/signoff-l8sp-peak``)::

    portolan_pra_sp_peak     drop/VDD 1.9317 % (at most 2), 13.5 mV at u_header.u_macro (6.344, 110.208)
                             drop/VSS 1.1189 % (at most 2), 7.83 mV at g_bank[2].u_bank.u_macro (72.2, 109.824)
                             figures: power_mw=64.39
    portolan_pra_l8_sp_peak  drop/VDD 1.3816 % (at most 2), 9.67 mV at g_bank[0].u_bank.u_macro (6.344, 117.216)
                             drop/VSS 0.90957 % (at most 2), 6.37 mV at clkbuf_leaf_20_clk (101.034, 125.82)
                             figures: power_mw=67.742

Both verdicts are SIGNOFF PARTIAL, since only ``power`` and ``ir`` ran, and
both checks passed. The seven-lane figures equal those of the first layout
with the straps above, and the derivative's those of the trial on release
2.1's layout: the spares draw only leakage.

==============================  ==============  ==============  ==============  ==============
figure (estimates)              7 lanes, 2.1    7 lanes, 2.2    8 lanes, 2.1    8 lanes, 2.2
==============================  ==============  ==============  ==============  ==============
power at the busiest stretch    64.39 mW        64.39 mW        67.74 mW        67.74 mW
drop, VDD                       **2.11%**       1.93%           1.38%           1.38%
drop, VSS                       1.22%           1.12%           0.91%           0.91%
==============================  ==============  ==============  ==============  ==============

Not done or unchecked
---------------------

- The seven-lane block keeps 0.07 points of the 2% limit on VDD at the
  busiest stretch, on estimated macro power.
- The trial solves that chose M6 over the north macros ran from a scratch
  script that the project does not keep.
- Every figure of power and drop here is an estimate: the macros have
  typical-only views, and the 3 mW added to each does not follow its
  activity. At the peak the Liberty power of a bank is 2.64 mW, close to
  that estimate.
- The drop is static and averaged over the 1,241 ns of the window, and glitch
  power is left out. No stretch shorter than 1,000 cycles was judged.
- The simulator's schedule differs from sign-off's in eight of the eleven
  runs, because the locked bench makes several draws in one statement, which
  the two simulators evaluate in opposite orders (run 30). The busiest
  stretch of those runs was checked only by hand, outside the project, with
  the open-source simulator that sign-off runs.
- The stretch comes from the bench's "full level" section, a limits test,
  and not from a model of traffic. Twelve slices at their peak at once is a
  bound, not a case that the bench shows.
