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
R10    Macro clock energy and 3 mW per macro give    target at   Macro clocks are gated when idle. The feed is      power and drop sign-off of run 14,
       about 5 W/mm²; bumps at 50 um give about      risk        micro-bumps 40 um apart in a checkerboard, and     at that feed
       5.5% drop against 2%.                                     the grid carries wide M8 and M9 straps and dense
                                                                 M5 and M7 straps over the macros.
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

Floorplan at seven lanes
------------------------

The floorplan for seven lanes was reviewed before its layout was kept, by a
reviewer who had no part in it and who saw the requirements, the floorplan
guide and its scripts. The reviewer recomputed the outline, the pin rows, the
channels and the street, and read the first placement and routing of run 13.
Each row gives the failing case as found, and the fix that followed.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
F1     The first route left two end-of-line          medium      The repair stage moves the tie cells of nets that  run 13: the repair stage's first
       markers on M5 at ``g_bank[5]``: the tie                   it marks in two rounds running 2 um away from the  route ends with no marker, so the
       nets of ``wmask_in[35]`` and ``[36]``, pins               macro, and routes every net of a moved cell        move has not yet been needed
       0.144 um apart, both reached by vias on the               again.
       M5 track at the pin edge.
F2     Seven of nine macros crossed by one M5        medium      A macro grid puts M5 straps every 2.16 um and M7   run 14: sign-off's ir check at the
       strap of VDD, five by one of VSS, each                    straps every 4.32 um over every macro, with vias   micro-bump feed
       carrying a bank's 4.8 mA.                                 from the M4 bars to M8.
F3     41 wire shapes of nine fill nets reach into   medium      The notch is obstructed flush on every layer but   the abstract stops on any routed
       the notch, up to 17 nm: the obstruction's                 the pins' own, which is pulled back two tracks     metal in the notch; run 13 found
       pullback on M3 to M6 left a track on each                 across the pins' edge only, and the fill pins      none, and the same step rejects
       edge.                                                     reach 0.3 um into the L.                           run 11's layout
F4     The guide put the clip at the eastern         low         The guide now gives the clip's place east of the   floorplan guide, section Macros
       channel mouths. Placement puts it at                      macro grid and each bank's distance to it.
       (138, 41), 52 to 180 um from the mouths.
F5     The channel's 15.12 um rests on rows under    low         The guide says so. The endcaps make the bound      floorplan guide, section Channels
       14 um getting no tap, but every row ends in               void, and a narrower channel has not been tried.   and street
       endcaps, which are the kit's tap cell.
F6     ``clk`` at x = 43.5 um lies 112 um from the   low         ``clk`` and ``rst_n`` moved east of the south      run 14: sign-off's clock latency
       sinks' centre, and its first trunk wire ran               pair (x = 106.9 um), the free stretch of the
       80 um.                                                    south edge nearest the sinks.                      of 189.8 ps at the slow corner
F7     A VDD M5 strap lies over the vertical row     low         None yet: the strap leaves the pins their access   run 14: no router marker at the
       of fill pins and one over the level table's               on M4 and M3, and the router left no marker        pins
       pins, so no via from M5 lands on them.                    there.
F8     Figures in the guide disagreed with the       low         Corrected: 53.0% at synthesis, the north row's     floorplan guide
       script: utilization, the north row's end,                 end at 99.86 um, a street of 57.43 um.
       the street, the reason for the south row.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: the outline (*H* = 129.06 um, *W* =
193.59 um, notch from (116.15, 71.01), 24,984.7 um² of box), no row, cell or
grid shape in the notch, every pin row on its edge, layer and tracks, every
macro facing a clear channel with its read data pins on the street, the
header pair's pin count, the soft blockage holding only taps, ties and about
60 buffers, and no gcell edge over its share after global routing.

ECO 1
-----

The plan of ECO 1 (:doc:`eco_1`) was reviewed before its patch was written,
by a reviewer who had no part in it and who read the requirements, the plan
and the RTL that it touches. The reviewer worked legal traffic, upsets,
timing, scan and the clock tree through the RTL and the routed 1.0 database.
Rows E1 to E7 are the findings; row E8 is the risk that the reviewer named
but could not show, and that the first derivation then showed.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
E1     The check masks the quantities with the       timing      The check keeps its own copy of the mask, loaded   run 17: the lane paths keep their
       lanes' mask stage, which gains 16 loads a     risk        from the mask's first stage (+983 ps of slack),    1.0 slack; sign-off ``slack`` on
       bit, and ``stage_mask[2][0]`` already starts              so the lanes' mask stage gains no load.            the ECO layout
       the worst lane path at +22.1 ps.
E2     The tapped quantity flops are x1 cells up to  timing      Every 1.0 cell is held against repair, which may   run 17: 0 cells resized or moved;
       44 um from the adder, and the plan's repair   risk        then only buffer nets and size new cells. Each     sign-off ``frozen`` and ``slack``
       would size or swap 1.0 cells, which the                   tap adds one gate input, and the adder's cells
       frozen placement forbids.                                 settle between the lanes.
E3     About half of the new cells connect only to   gap         The new cells are moved in turn to the centre of   run 17: new cells at most 14.8 um
       other new cells, so the centre of their                   their nets' pins, starting from the centre of      from their places after
       pins is undefined.                                        the 1.0 pins that the change reaches, until the    legalization
                                                                 places settle; then they are legalized with every
                                                                 1.0 cell held.
E4     The chain that passes nearest can be the      wrong       Only the seven ``clk`` chains take new flops,      run 17: ``scan_shift`` on the ECO
       ``apb_clk`` chain, which runs 1 to 6 um from  function    which are split along the die into one group for   netlist, each chain one clock
       the counter's read logic.                     in scan     each chain (chains of 1,438 grow to 1,458 at
                                                                 most).
