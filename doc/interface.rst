Portolan-PRA interface
======================

This page gives everything that is seen at the ports and registers of
``portolan_pra`` and of its eight-lane derivative ``portolan_pra_l8``. It is
written so that a testbench can be built from it alone. The two blocks differ
only in ``LANES``, which is 7 in ``portolan_pra`` and 8 in
``portolan_pra_l8``, and in what follows from it below. The allocation rules themselves are in the specification
(:doc:`specification`, section "Allocation").

Clocks and resets
-----------------

=============  ====  ===========================================================
port           dir   use
=============  ====  ===========================================================
``clk``        in    core clock, 805.66 MHz (period 1241.2 ps)
``rst_n``      in    core reset, active low, asynchronous at the pin
``apb_clk``    in    APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``  in    APB reset, active low, asynchronous at the pin
=============  ====  ===========================================================

Each reset is synchronized in its own domain by two flip-flops and then acts
synchronously. The core's reset reaches its port registers first and the
rest of the core one ``clk`` edge later (section "Resets"). Edges are counted
from a reset pin's change: a change that falls within the synchronizer's
setup and hold window of an edge may be seen one edge later. You must hold
each reset low for at least the time given in section "Resets".

Ports
-----

Every output comes straight from a flip-flop. Every input of the aggressor
and book update ports goes straight into one. ``fill_ready`` and the APB
inputs pass through logic first (Timing constraints, section "Port budgets").

Aggressor input (west edge):

================  ====  =====  ==============================================
port              dir   width  meaning
================  ====  =====  ==============================================
``agg_valid``     in    1      an aggressor is offered
``agg_ready``     out   1      the engine takes the aggressor at this edge
``agg_data``      in    128    the aggressor, below
================  ====  =====  ==============================================

Book update input (west edge):

================  ====  =====  ==============================================
port              dir   width  meaning
================  ====  =====  ==============================================
``upd_valid``     in    1      an add or cancel is offered
``upd_ready``     out   1      the engine takes the update at this edge
``upd_data``      in    96     the update, below
================  ====  =====  ==============================================

