Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who saw only the requirements and the plan. Each finding below comes
with the case that fails, and the plan was changed before the RTL was
written. A second review of the plan added the cases S1 to S3. Row L1
records the fault that moved the block from six lanes to seven. The last
column names the testbench run (see the testbench guide) or layout run that
covers each finding.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
R1     Top off and FIFO 0, one lot against two       bound       The 24-cycle bound is stated for aggressors        run ``directed``: the sweep's
       orders of 5: every first-pass share rounds    cannot      whose first walked row receives an allocation.     first beat against 40 + *N*;
       to 0 and the first beat comes from the        hold        Otherwise the first beat can only follow the       ``first_fill_cycles`` counts
       sweep, after the whole first pass.                        whole first pass. The interface states the worst   covered aggressors only
                                                                 case, 40 + *N* cycles for *N* rows.
R2     Pure pro-rata, orders 10, 10, 10, aggressor   wrong       Ceiling ratios in 17 bits (2\ :sup:`16` is         run ``directed``: 10/10/10 by 9
       9: truncated ratios give 2, 2, 2 and the      function    whole) and a pro-rata budget that keeps the        gives 3, 3, 3; 3/3 by 2 gives
       sweep turns them into 5, 2, 2.                            shares within their slices.                        1, 1
R3     LMM 40%, one LMM order of 10 among 1,000      wrong       When *S*\ :sub:`lmm` reaches *T*\ :sub:`lmm`,      run ``directed`` and the random
       lots, aggressor 100: the ratio 4.0 wraps to   function    every LMM order fills whole without a division,    runs with few LMM orders
       0 in 16 bits.                                             and the excess joins the pro-rata slice.
R4     A buy meets two levels: the beats do not      wrong       ``fill_level`` is registered with every beat.      every run: the scoreboard checks
       say at which level each fill traded.          function                                                       ``fill_level`` of every beat
R5     128 adds and cancels at one level leave       wrong       Rows stay packed in time order, a cancel merges    run ``churn``: ``FREE_ROWS`` and
       rows of one order each, and the 129th add     function    its row with a neighbour that fits, and every      the accepted adds after the
       is refused with 768 slots free.                           pass rebuilds the level's rows greedily.           pattern
R6     Aggressor and cancel valid together while     latency     At most one ready, for one cycle, only when that   every run: an assertion that the
       idle: both are taken and the aggressor's      target      operation can start at once, update first.         readies are never high together;
       first fill waits behind the cancel.           broken                                                         run ``directed`` for the order
R7     Oldest order 10, then 500 and 500, top cap    wrong       *S*\ :sub:`top` = min(*Q*, cap, *q*\ :sub:`0`),    run ``directed``: 10, 295, 295
       1,000, aggressor 600: the top slice takes     function    and the dividing totals leave the top slice out.
       600, the oldest order only 10, and the
       sweep gives 500 and 90.
R8     ``fill_ready`` registered: the port can't     throughput  ``fill_ready`` drives the fill buffer's pop and    run ``workload``:
       reload in the cycle of a transfer and moves   target      the port register's load enable directly.          ``orders_per_lane_cycle``; run
       one beat per two cycles.                      broken                                                         ``backpressure``
R9     A typical-only derate of 1.10 on the macros   constraint  Macros take 1.166 late and 0.90 early at the       early sign-off run at every
       replaces the global 1.113, so the header      too kind    slow corner, 1.10 and 0.90 at the fast corner.     landing; the derate table in the
       loop reads 240 ps in place of 254 ps.                                                                        constraints guide
R10    Macro clock energy and 3 mW per macro give    target at   Macro clocks are gated when idle, the M8 and M9    power and drop sign-off run on
       about 5 W/mm²; bumps at 50 um give about      risk        straps run near their widest, and the integration  the first routed design
       5.5% drop against 2%.                                     notes derive the bump pitch from the budget.
R11    Level overheads of about 14 cycles keep a     figure      The figure is measured per pass at the fill port,  run ``workload``
       sustained run well under one order slot       defined     over passes in which every row yields a beat. The
       per lane and cycle.                                       aggressor rate is printed beside it.
S1     240 ordinary orders of 35,000 and one LMM     wrong       A second, ordinary budget starting at *S*\         run ``directed``: the LMM order
       order, LMM 40%, aggressor 215: ceiling        function    :sub:`pr` cuts the ordinary orders, so the LMM     gets 86
       ratios give every ordinary order 1, and the               slice stays for the LMM orders.
       shared budget runs out before the LMM order.
S2     A full level, cancels in time order that      wrong       A cancel first tries to merge its row into the     run ``churn``, time-order
       leave each row with one order: testing only   function    row before it, then the next row into its own.     variant
       the successor for a merge never fires.                    A pass rebuilds the level's rows greedily, which
                                                                 also mends rows that the LMM fills thinned.
S3     A walk that issues a row every second cycle   figure      The figure counts every cycle from a pass's first  run ``workload``
       still prints 1.0, since the figure divided    blind       beat to its last, at the port. Levels are not
       by issuing cycles only.                                   overlapped, so no fetch of the next level takes
                                                                 the walk's read ports.
L1     Six lanes, chosen on an estimate of the       size        The size is judged on the cell count of the first  synthesis of the frozen RTL:
       routed instance count. Run 07 took 16,428     target      synthesis, which depends on the RTL alone. Seven   50,608 cells at seven lanes;
       buffers out of the placed design with no RTL  missed      lanes give 50,994 cells (+2%), nine macros and     every run reads ``LANES`` from
       change, so that count does not measure the                896 orders, against 56,496 cells (+13%) at eight.  ``CONFIG``
       RTL, and six lanes synthesize to 46,227
       cells, 7.5% under 50,000.
=====  ============================================  ==========  =================================================  ==================================

Reviewers also checked and found holding: quantity conservation with the
sweep, time priority, one header write a cycle with the held predecessor
write, the 19-bit row sum and the 24-bit totals, the macro area of 2,889 um²,
the first outline of about 170 by 113 um at 53%, pin counts against edge
lengths, and port paths of 704, 644 and 769 ps after derate.