E5     New sinks on a leaf delay its 1.0 flops, and  timing      Leaves that clock a port register are skipped,     run 17: sign-off ``slack``,
       the leaves beside the row stages also clock   risk (low)  each leaf takes at most two new sinks, each new    ``clocks`` (port skew) and the
       four port registers, whose skew sign-off                  flop is placed beside the nearest sink of its      project's clock slew check
       checks.                                                   leaf, and the whole design is timed and repaired
                                                                 at both corners.
E6     "Four cycles after the row issued" names an   spec gap    The interface gives the bound at the ports: every  upset run: reads after each
       event that no port shows, so a read in        (low)       count of an aggressor lands before its summary     summary and reads during passes
       mid-traffic cannot be checked.                            beat is offered.                                   against the model's range
E7     No port can make a count, and the interface   spec gap    The interface says how a test changes a bank       upset run: one count per changed
       does not say what count an upset gives.       (low)       word, that the first pass to read the row counts   row, carried by merges, lost with
                                                                 it once, and that fills and ``FREE_ROWS`` of a     a dropped head row
                                                                 level after an upset are not specified.
E8     Synthesis of the patched RTL reshaped logic   gap         Nets are matched by function: both netlists are    run 17: 46 end points changed of
       that the patch does not touch: 11,159 of                  simulated on 8,192 random patterns, and nets with  11,828; sign-off ``equiv`` and
       11,768 end points differed from the routed                one signature are one net. Nets that depend on     ``rtl`` on the ECO layout
       1.0 netlist by structure.                                 the decoded APB address or on a new register are
                                                                 matched by structure alone, because random
                                                                 patterns miss their rare values.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: both sides of every compared read come from
one row state in every legal sequence worked (held rows, sweeps, level
changes, adds, cancels with merges and drops, either reset mid-pass), the 1.0
row-sum arithmetic is exact, 19 bits hold the sum, the stages line up, the
ungated leaves that carry flops had 12 ps of clock slew to spare, the APB read
path had 422.8 ps to spare, and 0x118 decodes cleanly.

Eight-lane derivative
---------------------

The derivative's plan (:doc:`floorplan`, section "Eight-lane derivative") was
reviewed before its floorplan was coded, by a reviewer who had no part in it
and who read the requirements, the plan, the RTL that eight lanes widen, the
first eight-lane synthesis and the scripts. The reviewer worked the farthest
bank's read, the channel mouths, the one-cycle clip, the first-fill budget,
the clock trunk, the supply drop, hold at the ports and the cell name through
them. Each row gives the failing case as found and the fix that followed.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
D1     The plan rounded *H* down to 135.54 um from   document    The plan's table now gives the script's figures:   ``make l8_floorplan`` log; the
       the synthesis area. The script measures LEF   wrong       *H* = 136.08 um, *W* = 204.12 um, 27,776.6 um²     ``die_area_um2`` goal of the
       areas (11,282.0 um²) and rounds up to                     of die box, 2.6% under the limit.                  derivative's sign-off run
       136.08 um, so every coordinate moved.
D2     The planned arrangement fails the script's    target      The script has an even-count branch: a lone        ``make l8_check_floorplan`` on the
       own fit test (open strip 25.7 um against      broken      header faces the level table, the open strip is    placed and final layouts; ``make
       30.24), puts four test pins under the                     measured from the header and needs one channel,    l8_check_floorplan_fails`` turns
       header, leaves the header off the M5 grid,                the test pins are centred in it, and the header's  the header and must fail
       and fails ``check_floorplan`` three ways.                 pin edge is snapped. The check accepts a header
                                                                 that faces the level table in one row.
D3     The open south strip (862 um²) is smaller     target at   The header is flipped (MX) so that its read pins   placement trial in the floorplan
       than the 1,009 um² of cells that seven lanes  risk        face the street, and its channel gets the soft     guide: +7.8 ps placed with the
       placed there, and the header's channel is a               blockage of the south pair's. The south pair was   pair under the north row, −85.6 ps
       closed pocket like the south pair's in run                also placed at the leg's east edge, and lost.      and 4 edges over with the pair at
       13.                                                                                                          the east edge
D4     The plan put the lane registers at the        document    The guide says that the lanes sit by the clip and  placed read slack of ``g_bank[0]``:
       channel mouths and the far read at 135 um.    wrong       the read carries the hop, about 184 um from bank   +281 ps
       Run 05 and the seven-lane placement put                   0.
       them by the clip, 184 um from bank 0.
D5     The upset run's cancelling pair falls in two  test wrong  The derivative's bench patch sets the cases'       ``make l8_upset`` passes;
       rows at eight lanes, so the model counts 4                orders from ``LANES``, so each case keeps its row  ``make l8_upset_fails`` rejects
       rows against the expected 2.                              geometry (the same orders at seven lanes).         the counter that never counts
D6     ``check_cells`` fails any layout above        check       The window is the design's own synthesized count   ``make l8_checks``;
       60,000 cells, and eight lanes should place    wrong       within 20%.                                        ``check_cells_fails``
       about 64,700.
D7     The hand-off copies ``portolan_pra.sdc`` but  wrong       The top constraints are copied under the design's  ``make l8_handoff``
       edits ``portolan_pra_l8.sdc``, so no          function    name.
       Liberty or SDC view of the derivative is
       built.
D8     The plan carried the seven-lane drop over by  document    The estimate is gone. The drop is judged on the    the derivative's sign-off ``ir``
       power density, but the drop follows where     wrong       derivative's routed layout, and its feed and rule  check at the phase of its own
       the bumps land, and the new outline brings                are written at the phase that signs off.           bump rule
       a VDD pad over banks 0 and 1.
