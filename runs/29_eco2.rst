Run 29: ECO 2 in metal on both blocks' release 2.2 layouts
==========================================================

ECO 2 adds the ``CONTROL`` register with its ``HALT`` bit and ``REVISION`` 2
to both blocks (the ECO 2 plan), in metal alone, on the spares of release
2.2. This run built both ECO 2 layouts from release 2.2's routed databases
with ``make eco2_layout`` and ``make l8eco2_layout`` (``build/eco2/pnr`` and
``build/l8_eco2/pnr``), each in four steps: the mapping
(``flow/eco2_map.tcl``), the route of the changed nets on M2 to M4 with every
other wire held (``flow/eco2_route.tcl``), the splice of the new routes into
the mapped DEF (``flow/eco2_splice.py``) and the finish
(``flow/eco2_finish.tcl``, then the GDS). Each block's layout takes about
three minutes from release 2.2's database. Both were then signed off with
``signoff run signoff/portolan_pra_eco2.toml -j 6 --record`` and the same for
``portolan_pra_l8_eco2``, whose figures are the new rows of
``runs/signoff.csv``, and the own checks ran with ``make eco2_checks``,
``make l8eco2_checks``, ``make eco2_mask_list`` and ``make
l8eco2_mask_list``. The layouts are those of commit 37f2bdc's scripts; the
run's later commits change the bench patch's list of refused addresses, the
checks and documents only, and no layout input.

What failed first
-----------------

