# Portolan-PRA

Release 1.0 was built and signed off from commit 977dacb (run 16); later
commits up to the tag `v1.0` change only documents, as the
[release notes](doc/release_1.0.rst) show.

Portolan-PRA is the split FIFO and pro-rata allocator of a futures matching
chip, one slice per product group. It holds the resting orders of one group
in on-chip SRAM and cuts each incoming aggressor into fills, level by level:
a top-order slice, a lead-market-maker share, a FIFO slice in time order and
a pro-rata remainder, with the leftover swept FIFO. The block is built flat
in ASAP7 at 805.66 MHz, with seven allocation lanes and nine SRAM macros, and
signed off at the aged slow corner and the unaged fast corner.

![Routed layout](doc/portolan_pra.png)

## Targets and results

Every figure comes from run 16, `make signoff` in a fresh clone of commit
977dacb with an empty build folder, which gave SIGNOFF PASS with every
locked limit and goal and passed every own check. `signoff run --release`
on the same layout also gave SIGNOFF PASS with nothing open. The run records
in [runs/](runs/README.rst) hold the report excerpts.

| target | limit | measured (run 16, 977dacb) | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +27.9 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.5 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 44.3 ps (SS), 36.0 ps (FF) | `make checks` |
| clock trunk on M6 and M7 | ≥ 95% | 98.1% | `make checks` |
| SLVT cells | ≤ 35% | 9.7% | `make checks` |
| static IR drop per rail, at the bump phase that the chip keeps | ≤ 2% | VDD 1.47%, VSS 0.84% (estimate) | sign-off `ir` |
| first fill after acceptance | ≤ 24 cycles | 22 | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, outline frozen with the RTL | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| size | about 50,000 instances | 50,599 cells at synthesis, 58,316 placed | sign-off `size`, `placement` |
| utilization of the L core area at synthesis | 53% | 53.0% | floorplan |
| port budgets, derates, uncertainty | as specified | met | sign-off `sdc`, `clocks` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck on the windows that sign-off draws | no judged marker | 0 judged markers in 52 of 260 windows; the other 208 not run by the deck (four further draws with other seeds: 0) | sign-off `drc` |
| opens and shorts, GDS against netlist | none | 0 opens of 59,182 nets, 0 shorts | sign-off `lvs`, `routing` |
| global routing overflow | none | 0 | flow |
| scan shift through every chain | all | 8 chains | `make checks` |

The IR figures are estimates, because the macros have typical-only views and
their power is the Liberty figure plus 3 mW each. They hold at the one phase
of the bump lattice that sign-off judges, which the chip must keep for every
slice ([doc/bump_placement.rst](doc/bump_placement.rst)). Timing through the
macros rests on the same typical-only views, derated by 10% beyond the cells.
The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device, and it has no antenna rules.

## Hand-off

`make handoff` builds, from the final layout and the sign-off run that judged
it, the routed database (ODB, DEF), the GDS, an abstract whose outline is an
L and which leaves the notch free, Liberty and SPEF at the slow and fast
corners, the netlist, a standalone flat SDC for each mode and corner, the
macro power figures, the trunk-layer report and the scan chains. The
integration notes, [doc/integration.rst](doc/integration.rst), say what each
view holds and what the block needs of the chip.

## Closed and open

Closed: the seven-lane block signs off with every locked limit and goal, the
own checks pass, `--release` finds nothing open, global routing ends with no
overflow, and the hand-off views build and load from the release build.

Open, with each reason and record in the
[release notes](doc/release_1.0.rst), section Open items and estimates:

- The drop is judged at one phase of the bump lattice, a VDD bump at
  (75, 17.5) um in the block's axes. The chip must keep that phase for every
  slice, as the bump placement rule states, and no other phase is judged.
- The kit's DRC deck runs on 52 of the die's 260 windows, as sign-off draws
  them, so 208 windows are covered only by the router's own rule check. Four
  further draws judged no marker, but may repeat windows (run 16's record).
- The placed slack (−104.6 ps) misses the −62 ps bar of the run table. The
  tree stage's repair closes it (run 13's record).
- Hold keeps +6.5 ps on the update port's inputs at the fast corner.
- The tie-cell move of the repair stage has not yet been needed on a layout.
- The 24-cycle first-fill bound holds for aggressors whose first walked row
  receives an allocation; the others are bounded by 40 + *N* cycles. Levels
  are not overlapped (specification, section Limitations).
- The header's row-sum field serves no output, and the mutants that break it
  survive (testbench guide, section on mutants).
- Macro timing, power and drop rest on typical-only views, so those figures
  are estimates. Electromigration is not judged, since the kit gives no
  current limits.
- Sign-off's comparison of the netlist with the RTL rests on random cycles
  for 792 of 32,001 points; the equivalence proof of CI covers the placed
  netlist.

## Using the repository

You need the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, OpenSTA, KLayout and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Every command runs from the repository's root, and `build/` may be a link to
a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage groups, the flow through global placement with its stage checks, equivalence of that netlist with the RTL, the early sign-off run, and the floorplan check on a good and a bad design |
| `make synth` ... `make final` | the flow stage by stage (synthesis, floorplan, grid, stitch, placement, clock tree, routing, repair, fill, GDS) |
| `make signoff` | rebuilds every stage to GDS, writes the supply feed and the bump placement rule, and runs the whole sign-off, the project's own checks and the path report |
| `make handoff`, `make handoff_load` | the views for chip integration, read back and loaded into a small chip |
| `make checks`, `make checks-fail` | the project's own checks, and their rejection of bad inputs |

## Documents

- [doc/release_1.0.rst](doc/release_1.0.rst): the release, its commits,
  targets, hand-off views and open items.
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
