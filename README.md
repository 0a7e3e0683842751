# Portolan-PRA

Portolan-PRA is the split FIFO and pro-rata allocator of a futures matching
chip, one slice per product group. It holds the resting orders of one group
in on-chip SRAM and cuts each incoming aggressor into fills, level by level:
a top-order slice, a lead-market-maker share, a FIFO slice in time order and
a pro-rata remainder, with the leftover swept FIFO. The block is built flat
in ASAP7 at 805.66 MHz, with six allocation lanes and eight SRAM macros, and
signed off at the aged slow corner and the unaged fast corner.

![Routed layout](doc/portolan_pra.png)

## Targets and results

Figures come from the sign-off run named in the last column, on the layout of
the commit given there. The run records in [runs/](runs/README.rst) hold
the report excerpts.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +34.7 ps | sign-off, run 11 (1ae0217) |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +3.8 ps | sign-off, run 11 |
| data transition | ≤ 80 ps | met (electrical passes) | sign-off, run 11 |
| clock transition at every tree pin | ≤ 50 ps | 48.6 ps (SS), 33.9 ps (FF) | `make checks`, run 11 |
| clock trunk on M6 and M7 | ≥ 95% | 97.9% | `make checks`, run 11 |
| SLVT cells | ≤ 35% | 11.3% | `make checks`, run 11 |
| static IR drop per rail | ≤ 2% | VDD 1.17%, VSS 1.58% (estimate) | sign-off, run 11 |
| first fill after acceptance | ≤ 24 cycles | 22 | sign-off bench, run 11 |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off bench, run 11 |
| instances (cells less physical-only) | about 50,000 | 53,039 | sign-off, run 11 |
| utilization of the L area at synthesis | 53% | 52.9% | floorplan, run 11 |
| port budgets, derates, uncertainty | as specified | met (sdc passes) | sign-off, run 11 |
| DRC, LVS, routing | clean | 0 judged markers, no open or short | sign-off, run 11 |

Run 11 is a whole `signoff run` with the verdict SIGNOFF PASS on every
check, and the project's own checks pass on the same layout. Run 12 repeats
it with `make signoff` from a clean clone (26 minutes, SIGNOFF PASS, record
matched).

The IR figure is an estimate, because the macros have typical-only views and
their power is the Liberty figure plus 3 mW each. Timing through the macros
rests on the same typical-only views, derated by 10% beyond the cells.

## Open items

- Global routing ends one track over its reserve on three gcell edges at
  `g_bank[5]`'s east edge, with physical tracks free under each. Detailed
  routing is clean (run 10's record).
- The clock slew check keeps only 1.4 ps in hand, at a clock gate, so any
  change to the tree or the floorplan needs it run again (run 11's record).
- The 24-cycle first-fill bound holds for aggressors whose first walked row
  receives an allocation; the others are bounded by 40 + *N* cycles
  (specification, section Limitations).
- The header's row-sum field serves no output, and the mutants that break
  it survive (testbench guide, section on mutants).
- Macro timing and power rest on typical-only views, so those figures are
  estimates.

## Using the repository

You need the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Every command runs from the repository's root, and `build/` may be a link to
a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage groups, the flow through global placement with its stage checks, equivalence of that netlist with the RTL, the early sign-off run, and the floorplan check on a good and a bad design |
| `make synth` ... `make final` | the flow stage by stage (synthesis, floorplan, grid, stitch, placement, clock tree, routing, fill, GDS) |
| `make signoff` | rebuilds every stage to GDS and runs the whole sign-off and the project's own checks |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make checks`, `make checks-fail` | the project's own checks, and their rejection of bad inputs |

## Documents

- [doc/specification.rst](doc/specification.rst): allocation rules, design,
  pipeline, size, clocks and resets, limitations, RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, handshakes, field layouts,
  registers and resets, written to verify from.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/constraints.rst](doc/constraints.rst)
  and [doc/integration.rst](doc/integration.rst): the layout, the timing
  grade and the chip-level requirements.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
