# Portolan-PRA

Release 2.2 holds the base layers that a chip would tape out for both
blocks: `portolan_pra` at its release 1.1 layout and the recovered eight-lane
derivative `portolan_pra_l8` of release 2.1, each with spare cells in its
fill for a later change in metal alone, and each judged for power and static
drop at the busiest stretch of the bench's runs as well as on the sustained
workload. Both were built and signed off from commit 161dc63 (run 28), as the
[release notes](doc/release_2.2.rst) show. Release 2.1 was built from commit
07ca5cb (run 23), release 2.0 from 909d2a6 (run 20), release 1.1 from 4300cb3
(run 18) and release 1.0 from 977dacb (run 16), and `make` still builds those
layouts byte for byte.

Portolan-PRA is the split FIFO and pro-rata allocator of a futures matching
chip, one slice per product group. It holds the resting orders of one group
in on-chip SRAM and cuts each incoming aggressor into fills, level by level:
a top-order slice, a lead-market-maker share, a FIFO slice in time order and
a pro-rata remainder, with the leftover swept FIFO. Each block is built flat
in ASAP7 at 805.66 MHz and signed off at the aged slow corner and the unaged
fast corner. `portolan_pra` has seven allocation lanes, nine SRAM macros and
896 orders; `portolan_pra_l8` has eight lanes, ten macros and 1,024 orders,
for a product group with a deeper book, on an outline of its own. Both check
every row that a pass reads against the row sum in its header (ECO 1,
[doc/eco_1.rst](doc/eco_1.rst)), and both keep the same ports, protocols,
registers and pin edges, so one chip can carry slices of both kinds. The
derivative gates the clocks of registers that cannot change and of the row
pipe's idle stages (release 2.1). Release 2.2 adds 656 and 784 spare cells in
41 and 49 clusters, every cell within 20 um of a full cluster, and M6 straps
over the seven-lane block's north macro row, which hold its drop at the
busiest stretch under 2%.

![Routed layout of portolan_pra_l8, release 2.2](doc/portolan_pra_l8_sp.png)

## Targets and results

Every figure comes from run 28, `make release` in a fresh clone of commit
161dc63 with an empty build folder and an empty `HOME`, unless another run is
named. It rebuilt the 1.0 layout and ECO 1, release 2.0's derivative and the
recovered derivative, added the spares to both release 2.1 layouts, and
signed off both spare layouts with the release bars (`--release`), each with
SIGNOFF PASS with every locked limit and goal, and every own check passed on
both. Release 2.1's final DEFs equal run 23's byte for byte. The DRC rows come
from run 27, further draws of sign-off's windows on the same layouts. The run
records in [runs/](runs/README.rst) hold the report excerpts.

### portolan_pra_l8 (eight lanes, release 2.2)

