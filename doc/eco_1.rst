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
the revision of the block; release 1.0 reads 0 there.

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
``pra_row_check``      new: carries the header's row sum two stages with the
                       row, adds the masked bank quantities and registers the
                       mismatch
``pra_row_pipe``       instantiates ``pra_row_check`` and passes its mismatch
                       out; the header's sum enters beside the row mask
``pra_lane``           brings out the registered bank quantity, which exists
                       in 1.0
``pra_regs``           ``ROW_SUM_ERROR`` counter, its read, ``REVISION``
``pra_apb_slave``      takes address 0x118 as a status register
``portolan_pra``       wires the sum and the mismatch
=====================  ========================================================

The check's timing follows the row pipeline (cycle *I* is the issue edge):

=====  =======================================================================
cycle  step
=====  =======================================================================
I      header word on the macro output; the sum is registered with the mask
I+1    bank words on the macro outputs; lanes register the quantities
I+2    masked sum of the registered quantities, compared with the registered
       header sum; the mismatch is registered
I+3    ``ROW_SUM_ERROR`` counts
=====  =======================================================================

Every input of the adder is a flip-flop that exists in 1.0 (the lanes'
bank quantity registers and the row mask stage) or a new one, and its output
ends in a new flip-flop, so the check adds one load to each of those
registers and no gate to any 1.0 path. The new registers load every cycle,
so they need no clock gate.

How the netlist change is derived
---------------------------------

No tool computes a functional patch here, so the change is derived from the
patched RTL in three steps, each a make target:

1. The patched copy is synthesized with the 1.0 synthesis script and
   settings. That netlist is the reference of the ECO's equivalence check.
2. ``eco/derive.tcl`` matches the patched netlist against the routed 1.0
   netlist. Flip-flops, macro pins and ports are matched by name. A gate is
   matched when a gate of the same function (the cell's family, without its
   drive or threshold flavour) drives from matched nets, with buffers seen
   through and the inputs of symmetric pins sorted, so that the sizing,
   buffering, pin swaps and cloning of the 1.0 layout do not hide a match.
   What is left unmatched is the change: gates and flip-flops to add, the
   pins of 1.0 cells that move to a new net, and the 1.0 gates that then
   drive nothing, which are removed.
3. ``eco/eco_1.tcl`` applies that list to the routed 1.0 database.

Run on the 1.0 synthesis netlist itself, step 2 must find no change, which
is its own test.

Estimate of added cells:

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

The estimate is 760 cells. The ECO's sign-off goal bounds the added cells at
twice that, 1,520.

Layout steps
------------

``eco/eco_1.tcl`` runs on the routed 1.0 database (``build/pnr/final.odb``)
and keeps every 1.0 cell where it is:

1. Take out the fill cells, which are put back at the end.
2. Create the new cells, connect them and reconnect the moved pins, and
   remove the gates that drive nothing.
3. Place each new cell at the centre of the pins that it connects to, then
   legalize with every 1.0 cell locked.
4. Hang each new flip-flop on the nearest leaf net of the ungated core clock
   tree, at most a few on each net, so that no leaf's slew rises by much.
5. Make the new flip-flops scan flip-flops on ``scan_en``, and stitch them
   into the chain that passes nearest, between two of its flip-flops.
6. Repair slew, capacitance and hold on the new and reconnected nets, and
   setup where the change made a path fail.
7. Route the new and changed nets incrementally, check the routes, fill and
   write the database, DEF and netlist. The GDS is streamed as in 1.0.

Sign-off
--------

``signoff/portolan_pra_eco1.toml`` signs the ECO off on its own. It includes
the same locked limits and supply feed as 1.0, compares the ECO netlist with
the patched synthesis (``equiv``) and the patched RTL (``rtl``), and holds the
1.0 final layout as its start in a ``[frozen]`` table that keeps ports, pins,
pin order, outline, placement and clock tree. Its ``except`` names only the
added and removed cells and the new clock sinks. Its own goals are that no
1.0 cell moves and that the added cells stay within the bound above.
``make signoff`` signs off the 1.0 layout and then the ECO.
