Release 1.0
===========

Portolan-PRA is the split FIFO and pro-rata allocator of the futures matching
chip, one slice per product group. It keeps the resting orders of one group
in nine SRAM macros and cuts each aggressor into fills, level by level, with
seven allocation lanes. It is laid out flat in ASAP7 as an L-shaped block,
runs at 805.66 MHz, and is signed off at the aged slow corner and the unaged
fast corner.

Commits
-------

================  ==========  ==================================================
what              commit      note
================  ==========  ==================================================
build             977dacb     run 16 built and signed off this commit from a
                              fresh clone with an empty build folder
release           a1da33f     the build commit plus documents only
RTL freeze        5ca0c39     the outline and the die-area goal rest on this RTL
================  ==========  ==================================================

The commits after 977dacb change only ``README.md``, ``tb/README.rst``,
files in ``runs/`` and documents in ``doc/`` other than the generated
``doc/bump_placement.rst``. No file that ``make`` reads or writes is among
them. The RTL, the testbench's sources, the constraints, ``flow/``,
``scripts/``, ``tools/``, ``signoff/``, ``tests/``, ``.ci/``, the
``Makefile`` and ``doc/bump_placement.rst`` are equal, byte for byte,
between 977dacb and the release, as ``git diff --stat 977dacb a1da33f``
shows.
A build of the release commit is therefore the build of run 16.

Targets
-------

Every figure is from run 16 on commit 977dacb, ``make signoff`` in a fresh
clone. It gave SIGNOFF PASS with 29 checks passed, the lock and the three
goals among them, and every own check passed. ``signoff run --release`` on
the same layout gave SIGNOFF PASS with nothing open. CI (``.ci/run``) passed
from a fresh clone of d97d642, whose build files equal 977dacb's, in an
environment with an empty ``HOME``, in 308 s.

===============================================  ========================  ===============================
target                                           limit                     run 16
===============================================  ========================  ===============================
setup, SS 0.63 V 100 C, aged, 37 ps uncertainty  slack ≥ 0 at 1241.2 ps    +27.9 ps
hold, FF, 8 ps uncertainty                       slack ≥ 0                 +6.5 ps
data transition                                  ≤ 80 ps                   met
clock transition at every tree pin               ≤ 50 ps                   44.3 ps (SS), 36.0 ps (FF)
clock trunk on M6 and M7                         ≥ 95%                     98.1%
SLVT cells                                       ≤ 35%                     9.7%
static IR drop per rail                          ≤ 2%                      VDD 1.47%, VSS 0.84% (estimate)
first fill after acceptance                      ≤ 24 cycles               22
order slots per lane and cycle                   ≥ 1.0                     1.0
die area                                         ≤ 25,000 um²              24,984.7 um²
size                                             about 50,000 instances    50,599 cells at synthesis,
                                                                           58,316 placed
skew at the port registers of ``clk``            ≤ 62.1 ps                 7.4 ps
clock skew                                       reported                  18.6 ps
power, sustained workload                        reported                  46.7 mW (estimate)
router's rule check, whole die                   clean                     0 violations
kit's DRC deck, windows that sign-off draws      no judged marker          0 in 52 of 260 windows
opens and shorts, GDS against netlist            none                      0 of 59,182 nets open, 0 shorts
mutants, all and control logic                   ≥ 85%, ≥ 70%              28 of 30, 16 of 20
coverage, lines and branches                     ≥ 90%                     99.8%, 99.5%
scan shift through every chain                   all                       8 chains
===============================================  ========================  ===============================

Hand-off views
--------------

``make signoff`` builds the layout and judges it. ``make handoff`` then
writes the views into ``build/handoff/`` from the final database and from
that sign-off run, and stops if the run's record of the DEF and GDS does not
match the layout. ``make handoff_load`` and ``make handoff_fails`` read the
views back. In run 16 all three ran from the release build, and all 597
signal pins bind at both corners.