| target | limit | measured (run 28) | from |
|---|---|---|---|
| power on the sustained workload | ≤ 48.86 mW | 43.76 mW (release 2.1: 43.76 mW) | sign-off `power`, `goals` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +21.7 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.5 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 43.4 ps (SS), 34.1 ps (FF) | `make release`, own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.9% | `make release`, own check |
| SLVT cells | ≤ 35% | 9.8% | `make release`, own check |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 0.93%, VSS 0.77% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.38%, VSS 0.91% (estimate) | sign-off `ir`, `portolan_pra_l8_sp_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area | ≤ 28,500 um² | 27,776.6 um² (204.12 × 136.08 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order, outline, placement, clock tree and logic of release 2.1 | kept, but the spares | kept; 0 cells moved or resized | sign-off `frozen`, `goals` |
| nets that the router moved | ≤ 250 | 226 | sign-off `frozen`, `goals` |
| macro places and orientations of release 2.0 | kept | kept | `make release`, own check |
| spares: every cell within 20 um of a full cluster, own ties, open outputs, listed | all | 49 clusters, worst 19.50 um | `make release`, own check |
| size | ≤ 115,000 cells | 57,471 cells at synthesis, 67,496 placed | sign-off `size`, `placement` |
| port budgets, derates, uncertainty | as specified | met | sign-off `sdc`, `clocks` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, on every window that holds shapes | no judged marker | 0 judged markers in 246 of 246 windows, 14 draws | sign-off `drc`, run 27 |
| opens and shorts, GDS against netlist | none | none | sign-off `lvs`, `routing` |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 29 of 30, 15 of 20 | sign-off `mutants` |
| coverage, lines and branches | ≥ 90% | 99.5%, 99.0% | sign-off `coverage` |
| scan shift through every chain | all | 8 chains, 98 spare flops off them | `make release`, own check |
| upset run: counts as the model predicts | passes | passes | `make release`, own check |

Reported without a bound: 784 spares and 98 tie cells (122.9 um²), whose
leakage is 0.13 uW at TT and 1.61 uW at SS 100 C; hot leakage 2.523 mW at
SS 100 C (release 2.1: 2.52 mW); power at the busiest stretch 67.74 mW; clock
latency 201.6 ps at the slow corner and 125.1 ps at the fast one, skew
33.1 ps, all as in release 2.1.

### portolan_pra (seven lanes, release 2.2)

| target | limit | measured (run 28) | from |
|---|---|---|---|
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +21.0 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.6 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 44.2 ps (SS), 36.0 ps (FF) | `make release`, own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.1% | `make release`, own check |
| SLVT cells | ≤ 35% | 9.4% | `make release`, own check |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.34%, VSS 0.76% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.93%, VSS 1.12% (estimate; 2.11% on release 2.1's grid) | sign-off `ir`, `portolan_pra_sp_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, outline frozen with the RTL | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order, outline, placement, clock tree and logic of release 2.1 | kept, but the spares | kept; 0 cells moved or resized | sign-off `frozen`, `goals` |
| nets that the router moved | ≤ 500 | 462 | sign-off `frozen`, `goals` |
| macro places and orientations of release 1.0 | kept | kept | `make release`, own check |
| spares: every cell within 20 um of a full cluster, own ties, open outputs, listed | all | 41 clusters, worst 19.33 um | `make release`, own check |
| size | about 50,000 instances | 51,208 cells at synthesis, 60,071 placed | sign-off `size`, `placement` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, on every window that holds shapes | no judged marker | 0 judged markers in 223 of 224 windows, 29 draws; square 8:12 not drawn (open) | sign-off `drc`, run 27 |
| scan shift through every chain | all | 8 chains, 82 spare flops off them | `make release`, own check |
| upset run: counts as the model predicts | passes | passes | `make release`, own check |

Reported without a bound: 656 spares and 82 tie cells (102.8 um²), whose
leakage is 0.11 uW at TT and 1.35 uW at SS 100 C; hot leakage 2.118 mW
(release 2.1: 2.117 mW); power 46.73 mW on the sustained workload and
64.39 mW at the busiest stretch; clock latency 190.2 ps at the slow corner
and 117.1 ps at the fast one, skew 20.1 ps, as in release 2.1.

The IR and power figures are estimates, because the macros have typical-only
views and their power is the Liberty figure plus 3 mW each. Each drop holds
at the one phase of the bump lattice that sign-off judges for that block,
which the chip must keep for every slice of it
([portolan_pra](doc/bump_placement.rst),
[portolan_pra_l8](doc/bump_placement_l8.rst)). Timing through the macros
rests on the same typical-only views, derated by 10% beyond the cells. The
kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device, and it has no antenna rules. The
[release notes of 2.2](doc/release_2.2.rst) give the spare layouts against
release 2.1's, and those of [2.1](doc/release_2.1.rst) and
[1.1](doc/release_1.1.rst) the earlier steps.

## Hand-off

`make sp_handoff` and `make l8sp_handoff` build the views of both spare
layouts into `build/sp/handoff/` and `build/l8_sp/handoff/`, each from its
final layout and the sign-off run that judged it: the routed database (ODB,
DEF), the GDS, an abstract whose outline is an L and which leaves the notch
free, Liberty and SPEF at the slow and fast corners, the netlist, a
standalone flat SDC for each mode and corner, the macro power figures, the
trunk-layer report, the scan chains and the spare list (each spare's
instance, cell, place, cluster and tie, and each cluster's nearest
free-running clock leaves). `make l8sp_handoff` then loads both blocks into
one small chip, where every pin of each binds at both corners. The
integration notes, [doc/integration.rst](doc/integration.rst), say what each
view holds, what the block needs of the chip and, in section "Release 2.2",
what the spare layouts change for the chip: spares, power at the average and
the busiest stretch, timing views and latency, with outline, pins and bump
phase unchanged.

