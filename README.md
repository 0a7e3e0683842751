# Portolan-PRA

Release 1.1, the layout of release 1.0 with ECO 1 applied, was built and
signed off from commit 4300cb3 (run 18), and its hand-off views from commit
0194dc0, as the [release notes](doc/release_1.1.rst) show. Release 1.0 was built from commit
977dacb (run 16), and `make` still builds and signs off its layout.

Portolan-PRA is the split FIFO and pro-rata allocator of a futures matching
chip, one slice per product group. It holds the resting orders of one group
in on-chip SRAM and cuts each incoming aggressor into fills, level by level:
a top-order slice, a lead-market-maker share, a FIFO slice in time order and
a pro-rata remainder, with the leftover swept FIFO. The block is built flat
in ASAP7 at 805.66 MHz, with seven allocation lanes and nine SRAM macros, and
signed off at the aged slow corner and the unaged fast corner. ECO 1 checks
every row that a pass reads against the row sum in its header and counts
each disagreement in the register `ROW_SUM_ERROR`, so that an upset quantity
word in an order bank no longer goes unseen ([doc/eco_1.rst](doc/eco_1.rst)).

![Routed layout](doc/portolan_pra.png)

## Targets and results

Every figure comes from run 18, `make signoff` in a fresh clone of commit
4300cb3 with an empty build folder and an empty `HOME`. It rebuilt and
signed off the 1.0 layout, applied ECO 1 and signed off the ECO layout, each
with SIGNOFF PASS with every locked limit and goal, and every own check
passed on both. Its figures equal run 17's, where the ECO was developed.
The run records in [runs/](runs/README.rst) hold the report excerpts. The
table gives the ECO layout, which is release 1.1.

| target | limit | measured (run 18, release 1.1) | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +21.0 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.6 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 44.2 ps (SS), 36.0 ps (FF) | `make signoff`, own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.1% | `make signoff`, own check |
| SLVT cells | ≤ 35% | 9.5% | `make signoff`, own check |
| static IR drop per rail, at the bump phase that the chip keeps | ≤ 2% | VDD 1.46%, VSS 0.83% (estimate) | sign-off `ir` |
| first fill after acceptance | ≤ 24 cycles | 22 | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, outline frozen with the RTL | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| size | about 50,000 instances | 51,208 cells at synthesis of the patched RTL, 59,333 placed | sign-off `size`, `placement` |
| 1.0 cells moved by the ECO | 0 | 0 (22 removed, none resized) | sign-off `frozen`, `goals` |
| cells added by the ECO | ≤ 1,520 (twice the plan's 760) | 1,039 | sign-off `frozen`, `goals` |
| ports, pins, outline, placement and clock tree of 1.0 | kept | kept, but the new registers and removed gates that the configuration names | sign-off `frozen` |
| equivalence with the patched synthesis | proved | proved | sign-off `equiv` |
| port budgets, derates, uncertainty | as specified | met | sign-off `sdc`, `clocks` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck on the windows that sign-off draws | no judged marker | 0 judged markers in 52 of 260 windows | sign-off `drc` |
| opens and shorts, GDS against netlist | none | none | sign-off `lvs`, `routing` |
| scan shift through every chain | all | 8 chains | `make signoff`, own check |
| upset run: counts as the model predicts | passes | passes | `make signoff`, own check |

The IR figures are estimates, because the macros have typical-only views and
their power is the Liberty figure plus 3 mW each. They hold at the one phase
of the bump lattice that sign-off judges, which the chip must keep for every
slice ([doc/bump_placement.rst](doc/bump_placement.rst)). Timing through the
macros rests on the same typical-only views, derated by 10% beyond the cells.
The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device, and it has no antenna rules. The 1.0
column of the [release notes](doc/release_1.1.rst) gives the same targets
for the 1.0 layout.

## Hand-off

`make eco_handoff` builds the views of the release 1.1 layout into
`build/eco/handoff/`, from its final layout and the sign-off run that judged
it: the routed database (ODB, DEF), the GDS, an abstract whose outline is an
L and which leaves the notch free, Liberty and SPEF at the slow and fast
corners, the netlist, a standalone flat SDC for each mode and corner, the
macro power figures, the trunk-layer report and the scan chains. `make
handoff` still builds the 1.0 views into `build/handoff/`. The integration
notes, [doc/integration.rst](doc/integration.rst), say what each view holds
and what the block needs of the chip; ECO 1 changes no port, pin, outline or
supply.

## Closed and open

Closed: both layouts sign off with every locked limit and goal, `--release`
finds nothing open on the ECO layout, the own checks pass on both, global routing ends with no overflow, the ECO moved no
1.0 cell, and the row-sum mutants that survived release 1.0 now fail the
bench (sign-off `faults`).

Open, with each reason and record in the release notes of
[1.1](doc/release_1.1.rst) and [1.0](doc/release_1.0.rst):

- The upset run writes the banks' memory models, which the sign-off bench
  must not reach, so it runs beside sign-off in `make signoff` and CI.
- The check sees a changed word only in a row that a pass reads, and not two
  changes in one row that cancel out. Fills after an upset are not specified.
- The drop is judged at one phase of the bump lattice, a VDD bump at
  (75, 17.5) um in the block's axes. The chip must keep that phase for every
  slice, as the bump placement rule states, and no other phase is judged.
- The kit's DRC deck runs on 52 of the die's 260 windows, as sign-off draws
  them, so 208 windows are covered only by the router's own rule check.
- Hold keeps +6.6 ps at the fast corner, on the level table's write data.
- The placed slack of the 1.0 flow (−104.6 ps) misses the −62 ps bar of the
  run table; the tree stage's repair closes it (run 13's record).