D9     "Three adders" is four carry-save levels      document    Corrected, with the timer's −66.9 ps at eight      the derivative's placed and
       and a carry-propagate adder, and "1 ps of     wrong       lanes against −68.6 ps at seven.                   signed-off timing
       slack" is synthesis's aim, not a timing.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: every module takes ``LANES`` from the top,
the 19-bit row sum holds eight quantities of 65,535, the clip's running
amounts do not deepen with the lane count, the first fill stays at 22 of 24
cycles, the farthest read address reaches bank 5 at about 161 um, the channel
mouths have tracks for their nets by count, the clock pin lies between the
south pair and the leg's edge, the port structure that sets hold is
unchanged, and every view takes the cell name from the design.

Power recovery of the derivative
--------------------------------

The power recovery of the derivative (the floorplan guide, section "Clock and
power of the recovered derivative") was reviewed before its layout was built,
by a reviewer who had no part in it and who read the requirements, the plan,
the RTL and flow scripts that it touches, release 2.0's sign-off figures and
the first draft of the RTL patch. The reviewer worked missed writes, stale
stage values, scan, hold and setup at the gates, the tree at the slew limit,
the recovery stage's margins and the bench's runs through them, and
recomputed the plan's aims. Findings P1 to P8 follow, and the plan was
corrected.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
P1     The floorplan script sizes the outline from   drop-in     The recovered build gives the script release       sign-off ``frozen`` (ports, pins,
       the netlist. The new gates add 226 um² of     broken      2.0's height of 136.08 um, so outline, rows,       pin order, outline) and
       cells, which lifts the die to 137.70 by                   macro slots and pins are release 2.0's.            ``make l8pr_macros_kept`` on the
       206.55 um, and pins and the north row move.                                                                  final layout
P2     A 190 ps tree reaches the port registers      chip-level  The latency aim stays, since the chip then has     integration notes, section on
       about 97 ps (slow) and 37 to 52 ps (fast)     changed     less to balance. The integration notes give the    release 2.1; hand-off views
       earlier than release 2.0's, which the chip                new latency at both corners and the offset that    written from the recovered layout
       balanced by an early clock; port budgets                  replaces release 2.0's, and the timing views are
       count from the mean and do not show it.                   written anew. The plan's 30 ps a stage for LVT is
                                                                 corrected to 8 to 12 ps.
P3     Capping flops at x2: the period-setting       target      The cap is dropped. Once the stage registers are   placed and signed-off setup slack
       paths start at x4 flops with 5.3 to 7.5 fF,   broken      gated, most x4 flops no longer see every clock
       where an x2 is about 30 ps slower, and the                edge.
       clip path ends 3 to 6 ps under zero.
P4     The aims do not add up and rest on a wrong    document    Restated from the baseline: about 7 mW of the      sign-off ``power`` and ``goals``
       share (7.4 mW is flops under 1.7%, not 1%);   wrong       7.6 mW of ungated flops goes, the new gates'       on the recovered layout; the flow's
       changes 1 and 2 alone should reach about                  clock pins take back about 1.1 mW of the tree's    own estimate at placement
       45 mW.                                                    saving, and the other changes are kept small.
P5     A register whose reset comes through the      document    The plan says why these registers were ungated,    synthesis log of the recovered
       test-mode bypass and the reset pin's          wrong       and the patch clocks them through the clock-gate   netlist (gates and gated bits);
       exceptions gets no inferred gate, with the                wrapper. The plan no longer says that no gate      scan shift of every chain
       reset joined into the enable or not; and                  depends on ``test_mode``.
       every new gate's enable carries the reset,
       which ``test_mode`` takes from the pin.
P6     A recovery stage that leaves paths at 0 ps    target at   The stage keeps 15 ps of setup slack and 5 ps of   sign-off ``slack`` at both corners
       after the tree: release 2.0 lost 7.6 ps       risk        hold slack, and leaves the hold delay cells
       between the tree and global routing, and                  alone.
       downsizing delay cells removes the hold
       margin.
P7     The comparison's runs leave out the upset     test blind  The upset run joins the port comparison, and the   ``make l8pr_compare`` (twelve
       run, the only one that counts row-sum                     rewritten registers are compared with release      runs) and ``make l8pr_regs_equal``
       errors, and no run carries the counters'                  2.0's register by register.
       halves.
P8     Clock wire priced at M5 in the plan, where    document    The plan names the leaves' own layers.             the flow's tree trial in the run
       only 6% of leaf wire lies on M5 (M3 44%).     wrong                                                          record
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: every gated stage register of the draft
loads on the valid bit of the cycle in which its inputs are valid, and every
reader of a stage is qualified by a valid bit; nothing stalls inside the pipe,
so back-pressure holds no stage; every new gate is open during reset; the
bitmaps keep set-over-clear priority, and one operation at a time means that
a set and a clear of one index never meet; every gate takes ``scan_en``; the
gate enables come off the paths that set the period; the draft passes all
eleven runs of the port comparison and the upset run; release 2.0's worst
tree pin has room under the 50 ps limit for LVT drivers; and the trunk share
(98.12%) has room for the new gates.

Spare cells and the busiest stretch
-----------------------------------

The plan for release 2.2 (the floorplan guide, section "Spare cells and the
busiest stretch") was reviewed before the stage's script was kept, by a
reviewer who had no part in it and who read the requirements, the plan, the
flow and sign-off scripts and release 2.1's layouts and reports. The reviewer
measured fill runs, free tracks, clock slews and drop on the released layouts,
and worked shared ties, blocked clusters, spare flops, sign-off's logic checks,
moved cells and the busiest stretch through the plan. Findings T1 to T19
follow, and the plan was corrected.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
T1     Fill puts its two-site cells first and one    target      A spare takes a run of whole fill cells of its     the stage's distance measurement;
       one-site cell last, so a spare of an odd      broken      width or one site more, and a one-site fill cell   ``check_spares`` item b; sign-off
       site count fits only at the end of an odd                 of the replaced fill's flavour takes the site      ``placement``
       run; 143 and 161 cells then lie over 20 um                left. Every cell is then within reach on both
       from any place that holds a full cluster.                 blocks.
T2     ``scan_shift`` and the floorplan check count  target      Both checks count spare flops (named ``spare*``,   ``make sp_checks``,
       every ``SDFH`` cell, and the 90 unchained     broken      every input on a spare tie net) apart, and still   ``make l8sp_checks`` and their
       spare flops fail them.                                    fail on any other flop off the chains.             bad case
T3     A spare flop with its clock tied low is a     target at   Judged by a trial sign-off of the derivative's     sign-off ``constrained``,
       register clock pin with no clock, which       risk        spare layout before the release build; see the     ``structure``, ``equiv``,
       sign-off's ``constrained`` check may count.               run record of the spare layouts.                   ``crossings``, ``frozen``
T4     No script of the project maps a change onto   target at   The plan states the mapping for the change that    not covered in release 2.2: the
       spares: the change derivation stops on the    risk        follows: derivation leaves ``spare*`` out, each    metal-only change that follows
       90 spare flops missing from a new netlist,                added gate takes a free spare of its kind within   is its first test
       and ECO 1's script creates cells.                         20 um and is reconnected in place, and that
                                                                 change's ``[frozen]`` keeps ``base_layers``.
T5     A 20 um hook-up onto the worst leaf of the    target at   The hand-off spare list gives each cluster's       the hand-off spare list; the
       1.1 layout (42.9 ps at the slow corner)       risk        nearest free-running core-clock leaves with their  change's own clock slew check
       takes it to about 52.6 ps.                                distance, and a new flop takes a leaf with slew
                                                                 room, two at most on a leaf, none on a leaf that
                                                                 clocks a port register, as in ECO 1.
T6     Free M3 and M4 through-tracks across 5 um     target at   The spare check measures the free M2, M3 and M4    ``check_spares`` item f on both
       windows are as few as 1 to 8 at the channel   risk        tracks across every cluster and fails below two    spare layouts
       mouths and the notch corner; 1.1 has no                   on M3 or M4. The plan states that only the
       soft blockage at its notch corner.                        derivative has the corner's soft blockage.
T7     M8 and M9 are at their widest and densest,    document    A drop over 2% is fixed on M6 over the macros,     sign-off ``ir`` on
       so a drop over 2% cannot be fixed there.      wrong       where each new strap adds crossings to the macro   ``portolan_pra_sp_peak``
                                                                 grid's M5 and M7 straps (run 26).
T8     Counting order-bank reads leaves out the      test blind  The window follows the stated rule, bank reads,    the peak sign-off runs and the
       header, the level table and the writes,                   and the record gives the header's reads and the    run record of the busiest stretch
       while the header is the 1.1 layout's hot                  banks' writes in it.
       spot.
T9     Sign-off's DRC draws a fifth of the windows   test blind  The ``drc`` group runs with release 2.1's seeds    the DRC run record of release 2.2
       a run, and the stock rules that a dropped-in              and more until every window that holds shapes has
       cell could break are not judged.                          been drawn; the windows that hold spares are
                                                                 compared with release 2.1's by marker count.
T10    Nothing bounds what the router moves.         test blind  Each spare configuration bounds ``nets_rerouted``  sign-off ``goals``; the trunk and
                                                                 by a goal, and the trunk and clock slew checks     clock slew checks on both
                                                                 run on both spare layouts.                         spare layouts
T11    The mix does not follow ECO 1's proportions,  document    The mix takes ECO 1's proportions (two XOR to one  document
       and ECO 1 itself would need 2.4 times the     wrong       XNOR, OA21 in, NOR2 and BUF out) and the plan
       spares near its cells.                                    states the size of change that it serves.
T12    Distance is not defined; Manhattan distance   document    Distance is straight-line, centre to centre, and   ``check_spares`` item b
       would need 67 and 70 clusters.                wrong       the plan says that a hook-up wire may run up to
                                                                 1.4 times as far.
T13    The nearest chain flop for a used spare       document    A core flop joins a chain of the core clock,       the scan shift check of the
       flop can be on the APB clock's chain.         wrong       never the APB chain, and never next to a           change that uses it
                                                                 synchronizer's first stage.
T14    The plan defers the answer on structure and   document    No entry is written for the spares; sign-off's     sign-off ``structure`` and
       equivalence.                                  wrong       ``structure`` and ``equiv`` pass without one.      ``equiv`` on both spare layouts
T15    The rows' prefix S is taken.                  document    The rows are T1 to T19.                            document
T16    The clock cost of a spare flop on a leaf      low         Corrected to 0.6 to 1.3 uW a flop, 55 to 115 uW    document
       counts only its pin's internal energy.                    for a block's 90.
T17    The peak configurations' goals are not        low         They judge ``ir`` and report power, run with       the peak sign-off runs
       stated.                                                   ``--only power,ir``; the power bound stays on
                                                                 the sustained workload.
T18    New cells have no supply connection.          low         The stage connects them (``global_connect``).      sign-off ``grid``
T19    Some fill spots have no free M2 track over    low         The router connected every tie net with no         the stage's route log
       them.                                                     marker on both blocks.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: the cluster's width (8.59 um of row and
0.32 um of ties) and its 42 tied inputs, the fill area of both layouts, no
functional tie shared, no stage after the spares that sizes or moves them,
no threshold-voltage rule beyond the kit's overlap rule, no spare on a tap,
no lane fence in the released databases, no rows in the macro halos, the
bench's replay of the window in sign-off's power run, the window's time base,
and the reasons for placing no decap.

ECO 2
-----

The plan and the first layouts of ECO 2 (:doc:`eco_2`) were reviewed by a
reviewer who had no part in them and who read the requirements, the plan,
the interface's section "Trading halt", the mapping, route and splice
scripts, the change files and both blocks' layouts and netlists as they stood
after the first reworked route. The reviewer compared the ECO netlists with
the resynthesized ECO 2 netlists by random draws, checked the changed tiles
with the router's checker against release 2.2's, modelled the halt's bound
over 2,000 clock phases and worked reset, scan, ties and hold through the
change. Findings H1 to H6 follow; the prefix H is new to this review.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
H1     The spliced layouts break routing rules in    high        The trim removes a via that no longer reaches      sign-off ``routing`` on both ECO 2
       the changed tiles (5 and 7 markers against                something on both sides, a kept V4 via keeps a     layouts (run 29)
       none in release 2.2): kept via pads left                  stub of its old M4 wire, and the kept cuts are
       under the minimum area where their lower                  shown to the router as obstructions.
       branch was trimmed, and new vias too close
       to kept cuts that the router cannot see.
H2     The halt's bound at the ports fails for a     medium      The interface names the case: edge *W* then comes  the grade's halt run with
       ``CONTROL`` write whose setup phase is                    up to 14 ``clk`` cycles after the third            ``+apb_reset_sweep`` (bench patch
       sampled in the first two ``apb_clk`` edges                ``apb_clk`` edge after the rise, where the slave   ``g876/halt_tb.patch``), at both
       after ``apb_rst_n`` rises: edge *W* comes up              takes the transfer, and still 16 before            periods (``make halt_tb_runs``);
       to 13 ``clk`` edges after the first access                ``apb_pready``. A first wording counted from the   release 2.3's bench does not take
       edge.                                                     first access edge, which a setup phase at the      the case
                                                                 first edge after the rise misses by 6 to 8
                                                                 (speed grade review).
H3     Both first ECO 2 sign-off runs judged         medium      Both layouts were rebuilt once and signed off      run 29's sign-off runs
       layouts that were rewritten while they ran.               from the start on the settled layouts.
H4     A stuck-at on the high address bits of the    low         The profiles run writes and reads the seven        the bench's profiles run
       decode makes 0x19C, 0x91C and 0x99C decode                addresses one or two bits from 0x11C and expects
       as ``CONTROL``; the bench's list of refused               each refused; a copy of the RTL whose decode
       addresses holds none of them.                             ignores address bit 7 failed it at the read of
                                                                 0x19C.
H5     The four-state reset check runs on the RTL    low         Both ECO 2 netlists now run it on the kit's RVT    ``eco2_xcheck_netlist``,
       alone, so the hand-made gates are never                   models, less ``scan_out``, with a bad case. Its    ``l8eco2_xcheck_netlist`` and
       simulated in four states.                                 bench offers no aggressor and no APB transfer,     ``eco2_xcheck_netlist_fails``;
                                                                 so an unknown ``HALT`` reaches no output there.    ``eco2_xcheck_traffic``,
                                                                 A four-state run with traffic (an update,          ``l8eco2_xcheck_traffic``,
                                                                 aggressors, ``CONTROL`` and profile accesses)      ``g876_xcheck_traffic`` and
                                                                 now runs on both ECO 2 netlists and the grade's.   ``eco2_xcheck_traffic_fails``
H6     The plan cites the floorplan for free-track   low         The plan now gives the spare check's counts of     document
       counts that it does not give, and does not                run 25 and says that a change walks long signals
       say that a change walks past the 20 um                    across clusters, with the farthest gate.
       reach.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: the ECO netlists equal to the resynthesized
ones on every register of the register block, the APB half and the arbiter
(random draws and every ``cmd_addr`` with the access state forced); the
old next states that the XOR changes assume where a ``CONTROL`` write
starts, checked on all 2^26 states; reset winning over a write in the same
cycle; refused writes in core reset; an APB reset during a write; the
derivative's ``HALT`` leaf driven by no clock gate; every used spare's
unused inputs on ties and no functional net on a tie; no cell moved or
resized; chain 6 one flop longer on each block; hold with no buffer (at
least 9.56 and 29.29 ps on the ``HALT`` flop's scan input); and no mask above
M4 changed.

Speed grade 876.56 MHz
----------------------

The plan of the 876.56 MHz grade (:doc:`speed_grade_876`) was reviewed by a
reviewer who had no part in it and who read the requirements, the plan, the
specification, the interface, the constraints, the flow and the grade's
first layout and sign-off run (run 34). The reviewer worked the cases below
through them with the project's own scripts, read-only. Findings J1 to J10
follow; the prefix J is new to this review.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
J1     The busiest stretch's drop fails on the kept  high        M8 is laid as VSS, VDD, VDD every 9 um, one strap  ``make g876_peak_signoff`` (run
       grid: release 2.3's layout at the grade's                 set, since M8 is at its widest strap and the VDD   35)
       clock and window reads 2.0996% on VDD (14.7               bumps stand farther from the north-west macros
       mV at the row header), 1.9317% × 69.985 /                 than the VSS bumps. The grade reads 1.83% on VDD
       64.39 mW.                                                 and 1.52% on VSS at the busiest stretch.
J2     The tree is 79 ps slower at SS and 33 ps      high        The tree is built from planned SLVT buffers        sign-off's ``clock_latency_ns``
       slower at FF than release 2.3's (269.4                    (clusters of 30 within 50 um, priced on M5), and   with the goal of the grade's
       against 190.2 ps mean arrival): the tree                  the grade's configuration bounds the mean arrival  configuration (run 34)
       builder picked RVT and LVT buffers, so a                  at SS to 0.210 ns. The grade reads 194.4 ps at SS
       chip clocked for release 2.3 loses that time              and 120.9 ps at FF.
       at the ports, by a different amount at each
       corner.
