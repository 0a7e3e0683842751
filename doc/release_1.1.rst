Release 1.1
===========

Release 1.1 is the layout of release 1.0 with ECO 1 applied. ECO 1 checks
every row that a pass reads against the row sum in its header and counts
each disagreement in the new register ``ROW_SUM_ERROR`` (0x118), so that a
quantity word upset in an order bank, whose macros have no ECC, no longer
goes unseen. ``CONFIG`` reads 1 in its new ``REVISION`` field. Allocation,
fills, ports, handshakes, latency and every other register are those of
release 1.0. :doc:`eco_1` describes the change, its derivation and its
layout steps.

The ECO was made the way a block owner changes a block that chip integration
has already taken: the 1.0 RTL, testbench, constraints, synthesis script,
flow scripts and sign-off configuration are unchanged, so ``make`` still
builds and signs off the 1.0 layout, and a script applies the change to the
routed 1.0 database without moving a 1.0 cell.

Commits
-------

================  ==========  ==================================================
what              commit      note
================  ==========  ==================================================
1.0 layout        977dacb     release 1.0's build commit; its sources are
                              unchanged in release 1.1
ECO plan          0a9fbd8     the plan and its estimate of added cells, before
                              the scripts
release build     4300cb3     run 18 built and signed off both layouts from a
                              fresh clone with an empty build folder
hand-off          0194dc0     run 18 built the hand-off views with this commit
================  ==========  ==================================================

Between 4300cb3 and 0194dc0 only the ``eco_handoff`` rule of ``eco/eco.mk``,
``scripts/handoff_inputs.tcl``, the tools guide and documents changed, none
of which ``make signoff`` reads: the first kept the hand-off's make from
rebuilding the 1.0 flow into the ECO's folder, the second made its record
check take the layout's own DEF among the two that a frozen run records.

``git diff --stat 977dacb 4300cb3 -- rtl tb constraints tools/synth.tcl
tools/hooks flow signoff/portolan_pra.toml design.json`` lists one file,
``tb/README.rst``, whose one changed sentence belongs to release 1.0's own
documents. Every other file under those paths is equal, byte for byte, so
the 1.0 layout that ``make`` builds is the layout of run 16.

How the ECO is built
--------------------

``make signoff`` builds the 1.0 layout and then the ECO:

1. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the 1.0
   RTL and testbench under ``build/eco/src``.
2. The copy is synthesized with the 1.0 synthesis script and settings. The
   netlist is the reference of the ECO's equivalence check.
3. ``eco/derive.tcl`` matches it against the routed 1.0 netlist by
   simulation signatures and writes the change: 138 registers and 715 gates
   to add, 46 pins of 1.0 cells to reconnect and 22 gates to remove.
4. ``eco/eco_1.tcl`` applies the change to the routed 1.0 database, places,
   clocks, stitches, repairs and routes the new cells, fills, and writes the
   database, DEF and netlist; the GDS is streamed as in 1.0.

Steps 2 to 4 take 93 s, against about 5 minutes for the 1.0 layout from its
RTL. ``signoff/portolan_pra_eco1.toml`` then signs the ECO off with the same
locked limits and supply feed, and the project's own checks run on it.

Targets
-------

Every figure of the ECO column is from run 18, which gave SIGNOFF PASS for
both configurations (29 checks for 1.0; 31 for the ECO, its goals, frozen
items and planted faults among them), and every own check passed on both
layouts. The figures equal run 17's. ``signoff run --release`` on the ECO
layout also gave SIGNOFF PASS with nothing open.

===============================================  ========================  ==========================  ==========================
target                                           limit                     1.0 (run 16)                1.1 (run 18)
===============================================  ========================  ==========================  ==========================
setup, SS 0.63 V 100 C, aged, 37 ps uncertainty  slack ≥ 0 at 1241.2 ps    +27.9 ps                    +21.0 ps
hold, FF, 8 ps uncertainty                       slack ≥ 0                 +6.5 ps                     +6.6 ps
data transition                                  ≤ 80 ps                   met                         met
clock transition at every tree pin               ≤ 50 ps                   44.3 ps (SS), 36.0 ps (FF)  44.2 ps (SS), 36.0 ps (FF)
clock trunk on M6 and M7                         ≥ 95%                     98.1%                       98.1%
SLVT cells                                       ≤ 35%                     9.7%                        9.5%
static IR drop per rail                          ≤ 2%                      VDD 1.47%, VSS 0.84%        VDD 1.46%, VSS 0.83%
                                                                           (estimate)                  (estimate)