## Closed and open

Closed: both spare layouts sign off with every locked limit and goal and the
release bars, `frozen` included, with no cell of release 2.1 moved or
resized; the own checks pass on both, the spare check among them; the drop
at the busiest stretch holds under 2% on both; the derivative's DRC drew
every window that holds shapes; and the layouts of releases 1.0 to 2.1 are
rebuilt byte for byte.

Open, with each reason and record in the release notes of
[2.2](doc/release_2.2.rst), [2.1](doc/release_2.1.rst),
[2.0](doc/release_2.0.rst), [1.1](doc/release_1.1.rst) and
[1.0](doc/release_1.0.rst):

- Sign-off's DRC drew 223 of the 224 squares of the seven-lane spare layout
  that hold shapes in 29 draws; square 8:12, the top of the channel between
  banks 2 and 3, was not drawn (run 27). Every draw found no judged marker,
  and every square that holds a spare was drawn. The derivative's 246
  squares were all drawn.
- No script yet maps a change onto the spares. The floorplan guide states
  how a change takes them, and the next change is its first test.
- At the busiest stretch the seven-lane block keeps 0.07 points of the 2%
  drop limit on VDD, on estimated macro power. Dynamic supply noise is not
  judged, and no decap is placed, since the kit's decap cells have no
  Liberty view.
- The simulator does not run eight of the bench's eleven runs in sign-off's
  cycle schedule, for a cause not found; the busiest stretch lies in a run
  that it does follow (run 26).
- One mutant of the recovered derivative survives sign-off's mutant check,
  whose bench may not write the order banks: the row-sum counter's full flag
  stuck at 0 where its high half counts, which only 65,536 row-sum errors
  show. The upset run kills it, and CI runs that check (`make
  l8pr_upset_fails`, testbench guide, section on mutants).
- Hot leakage of the recovered derivative is 2.52 mW against release 2.0's
  2.35 mW, since its 770 clock gates and its tree are SLVT.
- Each block's drop is judged at one phase of the bump lattice, a VDD bump at
  (75, 17.5) um in its own axes. The chip must keep that phase for every
  slice, as the bump placement rules state, and no other phase is judged.
- Hold keeps +7.5 ps in the derivative and +6.6 ps in `portolan_pra`.
- The windows of the notch hold no shapes and their DRC cuts are alike, so
  the runs do not show that each of them was drawn. The DRC seeds of run 24,
  which run 27 took first, came from a copy of sign-off's draw made outside
  the project, which the project's rules do not allow; it was deleted and
  serves no figure.
- The upset run writes the banks' memory models, which the sign-off bench
  must not reach, so it runs beside sign-off in `make release` and CI. The
  check sees a changed word only in a row that a pass reads, and not two
  changes in one row that cancel out.
- The 24-cycle first-fill bound holds for aggressors whose first walked row
  receives an allocation; the others are bounded by 40 + *N* cycles. Levels
  are not overlapped (specification, section Limitations).
- Five mutants that no port shows survive in each block (testbench guide,
  section on mutants).
- Macro timing, power and drop rest on typical-only views, so those figures
  are estimates. Electromigration is not judged, since the kit gives no
  current limits.
- Sign-off's comparison of the ECO and derivative netlists with their RTL
  rests on random cycles for part of the compare points; its equivalence
  check against the synthesis is a proof.

## Using the repository