J3     The floorplan check fails on the grade:       medium      The check judges the 53% on the netlist that       ``make g876_checks`` and
       utilization at synthesis 54.2% against 53                 fixed a kept outline (release 1.0's, 53.0%)        ``make g876_ci_flow``;
       ± 1, and chains 0, 1 and 6 miss their                     and prints the grade's own figure; its clock       ``check_floorplan_fails``
       domain, since eight planner flops are                     trace passes clock inverters.
       clocked through a CKINVDC pair.
J4     A stage between row issue and packing         medium      The plan says so: such a stage needs a ninth       bench figures
       also costs throughput: with eight fill                    buffer entry. The grade adds no stage.             ``orders_per_lane_cycle`` and
       buffer entries one row a cycle holds seven                                                                   ``first_fill_cycles``
       reservations, and eight give 0.889 order
       slots a lane and cycle.
J5     The plan gives no mean time between           medium      ``make mtbf`` measures tau by transistor-level     ``make mtbf``, ``make mtbf_fails``
       failures for the core-side synchronizers;                 runs on the kit's cells: 23.1 ps at SS 100 C
       with 948.4 ps of resolution time, 40 MHz                  with aging, T0 6.5 ps, t_r 930.8 ps, 33.3 MHz of
       of request toggles and a 20 ps window, a                  toggles: 2.98e12 s a block, 786 × ten years for
       chip of 12 slices meets ten years only for                twelve slices. A cooler die raises tau (30 ps
       a resolution constant of 26.7 ps or less.                 at 25 C), which stays open.
J6     The RTL reserve misses the classes that set   low         The reserve is ordered by sign-off's worst         the plan; sign-off's slack
       the period at sign-off (division by 100                   classes, and the plan's statements on macros,
       +27.4 ps, prefix sums +35.2, clip +42.6),                 wire and the logic budget are corrected. None of
       and three statements of the plan are                      the reserve was needed.
       wrong (macro paths, wire, 1,063 ps of
       logic).
J7     A reserve fix moves a register by hand: a     low         The plan gives each moved register its new         the plan; no reserve fix was used
       wrong stage qualifier (``stage_top[2]``                   cycle's qualifier and proves each changed module
       for ``[1]``) skips the top slice on the                   equal to release 2.3's in every cycle after a
       first row of a pass (10, 500, 500 with a                  reset before the bench.
       cap of 1,000 and 600 no longer gives 10,
       295, 295).
J8     The grade is outside ``make signoff`` and     medium      Both now take it: layout, sign-off, own checks,    ``make signoff``, ``make ci``
       CI.                                                       peak run and halt runs, and in CI the flow
                                                                 through global placement, the floorplan check
                                                                 and the early sign-off.
J9     "Bounds stand at any period" is false for     low         The plan and the interface state it: the case      the halt run with
       the case after an APB reset: it holds one                 holds one ``apb_clk`` period, and the bound holds  ``+apb_reset_sweep`` at both
       ``apb_clk`` period, 9 ``clk`` edges here, so              for a ``clk`` period of 1.111 ns or more.          periods
       *W* reaches exactly 14, and 15 below 1.111
       ns.
J10    The clock slew check times every layout       low         The check takes the build's constraints and        ``make g876_checks``; run 33
       with the 1,241.2 ps constraints and                       limits; run 33 is recorded; the plan notes the
       release 1.0's limits; the plan cites a run                bench's 1.141 ns.
       record that was not written; the bench
       runs at 1.141 ns.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: setup at SS +27.4 ps on run 34 (release 2.3
+21.0); the clip's one-cycle loops at +63.6 and +73.7 ps; the crossing bounds
with at least 920 ps of slack; ``HALT``'s normal case at 5 of 6 edges and
17.5 cycles before ``apb_pready``; hold at FF +7.1 ps; clock slew 45.6 and
35.2 ps; 98.6% of the trunk on M6 and M7; 65.6% placed utilization; 10.4%
SLVT; every cell within 19.25 um of a full spare cluster; the die and every
pin equal to release 2.3's; port budgets with at least 137 ps to spare; and
the hand-off load at the grade's period.

Release 2.5: eight-lane derivative at 876.56 MHz and synchronizer stages
--------------------------------------------------------------------------

The plan of release 2.5, the eight-lane derivative at the 876.56 MHz grade
and the synchronizer stages of both grades (:doc:`speed_grade_876`), was
reviewed by a reviewer who had no part in it and who read the requirements,
the plan, the flow and runs 33 to 38. The cases were timed with the
project's own setup, read-only, on run 38's layout, on the derivative's
layout as far as it was built at the review, on a routed trial at placement
density 0.60 and on the swapped seven-lane layout. Findings K1 to K9
follow; the prefix K is new to this review.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
K1     The derivative loses the SLVT stages of the   high        Fixed. Every stage's end puts the stage flops      ``make l8g_sync_stages`` (in
       core reset synchronizer. Synthesis puts all               back on ``SYNC_STAGE_VT`` at their drive           ``l8g_checks``) on the final
       ten stages on SLVT, but the repair at                     (``keep_sync_stage_flavour``; in run 39d two       netlist;
       placement left stage 1 an ``SDFHx2`` LVT and              stages at placement and two after the tree), and   ``make l8g_sync_stages_fails``;
       stage 2 an ``SDFHx1`` RVT, and the routed                 the final netlist is checked for ten SLVT stages.  run 39
       trial ended with an ``SDFHx4`` RVT and an
       ``SDFHx1`` LVT.
