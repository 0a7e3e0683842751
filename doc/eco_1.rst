ECO 1: row-sum check
====================

ECO 1 puts the header's row sum to use. Release 1.0 writes the sum with every
row but reads it only to form later sums, so an upset quantity word in an
order bank, whose macros have no ECC, is traded against without any sign.
After ECO 1 every row that a pass reads is checked against its sum, and each
disagreement is counted in a new read-only register. Allocation, fills,
ports, handshakes, latency and every other register stay as in release 1.0.

The change is made the way a block owner changes a block that chip
integration has already taken: the 1.0 RTL, testbench, constraints,
synthesis script, flow scripts and sign-off configuration stay as they are,
so that ``make`` still builds and signs off the 1.0 layout, and the change is
applied to the routed 1.0 database.

Function
--------

For every row that the walk issues, in the first pass and in the sweep, the
engine adds up the quantities (bits 31:16) of the slots that the row's valid
mask names, as read from the order banks for that issue, and compares the
total with the row sum (bits 41:23) of the header that the walk read for the
same issue. Each disagreement adds 1 to ``ROW_SUM_ERROR`` (0x118). The
counter wraps at 2\ :sup:`32`, is cleared by the core reset and is kept
through an APB reset, like the other counters. ``CONFIG`` bits 7:4 read 1,
the revision of the block; release 1.0 reads 0 there. The interface gives
the rules at the ports (:doc:`interface`, section "Row-sum check").

Reads that are not compared:

- the bank 0 read at level entry, which gives the planner the oldest order
  and reads no other bank;
- every read of the update unit (adds and cancels).

Both sides of each comparison come from one row state. The header is read one
cycle before the row issues and the banks at the issue edge, and in that
window nothing writes the row:

- Within a pass the write-back writes only the row that it is building,
  whose address is that of a row already issued in the same pass. Rows of a
  level are distinct, so no row is written between its own header read and
  bank read.
- A pass, the sweep included, starts only after the last bank and header
  writes of the previous pass have landed (specification, section
  "Pipeline").
- The update unit and the aggressor control never run together, and the
  update unit lands its last write before it lowers ``upd_busy``.

Legal traffic therefore never counts: every header write sets the row sum to
the sum of the quantities written with it or keeps it in step with the
change that it makes (specification, section "Memories").

RTL change
----------

The RTL change is a patch in ``eco/``, which make applies to a copy of the
1.0 sources under ``build/eco/``. It touches these modules:

=====================  ========================================================
module                 change
=====================  ========================================================
``pra_row_check``      new: carries the header's row sum three stages and the
                       mask one, adds the masked bank quantities into a
                       carry-save pair and compares the pair with the sum
``pra_row_pipe``       instantiates ``pra_row_check`` and passes its mismatch
                       out; the header's sum enters beside the row mask
``pra_lane``           brings out the registered bank quantity, which exists
                       in 1.0
``pra_regs``           ``ROW_SUM_ERROR`` counter, its read, ``REVISION``; the
                       1.0 read word is kept as a net of its own
``pra_apb_slave``      takes address 0x118 as a status register
``portolan_pra``       wires the sum and the mismatch
=====================  ========================================================

The check's timing follows the row pipeline (cycle *I* is the issue edge):

=====  =======================================================================
cycle  step
=====  =======================================================================
I      header word on the macro output; its sum is registered
I+1    bank words on the macro outputs; lanes register the quantities; the
       check registers its own copy of the mask
I+2    masked quantities reduced by five full-adder steps to a sum and a
       carry word, which are registered
I+3    the pair compared with the header sum, carried three stages, by a
       test that needs no carry chain; the mismatch is registered
I+4    ``ROW_SUM_ERROR`` counts
=====  =======================================================================

Every input of the adder is a flip-flop that exists in 1.0 (the lanes'
bank quantity registers) or a new one, and its output ends in a new
flip-flop, so the check adds one gate input to each quantity register and no
gate to any 1.0 path. The comparison uses the identity that *A* + *B* = *K*
exactly when *A* ^ *B* ^ *K* equals ((*A* & *B*) | ((*A* | *B*) & ~\ *K*))
shifted up by one bit. The counter counts in two halves of 16 bits with a
registered flag for a low half of all ones, so that no carry runs through 32
bits in one cycle. The new registers load every cycle, so they need no clock
gate. The 1.0 read word of the other registers stays a net of its own, and
the counter and ``REVISION`` are chosen behind it, so that the change
leaves the logic of the profile and counter reads in place.

How the netlist change is derived
---------------------------------

No tool computes a functional patch here, so the change is derived from the
patched RTL in three steps, each a make target:

1. The patched copy is synthesized with the 1.0 synthesis script and
   settings. That netlist is the reference of the ECO's equivalence check.
2. ``eco/derive.tcl`` matches the patched netlist against the routed 1.0
   netlist by function. Registers, macro pins and ports are matched by name.
   Both netlists are then simulated on the same 8,192 random patterns of
   register, port and macro values, with scan held off, and a net's values
   over all patterns are its signature. A register of the patched netlist is
   unchanged when its data and clock enable carry the signatures of the 1.0
   register's; otherwise its cone is built from the patched netlist, taking
   a 1.0 net wherever one carries the signature that it needs (or its
   complement, through one inverter). A signature with fewer than 32 ones or
   zeros can stand for several functions, so such nets, and nets that depend
   on a new register or on the decoded APB address, are matched by their
   structure alone (the cell family, without drive or threshold flavour,
   over matched inputs, with buffers seen through and symmetric pins
   sorted). What is left is the change: gates and registers to add, the pins
   of 1.0 cells that move to a new net, and the 1.0 gates that then drive
   nothing, which are removed. The change file also lists the buffered
   copies of each 1.0 net that a new cell reads.
