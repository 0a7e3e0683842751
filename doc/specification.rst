Portolan-PRA specification
==========================

Portolan-PRA holds the resting orders of one product group and cuts each
incoming aggressor into fills, level by level, under a split FIFO and
pro-rata rule. The chip carries twelve copies. The block is built flat as
``portolan_pra`` in ASAP7, with nine SRAM macros, and runs at 805.66 MHz at
the aged slow corner. The ports, registers and reset behaviour are in
:doc:`interface`. This page gives the allocation rules, the design that
carries them out, and the floorplan, clocking and timing plan.

Allocation
----------

Book
~~~~

The book has 128 levels and 128 rows of ``LANES`` orders (896 orders with
seven lanes). A level holds its orders in time order, each with a handle (16
bits), a quantity (16 bits, never 0) and a lead market maker (LMM) flag. A
level keeps its total quantity *T* (24 bits) and the total of its LMM orders
*T*\ :sub:`lmm`. The rows that hold a level's orders are described in
:doc:`interface`, section "Rows".

Aggressor
~~~~~~~~~

The aggressor's remaining quantity *A* starts at its ``qty``. The engine
visits the occupied levels of the range in order. At each level it runs the
first pass and, where anything is left over, the sweep. It stops after the
level at which *A* reaches 0, or after the last level of the range, and then
sends the summary.

At a level, the pass quantity is *Q* = min(*A*, *T*), and *A* falls by *Q*
once the level is done. Every lot of *Q* goes to some order at the level.

Slices
~~~~~~

When *A* ≥ *T* the first pass is a plain FIFO pass with *R* = *Q*, which fills
every order whole, and nothing below applies. Otherwise the profile splits
*Q* into four slices:

#. The top slice goes to the level's oldest order, with quantity *q*\
   :sub:`0`. *S*\ :sub:`top` = min(*Q*, cap, *q*\ :sub:`0`) when the profile's
   top is enabled, else 0.
#. *B* = *Q* − *S*\ :sub:`top`.
   *S*\ :sub:`lmm` = ⌊*B* × lmm% / 100⌋ and
   *S*\ :sub:`fifo` = ⌊*B* × fifo% / 100⌋.
#. *S*\ :sub:`pr` = *B* − *S*\ :sub:`lmm` − *S*\ :sub:`fifo`.

The dividing totals leave out what the top slice took:
*T*' = *T* − *S*\ :sub:`top`, and *T*'\ :sub:`lmm` = *T*\ :sub:`lmm` −
*S*\ :sub:`top` if the oldest order is an LMM order, else *T*\ :sub:`lmm`.
Then:

- if *T*'\ :sub:`lmm` = 0, *S*\ :sub:`lmm` is added to *S*\ :sub:`pr` and
  becomes 0;
- else if *S*\ :sub:`lmm` ≥ *T*'\ :sub:`lmm`, the excess *S*\ :sub:`lmm` −
  *T*'\ :sub:`lmm` is added to *S*\ :sub:`pr` and *S*\ :sub:`lmm` becomes
  *T*'\ :sub:`lmm`.

The ratios are ceilings, held in 17 bits so that 2\ :sup:`16` means the whole
quantity:

- *r*\ :sub:`pr` = ⌈*S*\ :sub:`pr` × 2\ :sup:`16` / *T*'⌉;
- *r*\ :sub:`lmm` = ⌈*S*\ :sub:`lmm` × 2\ :sup:`16` / *T*'\ :sub:`lmm`⌉, or 0
  when *T*'\ :sub:`lmm` = 0.

Because *S*\ :sub:`pr` < *T*' and *S*\ :sub:`lmm` ≤ *T*'\ :sub:`lmm`, neither
passes 2\ :sup:`16`.

First pass
~~~~~~~~~~

The pass walks the level's rows in order and, within a row, the orders in
time order. It carries three running amounts:

- the FIFO remainder *R*, which starts at *S*\ :sub:`fifo`;
- the common pro-rata budget *U*, which starts at *S*\ :sub:`pr` + *S*\
  :sub:`lmm`;