K2     The plan's MTBF table takes 2 Hz of toggles   medium      Fixed. The reset synchronizers are judged at two   ``make mtbf``, ``make
       on the reset synchronizers as an assumption.              toggles in 40 ns (5e7 a second), the interface's   mtbf_releases``
       The interface bounds a reset only by its 40               bound, and the plan restates release 2.4's chip
       ns low time, so a reset can toggle twice in               at 337 times the duty at 100 C.
       40 ns. Release 2.4's chip of twelve slices
       falls from 786 to 337 times the ten-year
       duty at 100 C at that rate.
K3     Release 2.5 is outside ``make signoff``,      medium      Fixed. ``make signoff`` builds and signs off both  ``make signoff``, ``make ci``,
       ``make ci`` and ``make release``; the                     layouts with their own checks, the mask list and   ``make release``
       derivative has no target for its own checks               ``mtbf_releases``; CI runs the derivative's and
       or its sign-off.                                          the swap's quick sign-off groups,
                                                                 ``l8g_compare(_fails)``, ``l8g_halt_fails`` and
                                                                 ``sync_stage_vt_fails``; the release signs off
                                                                 both with ``--release``.
K4     Spare reach and utilization of the            medium      Fixed. ``l8g_checks`` runs the spare check on the  ``make l8g_checks`` (run 39)
       derivative are not judged, and its                        spare layout (53 full clusters, no cell beyond
       synthesis gives 54.4% of the kept outline                 20 um) and the floorplan check with its 53%
       where the netlist that fixed it gave 53%.                 judged on release 2.0's eight-lane netlist, as
                                                                 J3 does for the seven-lane grade.