==============================  ===============================  ==========================================
view                            file                             source
==============================  ===============================  ==========================================
layout, netlist                 ``portolan_pra.odb``, ``.def``,  the layout flow's final stage, copied
                                ``.gds``, ``.v``
abstract                        ``portolan_pra.lef``             the final database, with the L on
                                                                 ``OVERLAP`` and the notch left free
timing models, slow and fast    ``portolan_pra_*.lib``           the final database and sign-off's
                                                                 parasitics, one corner a session
constraints, mode and corner    ``portolan_pra_*_*.sdc``         the same sessions, flat and standalone
parasitics, slow and fast       ``portolan_pra_*.spef``          sign-off's extraction, copied
macro power                     ``portolan_pra_power.txt``       sign-off's power check
trunk-layer report              ``portolan_pra_trunk.txt``       the routed DEF
scan chains                     ``portolan_pra_scan.txt``        the routed netlist
supply feed and bump rule       ``signoff/power_sources.toml``,  ``make power_sources``, from the routed
                                ``doc/bump_placement.rst``       DEF, both in one run
==============================  ===============================  ==========================================

The integration notes describe each view and what the block needs of the
chip.

Open items and estimates
------------------------

Nothing is open at sign-off. The items below are limits of the design or of
the checks, and each stays recorded where the table says.

==========================  ==================================================  ================================
item                        reason                                              recorded in
==========================  ==================================================  ================================
first-fill bound            The 24-cycle bound holds for aggressors whose       specification, section
                            first walked row receives an allocation. The        Limitations; design review R1
                            others are bounded by 40 + *N* cycles.
levels not overlapped       The next level's first row issues 16 cycles after   specification, section
                            the current level's last pass lands, so each        Limitations; design review S3
                            level costs about 24 cycles beyond its rows.
header row sum              The field is written and kept, but only later row   specification, section
                            sums read it and no output depends on it, so the    Limitations; testbench guide,
                            mutants that break it survive.                      section on mutants
other surviving mutants     Five more survivors change no port in any legal     testbench guide, section on
                            sequence.                                           mutants
typical-only macro views    The SRAM views are typical only. Timing through     integration notes, section
                            the macros, power and static drop are estimates.    Estimates
electromigration            Not judged. The kit's technology LEF gives no       this table
                            current-density limits, and no check was run.
DRC windows                 Sign-off runs the kit's deck on 52 of the die's     integration notes, section
                            260 windows, and four further draws judged no       Layout checks; run 16
                            marker either. The router's check covers the
                            whole die. No device is extracted, since the kit
                            has no LVS deck, and it has no antenna rules.
bump lattice phase          The drop is judged at one phase, a VDD bump at      bump placement rule; integration
                            (75, 17.5) um in the block's axes. The chip must    notes, section Supply feed
                            keep it for every slice. No other phase has been
                            judged.
placed-slack bar            The placed WNS of −104.6 ps misses the run          run table; run 13's record
                            table's −62 ps bar. The clock tree stage's repair
                            closes it.
hold margin                 Hold keeps +6.5 ps at the fast corner, on the       run 14's record, section Worst
                            level table's write data. The project's path        paths; run 17's record,
                            report put it on the update port's inputs at        section Path report
                            +5.6 ps, because it read the parasitics after the
                            constraints (corrected in release 1.1).
tie-cell move               The repair stage's move of tie cells has not been   design review F1
                            needed on a layout yet, so it has not run.
RTL comparison              Sign-off's own comparison of the netlist with the   run 16's record
                            RTL rests on 20,000 random cycles for 792 of
                            32,001 points. The flow's equivalence proof covers
                            the placed netlist with ``scan_en`` at 0.
grid vias                   The grid step drops 24 cut groups between the       run 14's record, section What
                            topmost M6 strap and the north macros' M5 straps    was not checked
                            (PDN-0195). The drop figures include the loss.
==========================  ==================================================  ================================
