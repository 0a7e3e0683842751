ECO 2: trading halt
===================

ECO 2 gives both blocks a ``CONTROL`` register at 0x11C. Its ``HALT`` bit
holds ``agg_ready`` low, so that the chip can stop one product group at its
slice as a circuit breaker, while book updates, fills and the registers carry
on. ``CONFIG`` reads ``REVISION`` 2. The interface gives the rules at the
ports (:doc:`interface`, section "Trading halt").

The change is made in metal alone, on the spare cells that release 2.2 put
into the fill of both layouts. Every cell of release 2.2, fill included,
keeps its master and place, and every wire and via above M4 stays as it is.
Only the masks of M1 to M4 and of the vias V1 to V3 change. Release 2.2's
RTL, bench, scripts and layouts stay as they are, and ``make`` still builds
them byte for byte.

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

The change is written at gate level in ``eco/eco2_change.tcl``, with each
block's own nets named in ``eco/eco2_anchors_portolan_pra.tcl`` and
``eco/eco2_anchors_portolan_pra_l8.tcl``, and sign-off's ``equiv`` check
proves each ECO netlist equal to the resynthesized ECO 2 RTL. It is written
rather than derived, as ECO 1's was, because it must be made of the spare
kinds alone: synthesis maps the new logic onto AND5, OA331 and other cells
that no cluster holds, and ECO 1's method copies a changed register's whole
cone, which here would take most of the register read path. Written by hand,
the change cuts in at the old data or enable of each register whose next
state changes and leaves the old logic in place.

==================================  ===========================================
register                            new next state, from the old one
==================================  ===========================================
``HALT`` (a spare flop)             cleared by the core reset; else loaded from
                                    ``cmd_wdata[0]`` by a ``CONTROL`` write
``xfer_rdata[0]``                   ``HALT`` when the command is ``CONTROL``
``xfer_rdata[1..3,6..8]``           0 when the command is ``CONTROL``
``xfer_rdata[4]``, ``[5]``          XOR with the ``CONFIG`` select, which turns
                                    ``REVISION`` from 1 to 2; 0 for
                                    ``CONTROL``
profiles                            the write flag's loads see no write for a
                                    status word
``agg_ready``                       AND with the inverted ``HALT``
``apb_pready``, ``apb_pslverr``,    XOR with a ``CONTROL`` start while the
the APB state and the capture       core is up; each of these old next states
enable                              is known there, since the APB half
                                    refused the address
==================================  ===========================================

Each block needs 41 spares: 11 ``INVx1``, 6 ``XOR2x2``, 4 each of
``AND2x2``, ``AO22x1``, ``OA21x2`` and ``OA211x2``, 3 ``AO32x1``, 2 each of
``MAJx2`` and ``OR2x2``, and one ``SDFHx1``. AND functions use whichever
kind is free nearby, with unused inputs left on the spare's tie. Six
inverters carry ``HALT`` across the die to the arbiter, about 200 um from the
register block, as three inverter pairs.

``flow/eco2_map.tcl`` takes each gate onto the free spare of its kind nearest
the register that it serves, reconnects the spare's pins, and writes the
spares that it took (``eco2_mapping.tsv``) and the nets whose pins changed
(``eco2_nets.txt``). A spare input that the change does not name stays on
its cluster's tie only where the change says ``low``; any other is an error.

The spare flop
--------------

The ``HALT`` flop is an ``SDFHx1`` in the cluster beside the register
block. It takes the clock leaf of ``u_regs.state[0]``, a leaf that no clock
gate drives, on both blocks (``clknet_leaf_431_clk`` and
``clknet_leaf_251_clk``). The leaf gains one sink, about 1 fF. Its reset is
synchronous, like every core register: its data is ANDed with the inverted
core reset, taken from the nearest buffer of that reset's tree.

On the derivative, release 2.1's gates clock the profiles, counters and row
bitmaps. The ``HALT`` flop sits on none of them, and its enable is a
multiplexer in its data path, so a ``CONTROL`` write reaches it in every
cycle whatever those gates do.

The flop joins a core scan chain in metal: it takes the scan input of the
flop after ``u_regs.cmd_wdata[0]`` and its scan enable, and that flop now
takes the ``HALT`` flop's output. The chain grows by one flop. The hand-off's
scan description is traced from the netlist, so it lists the flop in its
place.

Timing
------

No cell is added, so setup and hold are closed with the spares alone. The
mapping puts each gate within 37 um of its place, and the flow's timing of
the spliced layouts gives release 2.2's worst setup and hold to 0.1 ps.
A hold miss would take an inverter pair from a nearby cluster, or a longer
wire; no such fix was needed.

Layers and masks
----------------

The plan's layers are M1 to M4 with V1 to V3. The router reaches the spares'
pins on M2 to M4, and release 2.2 left at least 3 free M3 tracks and 6 free
M4 tracks across 5 um at every cluster (:doc:`floorplan`, section "Spare
cells and the busiest stretch"), which leaves room for the hook-ups on these
layers. M1 changes because the router's pin hook-ups have M1 pieces.

Some nets whose pins change, such as the read data of ECO 1's row-sum check,
already run on M5 to M7. Their wires on those layers are kept, and the new
route on M2 to M4 joins them at their V4 vias, so that no mask above M4
changes. ``flow/eco2_route.tcl`` does this in a session of its own: it holds
every other net as special wiring, which the router neither moves nor
routes, turns each kept V4 via of a changed net into a pin on M4, and routes
the changed nets alone. ``flow/eco2_splice.py`` then writes the new routes
and the kept wires of the changed nets into the mapped DEF, and
``flow/eco2_finish.tcl`` reads that DEF into the final database.

=====  ==================================================
mask   change
=====  ==================================================
M1     pin hook-ups of the changed nets
V1     hook-ups onto the spares' and the cells' pins
M2     changed nets
V2     changed nets
M3     changed nets
V3     changed nets
M4     changed nets
=====  ==================================================

The sign-off configurations hold M5 to M9 and V4 to V8 in their ``frozen``
table (``layers``), so sign-off itself holds this list. The project's mask
list (``make eco2_mask_list``) compares the GDS of release 2.2 and of ECO 2
layer by layer.

Layout steps
------------

``make eco2_layout`` and ``make l8eco2_layout`` build each block's ECO 2
layout in ``build/eco2/pnr`` and ``build/l8_eco2/pnr`` from release 2.2's
routed database:

1. ``eco2_map.tcl`` maps the change onto the spares and writes the mapped
   database.
2. ``eco2_route.tcl`` routes the changed nets on M2 to M4 with every other
   wire held, and checks antennas.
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
ports, pins, pin order, outline and base layers, and the layers above M4.