3. ``eco/eco_1.tcl`` applies that list to the routed 1.0 database.

Matching by structure alone failed here: synthesis of the patched RTL
reshaped logic that the patch does not touch, and 11,159 of 11,768 end
points differed from the routed netlist by structure (review finding E8). The
equivalence checks of sign-off prove the result, since the signatures only
propose matches. Run on the 1.0 synthesis netlist itself, step 2 finds no
change.

Estimate of added cells, as planned before the scripts were written:

=========================================  =====
part                                       cells
=========================================  =====
row sum, two stages of 19 flip-flops          38
mismatch flip-flop                             1
masks on seven 16-bit quantities             112
seven-input 16-bit adder                     330
19-bit comparison                             30
counter, 32 flip-flops and incrementer        95
read multiplexer, ``REVISION``, decode        50
repair and hold buffers                      100
total                                        756
=========================================  =====

The estimate is 760 cells, and the ECO's sign-off goal bounds the added cells
at twice that, 1,520. After the review the check took a third stage of the
sum, its own mask and the carry-save pair (138 registers in all), and
the record of run 17 gives the cells that were added.

Layout steps
------------

``eco/eco_1.tcl`` runs on the routed 1.0 database (``build/pnr/final.odb``)
and keeps every 1.0 cell where it is:

1. Take out the fill cells, which are put back at the end, and open an
   incremental global route.
2. Create the new cells (the new registers as scan flip-flops), connect them
   and reconnect the moved pins, and remove the gates that drive nothing.
3. Move each new cell in turn to the centre of its nets' other pins, from
   the centre of the 1.0 pins that the change reaches, until the places
   settle (review finding E3).
4. Give each new flip-flop the ungated core clock leaf whose nearest sink
   lies closest, at most two new sinks a leaf and none on a leaf that clocks
   a port register, and move the flip-flop beside that sink (finding E5).
   The other new cells settle again around the flip-flops.
5. Legalize the new cells with every 1.0 cell held, and let each new cell
   read the nearest buffered copy of a 1.0 net, so that no 1.0 driver takes
   all the new loads.
6. Hang the flip-flops on their leaves, put their scan enables on the
   nearest flip-flop's scan enable net, and split them along the die into
   one group for each ``clk`` chain, each stitched between two neighbouring
   flip-flops of its chain (finding E4).
7. Route the touched nets from fresh guides, hold every 1.0 cell against
   repair, route in detail, and repair setup, hold and the limits on the
   extracted wires, as the 1.0 flow does after routing. Repair may buffer
   nets and size new cells only (finding E2).
8. Reroute the nets that the router's check marks, check antennas, give the
   1.0 cells back, check that none moved or changed, name the cells that
   repair added with the prefix ``eco1_``, fill, and write the database, DEF
   and netlist. The GDS is streamed as in 1.0.

Tests
-----

The patched testbench reads ``ROW_SUM_ERROR`` at the end of every run and
expects the model's count, which is 0 for legal traffic, and reads ``CONFIG``
with ``REVISION`` = 1. The model keeps each row's header sum apart from its
orders, by the rules of the interface, and counts a mismatch for every row
that a pass issues.

The upset run (``make upset``) builds a book, writes new quantities into
order words in the banks' memory models and changes the model's copies
alike, leaving the model's header sums and level totals as they were. Some
upsets are followed by adds and cancels that merge or drop the row before an
aggressor reaches the level, and some lie in levels that no aggressor
reaches. The run checks that the counter equals the model's count after
every aggressor, that reads in mid-traffic fall within the range that the
model held while they could sample, that an APB reset keeps the count and a
core reset clears it, and that the count goes on past 2\ :sup:`16`. The run
reaches into the design, which the sign-off bench must not do, so it is
built with ``BANK_ACCESS`` defined and runs beside sign-off, like the
four-state check. ``make upset_fails`` shows that it rejects a counter that
never counts.

Sign-off
--------

``signoff/portolan_pra_eco1.toml`` signs the ECO off on its own. It includes
the same locked limits and supply feed as 1.0, compares the ECO netlist with
the patched synthesis (``equiv``) and the patched RTL (``rtl``), and holds the
1.0 final layout as its start in a ``[frozen]`` table that keeps ports, pins,
pin order, outline, placement and clock tree. Its ``except`` names the new
registers, which are the new clock sinks, and the 1.0 gates that the change
removed. Added cells are not failures of the placement item, and the cells
that the ECO adds carry the prefix ``eco1_``. Its own goals are that no 1.0
cell moves and that the added cells stay within 1,520. ``make signoff`` signs
off the 1.0 layout and then the ECO, with the project's own checks on each
(on the ECO: clock slew, trunk, cells and SLVT, the scan shift of every
chain, the four-state check on the patched RTL, and the upset run).

ECO 2
-----

ECO 2, the trading halt of release 2.3, is made differently: in metal alone,
on the spare cells of release 2.2, from a change written at gate level in the
spare kinds rather than derived from the netlists as above, since synthesis
maps the new logic onto kinds that no cluster holds and this method's copy of
a changed register's cone would take most of the register read path. Its
plan, mapping, route, masks and sign-off are in :doc:`eco_2`.