You need the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, OpenSTA, KLayout and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Every command runs from the repository's root, and `build/` may be a link to
a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage groups, the lock, design and bench groups of ECO 1, of the derivative and of the recovered derivative, the lock and design groups of both spare layouts and of their busiest-stretch configurations, the upset run of ECO 1 and of the recovered derivative, the latter's kill of the row-sum mutant that sign-off's bench leaves alive, the flow through global placement with its stage checks, equivalence of that netlist with the RTL, the early sign-off run, the floorplan check on a good and a bad design, the recovered derivative's port comparison and register equality with their bad cases, the spare stage on the placed 1.0 layout with the spare check and its bad cases, and the busiest-stretch search with its bad cases |
| `make synth` ... `make final` | the flow stage by stage (synthesis, floorplan, grid, stitch, placement, clock tree, routing, repair, fill, GDS) |
| `make release` | the release command of 2.2: rebuilds the 1.0 layout, ECO 1, release 2.0's derivative and the recovered derivative from the RTL, adds the spares to both release 2.1 layouts, signs off both spare layouts with `--release` and runs the project's own checks on them, judges power and drop at the busiest stretch, and compares the kept DEFs with `runs/released_defs.md5` |
| `make sp_layout`, `make l8sp_layout`, `make sp_signoff_run`, `make l8sp_signoff_run`, `make peak_signoff` | the spare layouts, their sign-off with the own checks, and the busiest-stretch runs |
| `make sp_checks`, `make sp_check_spares`, `make sp_check_spares_fails`, `make sp_scan_spare_fails` (and `l8sp_` for the derivative) | the own checks on a spare layout, the spare check, and their bad cases |
| `make peak_window`, `make peak_window_fails` | the busiest stretch of order-bank reads over the bench's runs, and its bad cases |
| `make sp_handoff`, `make l8sp_handoff` | the views of both spare layouts with their spare lists, read back and loaded side by side into a small chip |
| `make signoff` | every layout from the RTL: the 1.0 layout, ECO 1, both derivatives and both spare layouts signed off, with the own checks and the busiest-stretch runs |
| `make l8pr_layout`, `make l8pr_signoff`, `make l8pr_checks`, `make l8pr_upset`, `make l8pr_macros_kept` | the recovered derivative from its patched RTL to its GDS, its sign-off with its own checks, and those checks alone |
| `make l8pr_compare`, `make l8pr_regs_equal` | every output port of the recovered derivative against release 2.0's in every cycle, and its rewritten registers against release 2.0's; each with a `_fails` bad case |
| `make l8pr_power POWER_STAGE=4_cts`, `make power_report` | the flow's own power estimate of a stage with the workload's activity, and the breakdown and hot leakage of a sign-off run |
| `make drc_windows_portolan_pra_sp`, `make drc_windows_portolan_pra_l8_sp` (and those of release 2.1) | sign-off's DRC on the listed draws of windows, and the table of the windows that they cover |
| `make l8_layout`, `make l8_signoff`, `make l8_checks`, `make l8_upset` | the derivative from its patched RTL to its GDS, its sign-off with its own checks and upset run, and those checks alone |
| `make eco_gds`, `make eco_checks`, `make upset` | ECO 1 from the patched RTL to its GDS, the own checks on its layout, and its upset run |
| `make l8pr_handoff`, `make l8_handoff` | the recovered derivative's views, and release 2.0's, read back and loaded into a small chip beside the release 1.1 views (run `make eco_handoff` first) |
| `make eco_handoff`, `make handoff`, `make handoff_load` | the views of the release 1.1 layout, read back and loaded into a small chip, and those of the 1.0 layout |
| `make checks`, `make checks-fail`, `make l8_checks_fail` | the project's own checks, and their rejection of bad inputs, on the seven-lane layout and on the derivative (with `l8_check_floorplan_fails`, `l8_upset_fails`, `l8_handoff_load_fails` and `l8_handoff_fails`) |

## Documents

- [doc/release_2.2.rst](doc/release_2.2.rst),
  [doc/release_2.1.rst](doc/release_2.1.rst),
  [doc/release_2.0.rst](doc/release_2.0.rst),
  [doc/release_1.1.rst](doc/release_1.1.rst) and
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
  grade and the hand-off to the chip, with the chip's bump placement rules
  for [portolan_pra](doc/bump_placement.rst) and
  [portolan_pra_l8](doc/bump_placement_l8.rst). The floorplan guide's
  sections "Eight-lane derivative", "Clock and power of the recovered
  derivative" and "Spare cells and the busiest stretch" plan the derivative,
  its power recovery and release 2.2's spares.
- [doc/design_review.rst](doc/design_review.rst): the review tables.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
