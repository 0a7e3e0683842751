Run 17: ECO 1 on the routed 1.0 layout
======================================

ECO 1 adds the row-sum check and the ``ROW_SUM_ERROR`` counter to the
routed 1.0 layout, as the guide "ECO 1: row-sum check" describes. The 1.0 layout was rebuilt from its
unchanged sources, signed off (SIGNOFF PASS, every figure equal to run 16's,
1,626 s of sign-off), and then the ECO was derived from the patched RTL and
applied to it. This record covers the development of the derivation and the
layout stage, and the ECO's sign-off with ``--record``, which wrote its rows
of ``runs/signoff.csv``.

How the change was derived
--------------------------

The first derivation matched the patched synthesis against the routed 1.0
netlist by structure. It found 11,159 of 11,768 end points changed and a
register whose clock gating synthesis had grouped anew, because synthesis of
the patched RTL reshapes logic that the patch does not touch. The
derivation now matches by function: both netlists are simulated on 8,192
random patterns, and nets with one signature are one net. Three faults of
that method showed before the layout:

- The mismatch register's data (a valid flag and a 19-bit comparison of new
  registers) read almost always 1 on random patterns and matched the data of
  a 1.0 pipeline register. Nets that depend on a new register are now
  matched by structure alone.
- The change of the APB status decode (0x118 now mapped) shows on about one
  pattern in 11,000 and was missed. Nets that depend on the decoded
  ``apb_paddr`` are now matched by structure alone, which also re-implements
  the seven clock-gate enables of the held APB access.
- The 32 bits of the read word each needed a new cone of 10 to 20 gates,
  because synthesis rebuilt the profile multiplexer. The patch now keeps
  the 1.0 read word as a net of its own, and the revision and counter are
  chosen behind it.

The derivation then found 46 changed end points of 11,828 (32 bits of
``u_regs.xfer_rdata``, seven registers of ``u_apb_slave`` and the enables of
seven clock gates) and 138 new registers, and wrote 715 gates to add, 46
pins to reconnect and 22 gates to remove, in 40 s.

What failed first in the layout
-------------------------------

Four layouts were made before the change closed. Setup is the flow's figure
on extracted routes before repair, except for try A, whose figure is after
repair, and cells are the added cells after repair:

===  ===========================================  ==========  ======  ======================================
try  patch and stage                              setup       cells   cause
===  ===========================================  ==========  ======  ======================================
A    add and compare in one cycle                 −394.9 ps   1,112   35 levels of logic in the seven-input
                                                                      add and the 19-bit comparison
B    sum registered in two halves                 −535.6 ps   1,590   the counter's incrementer, a ripple of
                                                                      30 gates; 32 of its reset gates on one
                                                                      x1 inverter of the 1.0 reset net
                                                                      (274 ps of slew)
C    counter in two halves, nearest copies of     −251.1 ps   1,429   the partial sums' ripple adders (30
     1.0 nets                                                         levels); 206 clock pins of new
                                                                      flip-flops over 50 ps, with four new
                                                                      sinks a leaf
D    carry-save pair and a comparison without a   −3.5 ps     1,039   slew on new nets only
     carry chain; two new sinks a leaf, each
     flip-flop beside its leaf's nearest sink
===  ===========================================  ==========  ======  ======================================

Tries B and C went over the bound of 1,520 added cells or close to it,
because repair buffered the slow paths. Try D is the ECO of this record.

The final layout routed with setup at −3.5 ps and hold at +3.9 ps before
repair, and 974 pins at or over a limit, all on new nets whose drivers
synthesis sized for short wires.

Figures
-------

==============================  ===========================  ============================
figure                          1.0 layout (run 16)          ECO layout (run 17)
==============================  ===========================  ============================
setup slack, SS, sign-off       +27.9 ps                     +21.0 ps
hold slack, FF, sign-off        +6.5 ps                      +6.6 ps
setup and hold, flow, routed    --                           −3.5 and +3.9 ps before
                                                             repair, +10.8 and +5.1 ps
                                                             after
clock skew, port skew           18.6 ps, 7.4 ps              20.1 ps, 7.7 ps
worst clock pin slew, SS, FF    44.3, 36.0 ps                44.2, 36.0 ps
placed instances                58,316                       59,333
cells added, removed            --                           1,039 (853 from the change,
                                                             183 slew buffers, 1 setup
                                                             and 2 hold buffers), 22
cells moved, resized            --                           0, 0
nets rerouted                   --                           1,732
scan chains                     7 of 1,437 or 1,438, one of  7 of 1,456 to 1,458, one of
                                82                           82
SLVT                            9.7%                         9.5%
power                           46.7 mW                      46.7 mW
static drop VDD, VSS            1.47%, 0.84%                 1.46%, 0.83%
mutants, coverage               28/30, 16/20; 99.8, 99.5%    29/30, 16/20; 99.8, 99.5%
==============================  ===========================  ============================

The ECO stage took 93 s from the patched RTL to its GDS (synthesis,
derivation, layout and stream), where the 1.0 layout takes 4 min 49 s from
its RTL on the same machine. Its sign-off took 1,493 s against 1,626 s.

Sign-off
--------

The first sign-off of the ECO configuration passed every check but
``record``, which had no rows for it yet::

    PASS  equiv        6 of 6 items passed, 118 s
    PASS  frozen       7 of 7 items passed, 127 s
        note: placement: frozen.except allows 22 changes
        note: clock_tree: frozen.except allows 138 changes
    PASS  slack        36 of 36 items passed, 362 s
    PASS  rtl          7 of 7 items passed, 1118 s
        note: not a full proof: 790 of 32415 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1493 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for portolan_pra_eco1: run once with --record, and commit it
    figures: ... cells_added=1039 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=1732 ...

The run with ``--record`` (its own output folder) wrote the rows, and the
faults check, run on its own, passed: both row-sum mutants that survived
release 1.0 (an add to the last row that keeps the old sum, a cancel's walk
that reads each sum one high) now fail the bench. In the mutant draw of the
ECO configuration a third, the tail add's case stuck at 1 in ``wr_sum``, was
caught by the workload run. The own checks on the ECO layout passed: clock
slew (44.2 ps SS, 36.0 ps FF), trunk 98.13%, cells and SLVT 9.5%, the scan
shift of all eight chains, the four-state check on the patched RTL, and the
upset run.

Path report
-----------

The project's path report read the worst hold path at +5.6 ps
(``upd_data[40]``), where sign-off read +6.5 ps on another path. The
constraints pick each port's reference register on the clock tree when they
are read, and the report loaded the parasitics after them, so it took a
register 3.7 ps early and put every ``clk`` input's hold 3.7 ps short. With
the parasitics read first, the report gives sign-off's three worst hold
paths, +6.5, +6.7 and +6.8 ps on the level table's and header's write data,
on both layouts; the setup lines did not change.

Not checked
-----------

The counter's wrap at 2\ :sup:`32` is not simulated; the upset run counts
past 2\ :sup:`16`. No chip was built around the ECO's hand-off views. The
rows of ``runs/signoff.csv`` for the ECO come from this run and stand as its
record.
