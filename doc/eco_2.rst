ECO 2: trading halt
===================

ECO 2 gives both blocks a ``CONTROL`` register at 0x11C. Its ``HALT`` bit
holds ``agg_ready`` low, so that the chip can stop one product group at its
slice as a circuit breaker, while book updates, fills and the registers carry
on. ``CONFIG`` reads ``REVISION`` 2. The interface gives the rules at the
ports (:doc:`interface`, section "Trading halt").

The change is made in metal alone, on the spare cells that release 2.2 put
into the fill of both layouts. Every cell of release 2.2, fill included,
keeps its master and place, and M1 and every layer above M4 keep every wire
and via. Six masks change: V1, M2, V2, M3, V3 and M4. Release 2.2's RTL,
bench, scripts and layouts stay as they are, and ``make`` still builds them
byte for byte.

Function
--------

The core half of the register crossing decodes ``CONTROL`` as status word 7
(``cmd_addr`` = 100111). A write loads ``HALT`` from bit 0 in the access
state of the handshake, the edge at which the acknowledge rises, so a halt is
in force long before the APB side ends the write. ``HALT`` is cleared by the
core reset and kept through an APB reset. The arbiter grants an aggressor
only while ``HALT`` is 0; since ``agg_ready`` is a one-cycle grant from a
register, a grant that was already given is taken, and an aggressor taken
before the halt runs to its end.

RTL change
----------

Two patches in ``eco/`` carry the change, one on each block's release 2.2
sources: ``eco2_rtl.patch`` after ECO 1's patches for ``portolan_pra``, and
``eco2_l8_rtl.patch`` after the derivative's patches for
``portolan_pra_l8``. They differ only in the name of the top module.

=====================  ========================================================
module                 change
=====================  ========================================================
``pra_pkg``            ``REG_CONTROL`` = 7, ``REVISION`` = 2
``pra_apb_slave``      status words 0 to 7 are read; ``CONTROL`` is also
                       written
``pra_regs``           ``HALT``; profile writes only below status word 0; the
                       ``CONTROL`` read
``pra_arbiter``        no aggressor grant while ``HALT`` is 1
top                    ``HALT`` from the registers to the arbiter
=====================  ========================================================

Before ECO 2 the core half wrote a profile on every write that reached it,
since the APB half refused writes to the status words. It now decodes
``cmd_addr[5]`` as well, so that a ``CONTROL`` write cannot write profile 3.

The gate-level change
---------------------

The change is written at gate level, one file a block
(``eco/eco2_change_portolan_pra.tcl``, ``eco/eco2_change_portolan_pra_l8.tcl``),
with the block's own nets named in ``eco/eco2_anchors_*.tcl``, and sign-off's
``equiv`` check proves each ECO netlist equal to the resynthesized ECO 2 RTL.
It is written rather than derived, as ECO 1's was, because it must be made of
the spare kinds alone: synthesis maps the new logic onto AND5, OA331 and
other cells that no cluster holds, and ECO 1's method copies a changed
register's whole cone, which here would take most of the register read path.
Written by hand, the change cuts in at the old data or enable of each
register whose next state changes and leaves the old logic in place.

==================================  ===========================================
register                            new next state, from the old one
==================================  ===========================================
``HALT`` (a spare flop)             cleared by the core reset; else loaded from
                                    ``cmd_wdata[0]`` by a ``CONTROL`` write
every read data bit                 cleared for ``CONTROL`` at the row-sum
                                    check's select of the other registers'
                                    word, one gate at its root
``xfer_rdata[0]``                   HALT turned in for ``CONTROL``
``xfer_rdata[4]``, ``[5]``          XOR with the ``CONFIG`` select, which turns
                                    ``REVISION`` from 1 to 2; bit 4 is also
                                    cleared for ``CONTROL``, since its old
                                    logic does not follow the select
profiles                            the write flag's loads see no write for a
                                    status word
``agg_ready``                       AND with the inverted ``HALT``
``apb_pready``, ``apb_pslverr``,    turned for a ``CONTROL`` start while the
the APB state and the capture       core is up; each of these old next states
enable                              is known there, since the APB half
                                    refused the address
==================================  ===========================================

The two blocks' changes have the same function and differ in their gates.
The derivative has one cluster (c44) beside both its APB half and its core
registers, against two on the seven-lane block, so its change puts in that
cluster the gates that load the block's weakest nets, and the next clusters,
about 26 um off, take the rest; every net between clusters then has a drive
of two or more and one far load.