K5     The power goal of 47.60 mW is missed: the     medium      Fixed at the cause. The first full layout read     sign-off's ``power`` and ``goals``
       flow's estimate gives the cells 1.111 times               47.62 mW at sign-off. At 32 ps the tree builder    (run 39)
       release 2.3's on a routed trial, the tree                 took 468 leaf buffers (release 2.3: 436); the
       3.822 against 3.284 mW, and the block about               tree now aims at 36 ps at the registers (421 leaf
       47.68 mW.                                                 buffers), and the recovery keeps 10 ps of setup
                                                                 margin in place of 15.
K6     The derivative's layout stops at global       medium      Fixed. Global routing routes every net again       the flow's stop at global route on
       route with a gcell edge one track over its                where the first route's markers would stand in     any edge over its share; run 39
       share 23 um west of the notch's corner, and               the final report, and global placement aims at a
       run 38's record and the flow's comment                    density of 0.60: at 0.65 three of four runs left
       disagree.                                                 one to three edges a track over around the
                                                                 notch's corner, with a keep-out of 6 or 10 um.
                                                                 Run 39 records each attempt.
K7     The swap shortens hold on the seven-lane      low         None while sign-off's hold stays at 0 or more,     ``make g876vt_stage_hold``;
       APB reset synchronizer's scan hop at FF,                  since a hold buffer would change wires. The plan   sign-off's ``slack`` on
       where the kit's libraries are at 0 C, from                gives the stage paths' hold before and after.      ``portolan_pra_876_vt``
       +16.6 to +4.0 ps on the flow's timing.