- The 24-cycle first-fill bound holds for aggressors whose first walked row
  receives an allocation; the others are bounded by 40 + *N* cycles. Levels
  are not overlapped (specification, section Limitations).
- Five mutants that no port shows survive, as in release 1.0 (testbench
  guide, section on mutants).
- Macro timing, power and drop rest on typical-only views, so those figures
  are estimates. Electromigration is not judged, since the kit gives no
  current limits.
- Sign-off's comparison of the ECO netlist with the patched RTL rests on
  random cycles for 790 of 32,415 points; its equivalence check against the
  patched synthesis is a proof.

## Using the repository

You need the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, OpenSTA, KLayout and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Every command runs from the repository's root, and `build/` may be a link to
a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage groups, the ECO's lock, design and bench groups and its upset run, the flow through global placement with its stage checks, equivalence of that netlist with the RTL, the early sign-off run, and the floorplan check on a good and a bad design |
| `make synth` ... `make final` | the flow stage by stage (synthesis, floorplan, grid, stitch, placement, clock tree, routing, repair, fill, GDS) |
| `make signoff` | rebuilds every stage to GDS, writes the supply feed and the bump placement rule, and runs the whole sign-off, the project's own checks and the path report, first on the 1.0 layout and then on ECO 1 |
| `make eco_gds`, `make eco_checks`, `make upset` | ECO 1 from the patched RTL to its GDS, the own checks on its layout, and its upset run |
| `make eco_handoff`, `make handoff`, `make handoff_load` | the views of the release 1.1 layout, read back and loaded into a small chip, and those of the 1.0 layout |
| `make checks`, `make checks-fail` | the project's own checks, and their rejection of bad inputs |

## Documents

- [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the releases, their commits,
  targets, hand-off views and open items.
- [doc/eco_1.rst](doc/eco_1.rst): the row-sum check, how the ECO is derived
  from the patched RTL and applied to the routed 1.0 layout, and its tests.
- [doc/specification.rst](doc/specification.rst): allocation rules, design,
  pipeline, size and lane count, clocks and resets, limitations, RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, field layouts,
  registers and resets, written to verify from.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/constraints.rst](doc/constraints.rst)
  and [doc/integration.rst](doc/integration.rst): the layout, the timing
  grade and the hand-off to the chip, with the chip's
  [bump placement rule](doc/bump_placement.rst).
- [doc/design_review.rst](doc/design_review.rst): the review tables.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