- the ordinary pro-rata budget *V*, which starts at *S*\ :sub:`pr`.

For each order of quantity *q*, in walking order:

#. *t* = *S*\ :sub:`top` for the level's oldest order, else 0, and
   *q*' = *q* − *t*.
#. *r* = min(2\ :sup:`16`, *r*\ :sub:`pr` + *r*\ :sub:`lmm`) for an LMM
   order, else *r*\ :sub:`pr`. *p* = ⌊*q*' × *r* / 2\ :sup:`16`⌋, and *p* = 0
   when it is under the profile's minimum.
#. *p* is cut to *U*, and for an ordinary order also to *V*. If the cut
   takes it under the minimum it becomes 0. *U* falls by *p*, and for an
   ordinary order *V* falls by *p*.
#. *f* = min(*R*, *q*'). *R* falls by *f*.
#. The allocation is *a* = *t* + min(*q*', *f* + *p*).

So the FIFO slice goes to the oldest orders by their whole *q*', whatever
their pro-rata share, and an order's allocation never exceeds its quantity.
The ordinary budget keeps the LMM slice for the LMM orders, however the
ceilings round.

Sweep
~~~~~

The leftover is *L* = *Q* − Σ\ *a* over the first pass. When *L* > 0 the
sweep walks the level again, over the quantities that the first pass left,
with *R* = *L*, no top slice and no pro-rata share. Since *Q* < *T* whenever
there is a sweep, the sweep always places all of *L*. A level therefore
takes at most two passes.

After a pass each order rests with *q* − *a*, and an order that reaches 0
leaves the book. *T* falls by the pass's allocations and *T*\ :sub:`lmm` by
those of the LMM orders. A level whose total reaches 0 is empty.

Worked cases
~~~~~~~~~~~~

These cases are in the testbench's directed run.

========================================  ===================================
book and profile                          fills
========================================  ===================================
10, 10, 10; pure pro-rata; aggressor 9    3, 3, 3
3, 3; pure pro-rata; aggressor 2          1, 1
10, 500, 500; top on, cap 1,000, pure     10, 295, 295
pro-rata; aggressor 600
one LMM order of 10 among 990 lots;       the LMM order fills whole, and the
LMM 40%; aggressor 100                    excess joins the pro-rata slice
240 ordinary orders of 35,000, then an    the LMM order gets 86; 129
LMM order of 35,000; LMM 40%, FIFO 0%,    ordinary orders get 1 each
minimum 1; aggressor 215
========================================  ===================================

Design
------

Memories
~~~~~~~~

Row *r* of every order bank together is one row of the book. Each macro sits
behind a wrapper, and its clocks are gated off while it is idle.

============  ======================  =====  =================================
memory        macro                   count  word
============  ======================  =====  =================================
order bank    ``fakeregfile_128x64``  LANES  15:0 handle, 31:16 quantity,
                                             32 LMM flag, 63:33 zero
row header    ``fakeregfile_128x64``  1      6:0 level, 13:7 link, 14 last
                                             row, 22:15 valid mask, 41:23 row
                                             sum, 63:42 zero
level table   ``fakeram7_128x64``     1      23:0 total, 47:24 LMM total,
                                             54:48 head row, 61:55 tail row,
                                             63:62 zero
============  ======================  =====  =================================

A slot that holds no order reads 0, since every write of a row writes all of
its banks. The valid mask is always a run of ones from bit 0, and the row sum
is the sum of the row's quantities. The link of a level's last row is 0.
The macros are not cleared at reset, so the engine never reads a row or
level that it has not written since: a level is read only when its bit in
the occupancy bitmap is set, and a row only when it is linked into such a
level. Reads see the data of every write made at an earlier edge. No design
path reads and writes one address at the same edge.

Two bitmaps are flip-flops: the occupancy bitmap of the 128 levels and the
free bitmap of the 128 rows, with a count of free rows. A new row is the
lowest-numbered free row.

Pipeline
~~~~~~~~

Cycle 0 is the edge at which the aggressor is accepted. The first level
follows this schedule:

=====  ======================================================================
cycle  step
=====  ======================================================================
1      range-masked priority search over the occupancy bitmap, which drives
       the level table's read address