Fill output (the notch's inner edges):

================  ====  =====  ==============================================
port              dir   width  meaning
================  ====  =====  ==============================================
``fill_valid``    out   1      a beat is offered
``fill_ready``    in    1      the trade publisher takes the beat at this edge
``fill_data``     out   256    eight fill entries, or a summary
``fill_level``    out   7      level of the fills in this beat
``fill_last``     out   1      this beat is an aggressor's summary
================  ====  =====  ==============================================

APB slave (south edge), AMBA APB with ``pready`` and ``pslverr``:

===================  ====  =====  ===========================================
port                 dir   width  meaning
===================  ====  =====  ===========================================
``apb_psel``         in    1      select
``apb_penable``      in    1      access phase
``apb_pwrite``       in    1      write
``apb_paddr``        in    12     byte address; bits 1:0 are ignored
``apb_pwdata``       in    32     write data
``apb_prdata``       out   32     read data, valid with ``apb_pready``
``apb_pready``       out   1      transfer ends
``apb_pslverr``      out   1      transfer refused, valid with ``apb_pready``
===================  ====  =====  ===========================================

Test (south edge):

================  ====  =====  ==============================================
port              dir   width  meaning
================  ====  =====  ==============================================
``scan_en``       in    1      scan shift enable; also the clock gates' test
                                enable
``test_mode``     in    1      test mode: the reset pins act without their
                                synchronizers
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
================  ====  =====  ==============================================

In functional use you tie ``scan_en`` and ``test_mode`` low. The chains are
stitched during layout, so in the RTL ``scan_out`` is driven low and
``scan_in`` is not read.

Handshakes
----------

A transfer takes place at a rising edge of ``clk`` where valid and ready are
both high. Once a sender raises a valid it must hold it, with its data
unchanged, until the transfer. Where this page says that an output is high
or low at an edge, it gives the value that the output takes at that edge and
holds until the next one; a transfer at an edge sees the value taken at the
edge before.

The engine runs one operation at a time. It raises ``agg_ready`` or
``upd_ready`` for exactly one cycle, never both, and only when it can start
that operation at once. It decides from the valids that it registered in the
cycle before, and an update wins over an aggressor that waits beside it. So
after a valid rises, ready comes at the earliest two cycles later, and an
accepted aggressor always starts at once.

``fill_valid`` and the beat stay stable until the transfer. ``fill_ready``
may change in any cycle. It loads the output register directly, so with
``fill_ready`` held high the port moves one beat every cycle. While
``fill_ready`` is low the engine goes on until its fill buffer has no room
left. A running aggressor then waits before its next row or its summary, and
every later operation, updates included, waits for it.

Aggressor
---------

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
31:0       id      the aggressor's identifier, echoed in its summary
55:32      qty     quantity to fill, in lots
62:56      first   first level to visit
69:63      last    last level to visit
70         dir     0: levels ascend from first to last; 1: they descend
74:71      prof    allocation profile, 0 to 15
127:75     --      ignored
=========  ======  ============================================================

The engine visits the occupied levels from ``first`` to ``last`` in the order
that ``dir`` gives, and allocates at each until the quantity is used up or the
range ends. The range is empty when ``first`` > ``last`` with ``dir`` = 0, or
``first`` < ``last`` with ``dir`` = 1. An aggressor of quantity 0, or one whose
range holds no order, gets only its summary.

The profile is read once, at acceptance. A profile write that ends (the
``apb_clk`` edge at which ``apb_pready`` is high) before an aggressor is
accepted applies to that aggressor. One that starts (``apb_psel`` rises) after
the aggressor is accepted does not. For a write that overlaps the acceptance,
either is correct.

Book update
-----------

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
0          op      0: add; 1: cancel
7:1        --      ignored
14:8       level   the order's level
15         --      ignored
16         lmm     the order is a lead market maker's (add only)
31:17      --      ignored
47:32      handle  the order's handle
63:48      qty     the order's quantity, in lots (add only)
95:64      --      ignored
=========  ======  ============================================================

An add appends the order at the end of its level, after every order that
rests there. It is refused, and changes nothing, in these cases, each counted
in its own status register:

- ``qty`` is 0 (``ADD_ZERO``);
- the level total would pass 2\ :sup:`24` − 1 (``ADD_OVERFLOW``);
- the order needs a new row and none is free (``ADD_NO_ROW``).

The checks are made in this order, and only the first that fails is counted.
An order needs a new row when its level is empty or the level's last row
holds ``LANES`` orders.

A cancel removes the oldest order at ``level`` whose handle equals ``handle``.
If there is none it changes nothing and is counted in ``CANCEL_MISS``.
Handles need not be unique, and the engine never compares them across levels.

Rows
~~~~

Each level keeps its orders in rows of ``LANES`` slots, in time order, and
the rows of a level form a list. A row holds up to ``LANES`` orders, so the
128 rows hold 896 orders in ``portolan_pra`` and 1,024 in
``portolan_pra_l8``. The fill beats follow the rows, so the
layout is specified exactly:

- An add goes into the level's last row when that row holds fewer than
  ``LANES`` orders. Otherwise, and for an empty level, it starts a new row at
  the end of the list.
- A cancel takes its order out of the row, and the later orders of the row
  move up. A row left empty is dropped. Otherwise, if the row and the one
  before it hold ``LANES`` orders or fewer together, the row's orders are
  appended to that one and the row is dropped. Otherwise, if the row and the
  one after it fit together, the next row's orders are appended to this row
  and the next row is dropped.
- A pass keeps each order's rest (quantity less allocation) where it is
  above 0. It then builds the level's new rows in time order: it appends the
  surviving orders of each old row to the row that it is building when they
  fit there, and otherwise starts a new row with them. Old rows with no
  survivor add nothing.

``FREE_ROWS`` is 128 less the number of rows in use over all levels. It
follows from these rules that every row holds at least one order and that two
consecutive rows of a level hold more than ``LANES`` orders together. A level
of *n* orders therefore uses at most 2\ *n* / (``LANES`` + 1) + 1 rows, and
an add is refused for lack of a row only when all 128 rows are in use.

Row-sum check
~~~~~~~~~~~~~

Each row's header holds a row sum beside the orders, and the engine keeps it
equal to the sum of the row's quantities:

- an add that starts a row sets the sum to its ``qty``, and one that joins
  the last row adds its ``qty`` to that row's sum;
- a cancel subtracts the quantity read from the cancelled order's slot from
  its row's sum. Where the row is merged, what is left of its sum is added to
  the sum of the row that is kept. Where it is dropped empty, what is left is
  added to the row before it, and is lost when the dropped row was the head;
- a pass sets each row that it builds to the sum of the rests written in it.

Adds and cancels change the sum by the difference and do not add the row up
again, so a quantity word that changed in a bank without a write leaves its
row's sum wrong by the same amount through later adds and cancels, and a
merge carries it into the row that is kept. The next pass that builds the
level's rows writes every sum afresh.

Every row that a pass issues, in the first pass and in the sweep, is checked.
A pass issues every row of its level, also after its slices have run out.
The quantities of the slots that its valid mask names, as read from the
banks for that issue, are added up and compared with the sum of the header
read for the same issue. Each disagreement adds 1 to ``ROW_SUM_ERROR``. The
bank 0 read at level entry and the reads of adds and cancels are not
checked. Legal traffic never counts, since no row is written between its own
header and bank reads.

Every count of an aggressor lands before its summary beat is offered. A read
of ``ROW_SUM_ERROR`` that starts after an aggressor's summary beat has been
taken therefore includes all of that aggressor's counts, one that ends
before the aggressor is accepted includes none of them, and reads made in
between never decrease.

No port can change a quantity word behind the engine's back, so a test that
checks the counter writes the word into the bank's memory model. The first
pass that reads the row then counts it once and writes the row's sum afresh,
so the sweep and later passes do not count it again. Until that pass, adds
and cancels keep the row's sum wrong by the same amount, as above. The fills
and ``FREE_ROWS`` of a level after such a change are not specified: the
engine allocates from the level total, which the change does not touch.

Fills
-----

A fill beat carries the nonzero allocations of one row of one pass, in time
order, in its low entries. Entry *i* is ``fill_data[32*i+31 : 32*i]``:

=========  ======  ============================================================
bits       field   meaning
=========  ======  ============================================================
15:0       handle  the order's handle
31:16      qty     quantity allocated to it; 0 marks an unused entry
=========  ======  ============================================================

An unused entry is 0. ``fill_level`` gives the level and ``fill_last`` is 0.
A row holds at most ``LANES`` orders, so in ``portolan_pra`` entry 7
(``fill_data[255:224]``) is always 0, while in ``portolan_pra_l8`` it carries
the eighth order's fill. A row with no allocation sends no beat. One order
can appear twice for one aggressor: once in the first pass and once in the
sweep.

After its last fill beat, every aggressor sends exactly one summary beat, with
``fill_last`` = 1 and ``fill_level`` = 0:

=========  ========  ==========================================================
bits       field     meaning
=========  ========  ==========================================================
31:0       id        the aggressor's identifier
55:32      filled    lots allocated over all levels
79:56      unfilled  ``qty`` − ``filled``
255:80     --        0
=========  ========  ==========================================================

Beats leave in the order that the engine makes them: levels in visiting
order, at each level the first pass then the sweep, and within a pass rows in
time order.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Count the edge at which an aggressor is accepted as cycle 0. With
``fill_ready`` high, its first fill beat is valid in cycle 24 or earlier,
whenever the first row that the engine walks receives an allocation. When the
first pass gives that row nothing (a pro-rata share under the minimum, with
no top or FIFO slice reaching it), the first beat can come from a later row
of the first pass or from the sweep. The first beat then comes no later than
cycle 40 + *N*, where *N* is the number of rows of the first level.

With ``fill_ready`` high, a pass walks one row per cycle. Where every row of
a pass receives an allocation, its beats therefore leave in consecutive
cycles.

Registers
---------

The registers are 32 bits wide and sit in the core clock domain. An access
crosses from ``apb_clk`` to ``clk`` and back, so it takes wait states.

==========  ===================  ====  ==========================================
address     name                 type  content
==========  ===================  ====  ==========================================
0x000+8*p   ``PROF_TOP[p]``      rw    profile *p*: 15:0 top cap, 16 top enable
0x004+8*p   ``PROF_MIX[p]``      rw    profile *p*: 6:0 LMM percent, 14:8 FIFO
                                       percent, 31:16 minimum allocation
0x100       ``ADD_NO_ROW``       ro    adds refused for lack of a free row
0x104       ``ADD_OVERFLOW``     ro    adds refused because of the level total
0x108       ``CANCEL_MISS``      ro    cancels that found no order
0x10C       ``ADD_ZERO``         ro    adds refused for quantity 0
0x110       ``CONFIG``           ro    3:0 ``LANES`` (7, or 8 in the
                                       derivative); 7:4
                                       ``REVISION``, which reads 2 (1 in
                                       releases 1.1 to 2.2, 0 in release 1.0)
0x114       ``FREE_ROWS``        ro    8:0 rows not in use, 0 to 128
0x118       ``ROW_SUM_ERROR``    ro    rows read by a pass whose header sum
                                       disagreed with their orders (section
                                       "Row-sum check")
0x11C       ``CONTROL``          rw    0 ``HALT``: while 1, ``agg_ready``
                                       stays low (section "Trading halt")
==========  ===================  ====  ==========================================

Bits that the table does not name read 0 and are ignored on writes. The
counters count up by one for each event and wrap at 2\ :sup:`32`. A read
that starts after the engine has taken a later operation, or after an
aggressor's summary beat has been taken, shows every earlier operation, in
the counters and in ``FREE_ROWS``.

A profile takes effect when its ``PROF_MIX`` word is written. A write to
``PROF_TOP[p]`` is held aside, and the next accepted write to ``PROF_MIX[p]``
applies both words at once, so an aggressor never sees half a profile. A
read of either word returns the profile in effect, not a held ``PROF_TOP``.

After a core reset every profile is: top disabled, cap 0, LMM 0%, FIFO 100%,
minimum 1, and every held ``PROF_TOP`` word is 0. ``HALT`` is 0.

A transfer ends with ``apb_pslverr`` = 1, and changes nothing, when:

- the address is not in the table;
- it writes a read-only register;
- it writes ``PROF_MIX`` with LMM percent plus FIFO percent over 100;
- the core is in reset, or left it in the last three ``apb_clk`` cycles.

Refused transfers end in their first access cycle, except one whose setup
phase is sampled at one of the first two ``apb_clk`` edges after
``apb_rst_n`` rises, which ends at the fourth edge after the rise. Others take
the crossing's wait states, normally four to six ``apb_clk`` cycles.

Trading halt
~~~~~~~~~~~~

``HALT`` lets the chip stop one product group at its slice, as a circuit
breaker, while book updates and the registers carry on. A write of
``CONTROL`` takes effect at one ``clk`` edge, edge *W*, at which ``HALT``
takes bit 0 of the written word. Edge *W* comes at most 6 ``clk`` cycles
after the first ``apb_clk`` edge at which ``apb_psel`` and ``apb_penable``
are both high, and at least 16 ``clk`` cycles before ``apb_pready`` rises
for it, so a halt is in force by the time its write ends. One case is
slower: a transfer whose setup phase is sampled at one of the first two
``apb_clk`` edges after ``apb_rst_n`` rises, while the slave is still leaving
its own reset, is taken at the third ``apb_clk`` edge after the rise, and
edge *W* then comes at most 14 ``clk`` cycles after that third edge. The 16
cycles before ``apb_pready`` still hold.

With ``HALT`` set to 1 at edge *W*:

- ``agg_ready`` is low at every edge from *W* + 1 on, so no aggressor is
  taken at edge *W* + 2 or later. One taken at edge *W* + 1 or earlier runs
  to its summary with all its fills.
- ``agg_valid`` and ``agg_data`` are left waiting. A beat is never withdrawn:
  the sender holds it, as the handshake requires, until it is taken after
  the halt ends.
- Updates on the book update port are taken as before, and fills, profiles
  and counters are unchanged. A halt never withdraws a fill.

With ``HALT`` cleared at edge *W*, ``agg_ready`` can rise again at edge
*W* + 1, and the waiting aggressor is taken at edge *W* + 2 at the earliest.
A write that does not change ``HALT`` changes nothing. Outside a halt the
engine keeps its throughput of one order slot per lane and cycle (section
"Latency and throughput").

A read of ``CONTROL`` returns ``HALT`` in bit 0 and 0 elsewhere. Bits 31:1
of a write are ignored. A ``CONTROL`` access is refused, as any other, while
the core is in reset or in the three ``apb_clk`` cycles after it; a refused
write leaves ``HALT`` unchanged.

Resets
------

=================  ============================================================
reset              effect
=================  ============================================================
``rst_n``          empties the book, clears every pipeline and the fill
                   output, restores the default profiles and clears the
                   counters and ``HALT``. ``agg_ready``, ``upd_ready`` and
                   ``fill_valid`` are low at every ``clk`` edge from the
                   third after ``rst_n`` falls until at least the third
                   after it rises, so no transfer or beat is taken from the
                   fourth edge after the fall to the fourth after the rise.
                   The rest of the core takes the reset at every edge from
                   the fourth after the fall to the third after the rise, so
                   an operation taken at the first, second or third edge
                   after the fall reaches logic that is not yet in reset,
                   and is cleared with the pipelines at the fourth; no fill
                   or summary follows it. A beat in flight is withdrawn.
``apb_rst_n``      returns the APB slave to idle, with ``apb_pready`` and
                   ``apb_pslverr`` low. The book, the profiles with their
                   held ``PROF_TOP`` words, the counters and ``HALT`` keep
                   their state. A write in flight takes effect completely or
                   not at all.
=================  ============================================================

Minimum lengths:

- ``rst_n`` low for 40 ns. That covers the two-stage synchronizer in
  ``clk``, and three ``apb_clk`` periods for the APB side to see the core's
  reset state through its own synchronizer and end a transfer in flight.
- ``apb_rst_n`` low for 40 ns, which covers its synchronizer, and lets the
  core side see the request drop and finish the handshake.
- Both together: 40 ns.
- Both clocks must run through each reset's minimum length.

Releases 1.0 to 2.5 clear the port registers and the rest of the core at the
same edges, from the third after ``rst_n`` falls, so there an operation taken
at the third edge is lost without a fill or summary.

A transfer that starts in the first ``clk`` cycle after the engine's ready
rises again is taken normally. An APB transfer that starts in the first
``apb_clk`` cycle after ``apb_rst_n`` rises is taken normally, with extra
wait states while the previous crossing ends. An APB transfer that starts
within three ``apb_clk`` cycles after ``rst_n`` rises may end with
``apb_pslverr``; from the fourth cycle on it is taken normally.

Where requests meet
-------------------

=======================================  ======================================
case                                     outcome
=======================================  ======================================
update and aggressor valid together      the update is taken first
cancel of an order while an aggressor    cannot happen: one operation runs at
fills it                                 a time, so the cancel sees the book
                                         after the aggressor
profile write during an aggressor        the aggressor keeps the profile of
                                         its acceptance (see "Aggressor")
two writes to one profile                the later ``PROF_MIX`` wins whole
``HALT`` write while ``agg_valid`` is    taken at edge *W* + 1 if the engine
high                                     raised ``agg_ready`` at edge *W*;
                                         otherwise it waits for the halt to
                                         end
``HALT`` write during an aggressor       the aggressor completes; the next
                                         one waits
``HALT`` write and an update together    the update is taken as without a
                                         halt
``rst_n`` during a register write        the register holds its reset value
                                         after the reset and may hold the
                                         written value until the reset acts;
                                         the write ends with or without
                                         ``apb_pslverr``
``apb_rst_n`` during a ``CONTROL``       ``HALT`` takes the written value or
write                                    keeps its old one, never another
add to a full book                       refused, ``ADD_NO_ROW``
add past the level total                 refused, ``ADD_OVERFLOW``
=======================================  ======================================