K8     A swap that changes more than the Vt layer:   low         The mask list allows the SLVT layer alone and      ``make g876vt_mask_list`` and
       the SL and R stage masters have the same LEF              only under the ten stage flops, and sign-off's     ``g876vt_mask_list_fails``;
       pins, but their Liberty pins load 6 to 12%                full timing judges the loads. The swap's own DEF   ``make vt_swap_fails``
       more, and the swap's own DEF comparison has               comparison gets a bad case: a start DEF with one
       no bad case.                                              via line changed.
K9     The halt run's summary counts *W* from the    low         None in the bench, whose patch is locked. The      ``l8g_halt_runs``,
       first access edge while the bound after an                plan gives *W* from the bound's origin, 13 or 14   ``l8g_halt_fails``
       APB reset counts from the third ``apb_clk``               against 14 at this grade on both blocks.
       edge, so the printed line cannot be checked
       against the bound as printed.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: every one of the 1,661 clock-gate enables
meets at SS with the aged derate, the worst (``u_level.u_gate``) at +134.3
ps in run 38 and +113.0 ps on the routed trial, since a gate's clock arrives
about 100 ps before its flops'; the write-back's row sums at +11.7 ps in run
38 and +17.8 ps routed, and the clip at +25.8 and +47.3 ps, the eighth lane
not among its 25 worst endpoints; hold between the stages at FF at least
+16.4 ps on the routed trial; the stage cells' clock-to-Q at SS 0 C 2 to 6%
below their 100 C figure, so delays taken at 100 C do not overstate the
resolution time at 0 C; and the halt runs on the eight-lane sources at both
periods.

Release 2.6: the port registers' reset ahead of the core's
----------------------------------------------------------