2      level entry; *Q* and the full-level test; read of the head row's
       bank 0
3      *S*\ :sub:`top`
4      *B*, *T*' and *T*'\ :sub:`lmm`; *B* × lmm% and *B* × fifo%
5      exact division by 100, a constant multiply of the product
6      *S*\ :sub:`pr` and *S*\ :sub:`lmm`; the LMM pair enters the divider
7      the pro-rata pair enters the divider
6–14   divider, two quotient bits a stage; the last stage forms the
       ceilings, returns 2\ :sup:`16` when the numerator reaches the
       denominator, and forms min(2\ :sup:`16`, *r*\ :sub:`pr` + *r*\
       :sub:`lmm`); the head row's header is read in cycle 14
15     pass parameters valid; first row issued to the banks, header read one
       row ahead
16     bank data register
17     *q*' = *q* − *t*; multiply, first stage
18     multiply, second stage; rounding and threshold; prefix sums of *q*'
19     prefix sums of *p*
20     clip, first stage: FIFO remainder and ordinary budget
21     clip, second stage: common budget; allocations
22     packing of fills and survivors; fill output register loads
23     first fill beat valid at the latest
=====  ======================================================================

That leaves at least one cycle under the bound of 24 (the testbench
measures 22, since the fill port register loads straight from packing). Later rows follow one a cycle.
The write-back holds the row that it is building until it knows the next
survivor row, since that row's header link needs the next address. A pass
starts only after the last bank and header writes of the previous pass have
landed.

The clip stages use closed forms of the running amounts over one row. With
*P*\ :sub:`i` the sum of *q*' over the row's earlier orders, the FIFO share is
*f*\ :sub:`i` = clamp(*R* − *P*\ :sub:`i`, 0, *q*'\ :sub:`i`). With *O*\
:sub:`i` the sum of the ordinary orders' *p* before order *i*, an ordinary
order's share after the ordinary budget is *d*\ :sub:`i` = clamp(*V* − *O*\
:sub:`i`, 0, *p*\ :sub:`i`), and an LMM order's is *d*\ :sub:`i` = *p*\
:sub:`i`. With *X*\ :sub:`i` the sum of *d* over the earlier orders, the
share after the common budget is clamp(*U* − *X*\ :sub:`i`, 0, *d*\ :sub:`i`).
A share under the minimum becomes 0 after each cut. Only the order at which a
budget runs out is cut, and every later order then gets 0, so the closed
forms equal the running rule of section "First pass".

The walk issues a row only while the fill buffer has room for every row in
flight, so ``fill_ready`` never stalls the lane pipeline.

Units
~~~~~

=====================  =======================================================
module                 job
=====================  =======================================================
``pra_agg_ctrl``       aggressor port register, profile snapshot, pass and
                       level sequencing, summary
``pra_level_search``   range-masked priority search in either direction
``pra_planner``        slices, the exact division by 100, the LMM excess
``pra_divider``        shared ratio divider, two quotient bits a stage
``pra_walk``           row issue with the header read one row ahead
``pra_row_pipe``       lanes, prefixes, clip, write-back and fill output
``pra_lane``           *q*', the 16 × 16 multiply, floor and threshold
``pra_prefix``         prefix sums of *q*' and *p*
``pra_clip``           FIFO remainder and both budgets, allocations
``pra_writeback``      survivor packing, greedy row rebuild, header words
``pra_row_check``      each issued row's header sum against its orders (ECO 1,
                       :doc:`eco_1`)
``pra_fill_*``         fill compactor, fill buffer, fill port register
``pra_book_update``    adds, cancels, row merges and refusals
``pra_book_map``       occupancy and free-row bitmaps
``pra_arbiter``        ready generation, update first, no aggressor while
                       halted
``pra_regs``           profiles, counters and ``HALT``, core half of the APB
                       crossing