``flow/eco2_map.tcl`` maps each block's change. A gate names either a spare
kind with its pins, or a logic function (AND2, AND3, OR2, NAND2, INV, BUF,
XOR2, AO22, AO32) with its inputs; a function takes the nearest free spare of
any kind that makes it, a weaker kind counting 2 um farther. A gate is
looked for near registers, at a cluster, near a gate already placed, or near
the driver of a net that it reads. Inputs that a kind does not need stay on
the spare's tie only where the change names them low; any other spare input
left on a tie is an error. A long signal is carried by spares wired as
buffers, each in another cluster than the one before: the one within 28 um
of the one before that comes nearest the target, or the nearest one where
none lies within 28 um (the mapping's distances run along x plus y). The
script writes the spares that it took (``eco2_mapping.tsv``), the nets whose
pins changed (``eco2_nets.txt``) and the pins that left their nets.

=========================  ===================  ===================
spares used                ``portolan_pra``     ``portolan_pra_l8``
=========================  ===================  ===================
in all                     47                   46
``XOR2x2``                 16                   13
``AND2x2``                 5                    5
``INVx1``                  4                    3
``XNOR2x2``                3                    5
``OR2x2``, ``OA211x2``,    3 each               3 each
``AO22x1``
``AO32x1``                 3                    2
``OA21x2``                 2                    4
``MAJx2``                  2                    3
``NAND2x1``                2                    1
``SDFHx1``                 1                    1
clusters that lose spares  16 of 41             12 of 49
nets whose pins change     95                   92
=========================  ===================  ===================

Most XOR2 spares are buffers (an XOR with one input low), on the two long
signals: ``HALT`` to the arbiter, about 200 um west of the register block,
and the inverted ``CONTROL`` select to the row-sum check's select.

The spare flop
--------------

The ``HALT`` flop is an ``SDFHx1`` in the cluster beside the register block.
It takes the clock leaf of ``u_regs.state[0]``, a leaf that no clock gate
drives, on both blocks (``clknet_leaf_431_clk`` and ``clknet_leaf_251_clk``),
and adds one clock pin to it. Its reset is synchronous, like every core
register: its data is ANDed with the inverted core reset, taken from the
nearest buffer of that reset's tree.

On the derivative, release 2.1's gates clock the profiles, counters and row
bitmaps. The ``HALT`` flop sits on none of them, and its enable is a
multiplexer in its data path, so a ``CONTROL`` write reaches it in every
cycle whatever those gates do.

The flop joins a core scan chain in metal: it takes the scan input of the
flop after ``u_regs.cmd_wdata[0]`` (``cmd_wdata[5]`` on the seven-lane block,
``cmd_wdata[7]`` on the derivative) and that flop's scan enable, and that
flop now takes the ``HALT`` flop's output. Chain 6 grows by one flop on each
block. The hand-off's scan description is traced from the netlist, so it
lists the flop in its place.

Timing and slew
---------------

No cell is added, so setup, hold and transitions are closed with the spares
alone. The first mappings broke the 80 ps transition limit on 9 to 89 pins a
block: weak outputs (an ``INVx1``, a flop's ``QN``, x1 logic of the release)
drove spares 20 to 40 um away. The fixes were all in the mapping: the gates
that load a weak net sit beside its driver, a strong copy (an XOR or XNOR
wired as a buffer or inverter) serves far loads, and each long signal runs
through buffers about 28 um apart; one stage of the seven-lane block is
48.3 um from the one before along x plus y (36.4 um straight), where no free
buffer lay nearer. The flow's timing of both ECO layouts
gives release 2.2's worst setup and hold, and sign-off's figures are in the
run records. A hold fix would use an inverter pair from a nearby cluster or
a longer wire; none was needed.

Layers and masks
----------------

The changed nets are routed on M2 to M4. ``flow/eco2_route.tcl`` does this
in a session of its own:

1. Each changed net keeps its old wire, trimmed back from the pins that left
   it: the pieces on the plan's layers that touch such a pin go, and then,
   round by round, the pieces beside them that now end without reaching a
   pin or two other pieces, and a via whose two metals do not both still
   reach something. A piece on M5 or above never goes; where one led to a pin
   that left, it stays as a dead end. A kept via of V4 whose M4 wire went
   would leave its M4 pad below the minimum area, so the start of that old
   M4 wire stays as a stub long enough for the area (three stubs a block).
2. Each connected piece of the kept wire becomes a pin of its net, whose
   shapes are its metal, and the cell pins that it already reaches come off
   the net for the route, so that the router joins only the new pins and the
   pieces. A pin has no cut shapes, so the kept vias' cuts on V1 to V3 are
   shown to the router as obstructions, which its new vias keep their
   spacing to; they go again before the layout is written.
3. Every other net is held as special wiring, which the router neither moves
   nor routes, and the router works on M2 to M4 alone.
4. The kept wire and the pins go back onto each net.

``flow/eco2_splice.py`` then writes each changed net into the mapped DEF:
its kept wire as its old statements, word for word, and the router's new
routes. The router runs wire over a kept piece that it was given as a pin;
the splice drops a new statement that lies inside the kept metal and cuts a
new wire that runs along a kept wire of its track back to the kept wire's
end point. Left in, such overlaps form loops, and the open extractor that
sign-off runs cut two nets of the derivative into two parts each where the
project's own extraction saw them whole. ``flow/eco2_finish.tcl`` reads
that DEF into the final database.

=====  ==================================================
mask   change
=====  ==================================================
V1     hook-ups onto the spares' and the cells' pins
M2     changed nets
V2     changed nets
M3     changed nets
V3     changed nets
M4     changed nets
=====  ==================================================

The release 2.2 stage offered cluster centres only where at least six M3
and M4 tracks were free across 5 um (:doc:`floorplan`, section "Spare cells
and the busiest stretch"); after placement and the tie route the spare check
counted at least 3 free M3 and 7 free M4 tracks on the seven-lane block and
5 and 6 on the derivative (run 25 of the run records), and every hook-up
routed on these layers. The floorplan asks for a full cluster within 20 um
of every cell, but a change need not stay in one cluster: the mapping walks
a long signal across clusters in hops of about 28 um along x plus y, the
longest 48.3 um on the seven-lane block and 30.4 um on the derivative
(``eco2_mapping.tsv`` of run 29); straight, centre to centre, no used spare
lies more than 36.4 and 28.5 um from a driver or load of its own (the
tables ``runs/29_eco2_spares_*.txt``). Two spares of the seven-lane block could not be reached once their pins took different nets
(pins too close for the end-of-line rule on M2, and no access point beside
the wires that stay), and its anchors set them aside.

The sign-off configurations hold M5 to M9 and V4 to V8 in their ``frozen``
table (``layers``), so sign-off itself holds that part of the mask list.
M1 is left out of that table because sign-off counts a V1 via's M1 pad as an
M1 shape, so a new hook-up onto a pin reads as a change of M1; the mask list
below shows that M1's geometry is unchanged.
``make eco2_mask_list`` and ``make l8eco2_mask_list`` compare each block's
GDS with release 2.2's, layer by layer and placed cell by placed cell, with
the KLayout module, and fail if a layer outside the six masks differs or a
cell is added, removed or moved.

Layout steps
------------

``make eco2_layout`` and ``make l8eco2_layout`` build each block's ECO 2
layout in ``build/eco2/pnr`` and ``build/l8_eco2/pnr`` from release 2.2's
routed database:

1. ``eco2_map.tcl`` maps the change onto the spares and writes the mapped
   database.
2. ``eco2_route.tcl`` routes the changed nets on M2 to M4 with every other
   wire held, and checks antennas. The router's own marker count at the end
   (about 630 a block) is of this session's database, in which served cell
   pins are off their net and kept pieces are pins; which of its markers come
   from that was not sorted out. Sign-off's routing check on the final
   layout is the judge, and it finds no violation on either block.
3. ``eco2_splice.py`` writes the final DEF.
4. ``eco2_finish.tcl`` writes the database, netlist and parasitics, and the
   GDS is streamed as in every release.

Sign-off
--------

``signoff/portolan_pra_eco2.toml`` and ``signoff/portolan_pra_l8_eco2.toml``
include each block's locked limits and supply feed, compare the netlist with
the resynthesized ECO 2 RTL (``equiv``) and with the RTL (``rtl``), and run
the bench with ECO 2's patch, ``eco/eco2_tb.patch``, on top of the locked
ones. Their ``frozen`` tables start from release 2.2's final DEF and keep
ports, pins, pin order, outline and base layers, and the layers that the
plan leaves. ``make eco2_signoff_run`` and ``make l8eco2_signoff_run`` add
the project's own checks: the spare check after the change, the mask list,
and the checks of release 2.2.
Both configurations bound ``cells_moved`` at 0 and ``nets_rerouted`` at 150,
and the derivative's keeps its power goal of 48.86 mW. The seven-lane one
plants release 1.0's two surviving row-sum mutants in ECO 2's copy of the
RTL (``faults``). The own checks add, beside release 2.2's, the four-state
reset check on each ECO netlist (on RVT models, without ``scan_out``, which
the chains' unreset flops leave unknown in a netlist) with a bad case.

Both layouts sign off with SIGNOFF PASS, with setup and hold at release
2.2's figures to 0.02 ps (run 29 of the run records), and the release build
signs them off with ``--release`` (run 32). DRC draws of every square that
the change touches found no judged marker (run 31).

Open
----

- The four-state netlist check's bench offers no aggressor and makes no APB
  transfer, so it cannot see an unknown ``HALT`` (review H5).
- The bench's bound check on the halt does not take the slower case right
  after an APB reset (review H2).
- The route session's own marker count (622 and 636) was not sorted into
  the session's artefacts and others; sign-off's routing check is clean.
- The mapping is written per block by hand; a later change needs its own
  change file, and the mapping script rejects a spare input left on a tie
  that the change does not name and a kind that no cluster holds.