first fill after acceptance                      ≤ 24 cycles               22                          22
order slots per lane and cycle                   ≥ 1.0                     1.0                         1.0
die area                                         ≤ 25,000 um²              24,984.7 um²                24,984.7 um²
size                                             about 50,000 instances    58,316 placed               59,333 placed
skew at the port registers of ``clk``            ≤ 62.1 ps                 7.4 ps                      7.7 ps
clock skew                                       reported                  18.6 ps                     20.1 ps
power, sustained workload                        reported                  46.7 mW (estimate)          46.7 mW (estimate)
1.0 cells moved by the ECO                       0                         --                          0
cells added by the ECO                           ≤ 1,520                   --                          1,039
router's rule check, whole die                   clean                     0 violations                0 violations
kit's DRC deck, windows that sign-off draws      no judged marker          0 in 52 of 260 windows      0 in 52 of 260 windows
mutants, all and control logic                   ≥ 85%, ≥ 70%              28 of 30, 16 of 20          29 of 30, 16 of 20
coverage, lines and branches                     ≥ 90%                     99.8%, 99.5%                99.8%, 99.5%
scan shift through every chain                   all                       8 chains                    8 chains
upset run                                        counts as predicted       --                          passes
===============================================  ========================  ==========================  ==========================

The ECO's own configuration also removed 22 gates, resized none and
rerouted 1,732 nets. Its worst setup path, +21.0 ps, runs from a bank
quantity register of lane 5, which the check now also reads, through the
lane's multiply; in 1.0 the worst was a prefix sum at +27.9 ps. The worst
hold path, +6.6 ps, is the level table's write data, as in 1.0.

Hand-off views
--------------

``make signoff`` builds both layouts and judges them. ``make eco_handoff``
writes the views of the ECO layout into ``build/eco/handoff/`` from its
final database and its sign-off run, with the same files and checks as the
1.0 views (:doc:`release_1.0`, section Hand-off views), and loads them into
the small test chip. ``make handoff`` still writes the 1.0 views into
``build/handoff/``. In run 18 both ran from the release build, and all 597
signal pins of the ECO's views bind at both corners. The ECO changes no port,
pin, outline, grid or supply, so the abstract, the supply feed and the bump
placement rule are those of release 1.0. The timing models, parasitics,
netlist, power figures and scan chains are the ECO layout's own.

Open items and estimates
------------------------

Nothing is open at sign-off. The items of release 1.0 stand, apart from the
header row sum, which the check now reads. The items below are new or
changed.

==========================  ==================================================  ================================
item                        reason                                              recorded in
==========================  ==================================================  ================================
upset run beside sign-off   The run writes the banks' memory models, which the  ECO guide, section Tests
                            sign-off bench must not reach, so it is built with
                            bank access and runs in ``make signoff`` and CI
                            beside the sign-off bench.
what the check cannot see   A changed word in a level that no aggressor         specification, section
                            reaches, and two changes in one row that cancel     Limitations
                            out, are not counted.
fills after an upset        Not specified: the engine allocates from the        interface, section Row-sum
                            level total, which an upset does not touch.         check
counter wrap                The counter is counted past 2\ :sup:`16` in the     run 17's record
                            upset run; the wrap at 2\ :sup:`32` is not
                            simulated.
RTL comparison              Sign-off's own comparison of the ECO netlist with   run 18's record
                            the patched RTL rests on random cycles for 790 of
                            32,415 points; its equivalence check against the
                            patched synthesis is a proof.
hold margin                 Hold keeps +6.6 ps at the fast corner, on the       run 17's record
                            level table's write data. Release 1.0's notes put
                            its worst hold path on the update port's inputs,
                            a reading of the project's path report, which
                            read the parasitics too late; it now agrees with
                            sign-off.
surviving mutants           Five survivors of release 1.0 change no port and    testbench guide, section on
                            stay; the row-sum survivors are now caught.         mutants; ECO guide
testbench guide's command   The Verilator command of the guide's section        this table
                            "Running it" needs ``-Wno-ZERODLY`` with the
                            installed Verilator and models of the INV and
                            AO22 cells that the reset synchronizer
                            instantiates, beside the ICG model that it names.
                            The guide lies under ``tb/``, which ECO 1 leaves
                            as release 1.0 has it.
==========================  ==================================================  ================================