=====================================================  ==========================================================
failure                                                cause and fix
=====================================================  ==========================================================
Synthesis of the ECO 2 RTL maps the new logic onto     The change is written at gate level, one file a block,
AND5, OA331 and other kinds that no cluster holds;     in the spare kinds or in functions that several kinds
ECO 1's method, which copies a changed register's      make; sign-off's ``equiv`` proves each ECO netlist
whole cone, would take most of the register read path  equal to the resynthesized ECO 2 RTL.
The first mappings broke the 80 ps transition limit    Weak drivers (``INVx1``, flop ``QN``, x1 logic) drove
on 9 to 89 pins a block (the flow's own timing)        spares 20 to 40 um away. The gates that load a weak net
                                                       now sit beside its driver, strong XOR or XNOR copies
                                                       serve far loads, and long signals walk over the
                                                       clusters through buffers about 28 um apart.
Two spares of the seven-lane block could not be        Their pins took different nets too close for M2's
routed once used                                       end-of-line rule, with no access point beside the wires
                                                       that stay; the anchors set them aside.
Sign-off's ``frozen`` check on the first seven-lane    The first route rebuilt each changed net whole, and the
layout: 12 changes on M5, 5 on M6 and 3 on M7 ("patch  router wrote its kept upper wires anew as patches. The
new"); ``parasitics``: 24 nets with partial            route now keeps each changed net's old wire and trims
parasitics                                             only the branches to pins that left it, and the splice
                                                       writes the kept wire as its old DEF statements, word for
                                                       word.
Sign-off's ``routing`` on the seven-lane layout: 5     A kept via left its pad alone on M2 or M4 where the wire
violations (M2, M3 and M4 minimum area, V3 cut         below it was trimmed, and the router could not see the
spacing) on ``eco1_039439``, ``eco1_021479`` and       kept cuts. The trim now removes a via that no longer
``eco1_021701``; the review found the same on the      reaches something on both sides, a kept V4 via keeps a
derivative (H1)                                        stub of its old M4 wire (3 on the seven-lane block, 2 on
                                                       the derivative), and the kept cuts of V1 to V3 are shown
                                                       to the router as obstructions during the route.
Sign-off's ``parasitics`` on the derivative: 2 nets    The router ran new wire over kept pieces that it had been
(``_014438_``, ``_044722_``) in two parts each,        given as pins. The open extractor that sign-off runs
though they are whole in the geometry and in the       cut the loops that these overlaps make in the wrong
flow's own extraction                                  place. The splice now drops a new statement that lies
                                                       inside the kept metal and cuts a new wire that runs along
                                                       a kept wire of its track back to the kept wire's end (30
                                                       and 67 statements fewer). A scratch extraction of a
                                                       cut-down DEF of the changed nets, made outside the
                                                       project with the open extractor, showed the two nets in
                                                       two parts before the fix and every changed net whole
                                                       after it.
The seven-lane faults of sign-off were planted in      The faults now patch ECO 2's own copy of the RTL
ECO 1's copy of the RTL, which the ECO 2 bench does    (``tests/cases/faults/eco2_*.patch``).
not read: "no item of bench went from pass to fail"
=====================================================  ==========================================================

The router's own marker count at the end of the route (622 and 636) is of
the route session's database, in which the served cell pins are off their
nets and the kept pieces are pins; which of its markers come from that was
not sorted out. Sign-off's routing check on the final layouts is the judge.

The change
----------

=====================================  ===========================  ===========================
figure                                 ``portolan_pra_eco2``        ``portolan_pra_l8_eco2``
=====================================  ===========================  ===========================
spares used, in clusters               47 in 16 of 41               46 in 12 of 49
full clusters left                     25                           37
nets whose pins change                 95                           92
of them keeping part of their old      29                           30
wire
old wire shapes trimmed                1,581                        1,482
new route statements, old ones kept    2,498 and 813                2,522 and 760
farthest stage of a long signal from   48.3 um                      30.4 um
the one before, along x plus y
farthest driver or load of a used      36.4 um                      28.5 um
spare, straight
``HALT`` flop                          ``spare_c36_SDFHx1_1`` on    ``spare_c44_SDFHx1_1`` on
                                       ``clknet_leaf_431_clk``      ``clknet_leaf_251_clk``
scan chain 6                           1,457 to 1,458 flops         1,594 to 1,595 flops
=====================================  ===========================  ===========================

Sign-off
--------

Both runs ended SIGNOFF PASS (30 checks passed; not applicable: antenna,
rebuilt, levels, and record, which wrote the figures instead of comparing
them). Against release 2.2's spare layouts (run 28's figures, which the work
tree's runs give too):

=====================================  ===========================  ===========================
figure                                 ``portolan_pra``, 2.2 / 2.3  ``portolan_pra_l8``, 2.2 /
                                                                    2.3
=====================================  ===========================  ===========================
setup slack (SS, aged)                 +20.97 / +20.97 ps           +21.69 / +21.69 ps
hold slack (FF)                        +6.61 / +6.61 ps             +7.53 / +7.55 ps
power on the sustained workload        46.727 / 46.712 mW           43.763 / 43.745 mW
leakage                                1.2979 / 1.2979 mW           1.4689 / 1.4689 mW
static drop, VDD                       1.341% / 1.340%              0.934% / 0.934%
wire length                            392,860 / 393,747 um         461,969 / 463,087 um
vias                                   602,174 / 602,625            690,404 / 690,926
nets rerouted against the frozen       462 / 95                     226 / 92
start
cells added, removed, moved, resized   0                            0
clock latency (SS), skew               190.2 / 190.2 ps, 20.1 ps    201.6 / 201.7 ps, 33.1 ps
registers at synthesis                 10,285 / 10,286              11,252 / 11,253
mutants, all and control               96.7% and 80.0%, both        96.7% both; 75.0% / 80.0%
lines and branches covered             99.83% / 99.84%,             99.52% / 99.52%,
                                       99.54% / 99.54%              98.97% / 98.98%
=====================================  ===========================  ===========================

The worst setup and hold paths are release 2.2's: no path through a changed
net is the worst at either corner. The first-fill and throughput figures of
the bench are 22 cycles and one slot per lane and cycle on both.

Reported without a bound
------------------------

``make eco2_spare_tables`` writes ``runs/29_eco2_spares_portolan_pra.txt``
and ``runs/29_eco2_spares_portolan_pra_l8.txt`` (generated by
``scripts/eco2_spare_table.py`` from both final DEFs): every used spare with
its gate, kind, cluster and the straight distances to the drivers of its
inputs and the loads of its output, the spares left by kind, and the changed
nets' wire by layer.

==================================  ===========================  ===========================
figure                              ``portolan_pra``             ``portolan_pra_l8``
==================================  ===========================  ===========================
changed nets' wire, M2 / M3 / M4,   131 / 131 / 93 to            106 / 150 / 76 to
2.2 to 2.3 (um)                     217 / 462 / 562              154 / 667 / 628
their wire on M5 to M7              unchanged (181 um)           unchanged (89 um)
spares left by kind                 XOR2x2 66 of 82, INVx1 78    XOR2x2 85 of 98, INVx1 95
                                    of 82, AND2x2 36 of 41,      of 98, AND2x2 44 of 49,
                                    SDFHx1 81 of 82, ICGx1 41    SDFHx1 97 of 98, ICGx1 49
                                    of 41, the others 38 or 39   of 49, the others 44 to 48
                                    of 41                        of 49
hot leakage at SS 100 C, 2.2 /      2.118 / 2.119 mW             2.523 / 2.523 mW
2.3 (``make power_report``)
leakage at TT, 2.2 / 2.3            1.298 / 1.298 mW             1.469 / 1.469 mW
placed cells                        60,071, as in 2.2            67,496, as in 2.2
clock slew at the tree pins,        44.2 / 36.0 ps, as in 2.2    43.4 / 34.1 ps, as in 2.2
SS / FF
==================================  ===========================  ===========================

Own checks
----------

==========================  ===========================  ===========================
check                       ``portolan_pra_eco2``        ``portolan_pra_l8_eco2``
==========================  ===========================  ===========================
clock slew, SS and FF       44.2 and 36.0 ps             43.4 and 34.1 ps
trunk on M6 and M7          98.13%                       98.91%
SLVT cells                  9.4% of 60,071               9.8% of 67,496
scan shift                  8 chains, 81 spare flops     8 chains, 97 spare flops
                            off them
four-state reset check,     pass, pass                   pass, pass
RTL and netlist
netlist check's bad case    rejected                     --
floorplan                   pass                         pass
macros kept                 9 of 9                       10 of 10
spares after the change     47 used, each reading a      46 used, the same
                            signal and driving a load;
                            unused ones on their ties
spare check's bad case      rejected                     --
upset run                   pass                         pass
mask list                   PASS: V1, M2, V2, M3, V3,    PASS: V1, M2, V2, M3, V3,
                            M4 changed; M1 and every     M4 changed; M1 and every
                            other layer the same, no     other layer the same, no
                            cell changed                 cell changed
==========================  ===========================  ===========================

The mask list compares each GDS with release 2.2's layer by layer with the
KLayout module, after reading every placed cell (279,111 and 313,161, none
added, removed, moved or changed): M1 holds 47 and 46 more shapes, whose
merged geometry equals release 2.2's (XOR 0.0000 um²), and 451 and 522 vias
are added.

Not done or unchecked
---------------------

- The four-state netlist check cannot see an unknown ``HALT``: its bench
  offers no aggressor and makes no APB transfer (review H5).
- The bench's bound check on the halt does not take the slower case after an
  APB reset, and no run writes ``CONTROL`` there (review H2).
- The router's marker count at the end of the route session was not sorted
  into the session's artefacts and others; sign-off's routing check passed.
- Equivalence of the ECO netlists with the resynthesized RTL rests on
  sign-off's ``equiv`` and on random draws outside the project; no own
  equivalence run was kept.