The reset stage of release 2.6 (its RTL patches on both blocks, the offer
bench patch and its make rules, the interface's, specification's and
integration notes' text on resets, and the build, sign-off and CI
configuration of both layouts) was reviewed by a reviewer who had no part in
it and who read the requirements, the reported failing case, the change and the locked
bench. The reviewer ran the bench on fresh copies of both blocks, with and
without the mend, and with the patch's checks switched on in the listed
runs. Findings L1 to L15 follow; the prefix L is new to this review.

=====  ============================================  ==========  =================================================  ==================================
id     failing case                                  severity    fix, or reason for none                            covered by
=====  ============================================  ==========  =================================================  ==================================
L1     The restated rst_n row said the ready         medium      Fixed in the words. Section "Handshakes" now says  interface, sections "Handshakes"
       outputs are low from the third edge and, in               once that an output high or low at an edge is the  and "Resets"
       the same row, that a transfer is taken at                 value it takes at that edge, which both sections
       the third edge, which section "Handshakes"                use, and the row names the edges at which no
       reads as ready high there; section "Trading               transfer is taken (fourth after the fall to
       halt" words its edges the same way.                       fourth after the rise).
L2     The interface stated the split reset for      medium      Fixed. Section "Resets" says that releases 1.0 to  interface, section "Resets";
       both blocks without a release, while rtl/                 2.5 lose an operation taken at the third edge;     release notes 2.6
       and the layouts of releases 1.0 to 2.4,                   the specification and the integration notes name
       which make still builds, clear every core                 release 2.6 as the first with the stage.
       register at the third edge and lose an
       operation taken there.
L3     The offer run covered only an idle engine:    medium      Fixed. +reset_watch turns the per-edge checks on   make reset_tb_runs, make
       the mid-traffic grant on the second edge was              in the listed resets, crossing and random runs;    reset_tb_fails
       not run, its fill_valid checks never met a                reset_offer fails unless each port has a take at
       beat at the port, and nothing required an                 the third edge and none in the window, and adds
       offer to be taken at the third edge.                      falls with fill beats waiting at the port (12 of
                                                                 12 with a beat there). The seven-lane resets run
                                                                 at 1.2412 ns has no grant at the third edge, so
                                                                 its bad case is not required there.
L4     CI never placed the new seven-lane sources    medium      Fixed. CI runs g876rs_ci_flow, g876rs_early,       make ci, make release
       or ran an early sign-off on either release                l8g_ci_flow, l8g_early and g876rs_compare; make
       2.6 block, and no target ran the seven-lane               release runs both comparisons.
       comparison with release 2.3.
L5     runs/released_defs.md5 still listed release   medium      Fixed. The list holds release 2.6's two DEFs in    make released_defs
       2.5's swap and eight-lane DEFs, which make                place of release 2.5's; the configuration is
       no longer builds, and lacked the new                      retitled; the README names commit 8a660c2 for
       seven-lane DEF; the eight-lane                            release 2.5's layouts and the swap's scripts.
       configuration's title still named release
       2.5.
L6     The README's command table and notes          medium      Fixed. README, release notes 2.6 and the           README
       described make release, make signoff and the              integration notes' section "Release 2.6".
       hand-off of release 2.5 and named no release
       2.6 target.
L7     At the third edge the fill buffer can still   low         None in the RTL: the buffer and the pipe are       specification, section on clocks
       hand a beat to the fill port register, which              cleared at the next edge and nothing of the beat   and resets
       is then in reset, and the beat is dropped.                reaches the port, so the hand-over has no effect;
                                                                 the specification states it.
L8     The row's "taken at the third edge or         low         Fixed. The row names the first, second or third    interface, section "Resets"
       earlier" reached back to operations long                  edge after the fall, and ends the window at the
       finished, and the window of no transfers had              fourth edge after the rise.
       no end.
L9     The specification missed fill_last and the    low         Fixed. Both are named; the stage is stated as      specification
       APB side's copy of the reset among the                    latency, and the depth table and the 40 ns
       registers on the early reset, and counted                 derivation are as before.
       the stage's cycle of latency as a reset
       length.
L10    The seven-lane busiest-stretch configuration  low         Fixed. The search was run on both blocks' release  make g876rs_peak_window, make
       gave release 2.4's window as found by a                   2.6 sources and found the same windows (run 43).   l8g_peak_window
       search that had not been run on the new
       sources.
L11    The new seven-lane DRC target had no seed     low         Fixed in the list: both layouts take the seeds of  make
       line, and the eight-lane DRC record                       their predecessors; the draws run in run 44 count  drc_windows_portolan_pra_876_rs,
       described release 2.5's routing.                          the squares of the new routing.                    make
                                                                                                                    drc_windows_portolan_pra_l8_876
L12    The seven-lane sign-off with --record judged  low         The patch leaves every listed run's log unchanged  run 45
       the bench before the offer patch was in its               without +reset_watch; the release build's
       sources.                                                  sign-off judges the patched bench.
L13    make release ran neither the offer runs nor   low         Fixed. release_signoff runs reset_tb_runs,         make release
       their bad case nor the comparisons.                       reset_tb_fails, g876rs_compare and l8g_compare.
L14    The design review had no entry for the split  low         Fixed: this table.                                 this section
       reset.
L15    A comment in the tools' simulation include    low         Fixed.                                             tools/simulation.mk
       called the define a plusarg.
=====  ============================================  ==========  =================================================  ==================================

The reviewer also found holding: no grant or beat passes at the rise, since
the arbiter's registered valids are cleared at the second edge after the
rise and the buffer is in reset until the third; the APB side's view of the
core's reset keeps its edges; ``HALT`` is 0 when the arbiter leaves reset;
the new stage's test-mode bypass gives the pin to every register, and
sign-off's crossing report lists no new crossing; and a mutant that leaves
the fill port on the later reset is caught by the locked bench.