``pra_apb_slave``      APB protocol and refusals, APB half of the crossing
``pra_*_mem``          macro wrappers with their clock gates
``pra_clock_gate``     ICG cell wrapper
``pra_sync``           two-flop synchronizer
``pra_reset_sync``     reset synchronizer with the test-mode bypass
``pra_reset_stage``    one further ``clk`` stage of the core's reset, with its
                       own bypass, for every core register but the port
                       registers (release 2.6)
=====================  =======================================================

Size and lane count
-------------------

The requirements put the block at about 50,000 instances and accept six to
eight lanes, one order bank each. ``LANES`` is set to the count that comes
nearest, without padding or cutting function.

The lane count was first chosen on an estimate of the routed instance count,
which gave six lanes. That count moves with closure alone: run 07 of the run
records took out 16,428 buffers that placement had added, with no change to
the RTL. The size is therefore judged on the cell count of the first
synthesis, which depends on the RTL alone. At each lane count it gave:

=====  ===============  ===========  =========  ================  ======
LANES  synthesis cells  vs. 50,000   registers  area with macros  macros
=====  ===============  ===========  =========  ================  ======
6      46,227           −7.5%        9,094      9,070 um²         8
7      50,994           +2.0%        10,036     10,038 um²        9
8      56,496           +13.0%       11,106     11,099 um²        10
=====  ===============  ===========  =========  ================  ======

Seven lanes come nearest, so the block has seven lanes. Its planned size is
about 51,000 cells, nine macros and 896 orders. The macros are the seven
order banks, the row header and the level table, nine of the ten in the
requirements, and 128 rows of seven orders hold 896 of the 1,024 orders that
the requirements name. Synthesis of the frozen seven-lane RTL gives 50,608
cells, 10,147 of them registers, and 10,061.7 um² with the macros (the
synthesis log, ``build/syn/synth.log``).

The fill beat keeps its eight entries, of which the last is always 0
(:doc:`interface`, section "Fills"). The throughput target is per lane, so it
does not change. The RTL keeps ``LANES`` as a parameter from 6 to 8, and the
testbench reads it from ``CONFIG``.

The eight-lane count that the requirements plan is built as a derivative,
``portolan_pra_l8``, for a product group with a deeper book: release 1.1's RTL
with ``LANES`` = 8, ten macros and 1,024 orders, on its own outline beside
the seven-lane block. Its synthesis gives 56,136 cells, 11,245 of them
registers, and the outline at 53% is 204.12 by 136.08 um, a die box of
27,776.6 um² (:doc:`floorplan`, section "Eight-lane derivative"). Every rule
of this specification holds for it with ``LANES`` = 8.

Release 2.1's derivative keeps that function, those registers and the cycle
timing at every port, and clocks its idle registers less: the profile
registers, event counters and row bitmaps run on gates that open on their
write, event or reset, and the row pipe's stage registers load only when the
stage before holds a row. A stage register can therefore hold an older row's
value in an idle cycle, which no output and no other register reads
(:doc:`floorplan`, section "Clock and power of the recovered derivative").

Release 2.2 changes no function: both blocks keep release 2.1's netlists, and
the spare cells that it adds are tied off and read by nothing
(:doc:`floorplan`, section "Spare cells and the busiest stretch").

Release 2.3 adds one function to both blocks, as ECO 2 (:doc:`eco_2`): the
``CONTROL`` register at 0x11C, whose ``HALT`` bit holds ``agg_ready`` low so
that the chip can stop a product group at its slice, and ``REVISION`` 2 in
``CONFIG`` (:doc:`interface`, section "Trading halt"). Every other rule of
this specification holds as before, and a halted block takes updates and
finishes every aggressor that it took before the halt.

RTL freeze
----------

The RTL was first frozen at commit 3207550, with six lanes, and the routed
six-lane design called for no RTL change. The lane count was then judged
again as section "Size and lane count" describes, and the RTL is frozen
again at commit 5ca0c39, which sets seven lanes. Every later layout is built from
it. At its netlist, 53% utilization of the L core area gives a die of
193.59 by 129.06 um, with the notch from (116.15, 71.01) to the northeast
corner. The die's box is 24,984.7 um² and the L 20,489.5 um².
``flow/floorplan.tcl`` derives these figures from the netlist's cell and
macro areas (:doc:`floorplan`, section "Outline"). Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

Clocks, resets and test
-----------------------

The core clock ``clk`` runs the whole datapath. The APB slave runs on
``apb_clk`` and reaches the registers through a four-phase request and
acknowledge handshake with two-flop synchronizers both ways. Address, write
flag and data are held in APB-side registers while the request is high, and
read data in a core register while the acknowledge is high, so only the two
handshake bits cross unsynchronized paths. A synchronized copy of the core's
reset state lets the APB side refuse an access while the core is in reset.

Each reset is synchronized by two flip-flops in its own domain and acts
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. In
test mode the reset pin acts directly. Every clock-gate enable includes its
domain's reset, so gated registers see the reset.

In release 2.6's blocks the synchronized core reset goes to the port
registers alone: ``agg_ready`` and ``upd_ready`` with the registered valids
behind them, ``fill_valid`` and ``fill_last``, and the copy of the reset
state that the APB side reads. ``pra_reset_stage`` delays it by one ``clk``
cycle for every other core register. A grant that stands at the edge where
the port registers are cleared is then taken by logic that is not yet in
reset, and is cleared with it at the next edge, so no port takes a transfer
while the logic behind it is in reset. At that edge the fill buffer may still
hand a beat to the port register, which drops it; the buffer and the pipe are
cleared one edge later, so nothing of it reaches the port. The stage adds a
cycle of latency and no reset length: every register still takes the reset
at as many edges as the synchronizer sees ``rst_n`` low.

The minimum reset lengths of :doc:`interface` follow from these depths:

==============================  ==========  ===================================
what the reset must clear       depth       time
==============================  ==========  ===================================
core synchronizer               2 ``clk``   2.5 ns
core pipeline and fill output   1 ``clk``   1.2 ns (every register resets in
                                            the same cycle)
APB view of the core's reset    3 ``apb``   30 ns (two-flop synchronizer and
                                            one cycle to end a transfer)
APB synchronizer                3 ``apb``   30 ns
core side of the handshake      4 ``clk``   5 ns after the request drops
==============================  ==========  ===================================

40 ns covers each row with margin for the phase of the asynchronous pin
against either clock.

Clock gates are ASAP7 ICG cells behind ``pra_clock_gate``, with the test
enable on ``scan_en``. Each macro's read and write clocks are gated by their
port's enable, since the macro's Liberty charges clock energy on every edge.
Synthesis infers further gates on wide register enables. Scan is muxed-D and
full, with eight chains stitched by location after placement: seven in the
``clk`` domain and one in the ``apb_clk`` domain, so no chain crosses clocks.
In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1.

Floorplan, power and timing
---------------------------

The outline, macro placement, channels, pins and power grid are derived in
:doc:`floorplan`. The outline is an L, a 3:2 box less the trade publisher's
northeast notch of 40% of the width by 45% of the height, sized for 53%
utilization of the L area at the netlist of RTL freeze. Signals route on M1
to M7, and M8 and M9 carry only power.

The constraints, the ten-year grade and every exception are in
:doc:`constraints`. The block is built and signed off flat, as one level, so
its timing at sign-off is already flat timing, and no budget is shared out
between levels. The IR-drop limit of 2% is likewise the block's alone, and
:doc:`integration` states the supply feed at which it is met, micro-bumps
40 um apart in a checkerboard.

Limitations
-----------

- The first fill beat is bounded by 24 cycles only for aggressors whose first
  walked row receives an allocation (finding R1 of the design review). The
  others are bounded by 40 + *N* cycles.
- Levels are not overlapped: the next level's first row issues 16 cycles
  after the current level's last pass has landed, so each level costs about
  24 cycles beyond its rows. The throughput figure is per pass (finding S3).
- A level of *n* orders can use up to 2\ *n* / (``LANES`` + 1) + 1 rows, so
  the book can refuse an add for lack of rows with slots free in partly
  filled rows.
- The row-sum check (ECO 1, :doc:`eco_1`) finds a changed quantity word only
  in a row that a pass reads. A change in a level that no aggressor reaches
  is not seen, and two changes in one row that cancel out are not seen.
