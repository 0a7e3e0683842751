# Portolan-PRA

Release 2.6 mends the core reset of both blocks at the 876.56 MHz grade. In
every earlier release a grant made at the second `clk` edge after `rst_n`
falls was taken at the third edge by logic that the reset was clearing, so
the aggressor or update was lost with nothing at the ports to say so. The
port registers (`agg_ready`, `upd_ready`, `fill_valid`) now take the
synchronized reset one edge ahead of the logic behind them, which takes it
through one more flop (`pra_reset_stage`), so such a transfer reaches logic
that is not yet in reset and is cleared with the pipelines
([interface](doc/interface.rst), section "Resets"). Both blocks were laid
out again with SLVT synchronizer stages: the seven-lane grade
(`portolan_pra_876_rs`) on release 2.3's outline, pins and supply feed, and
the eight-lane derivative at the grade (`portolan_pra_l8_876`) on release
2.3's eight-lane outline. Their outputs equal release 2.3's in every cycle of
every comparison run. The [release notes](doc/release_2.6.rst) give the
figures. Both layouts were built and signed off with `--release` from
commit 6eb2970 (run 45), and CI passed on 9c93d90. Release 2.5 was built from commit f3eb20b
(run 42), and its two layouts are built at commit 8a660c2; the scripts of
its SLVT swap (`flow/vt_swap.tcl`, `g876/vt.mk`,
`signoff/portolan_pra_876_vt.toml`) stay in the tree, outside `make
release`, `make signoff` and CI, and run as at that commit. Release
2.4 was built from commit d84d314 (run 37), release 2.3 from e89ed7d (run
32), release 2.2 from 161dc63 (run 28), release 2.1 from 07ca5cb (run 23),
release 2.0 from 909d2a6 (run 20), release 1.1 from 4300cb3 (run 18) and
release 1.0 from 977dacb (run 16), and `make` still builds those layouts
byte for byte.

Portolan-PRA is the split FIFO and pro-rata allocator of a futures matching
chip, one slice per product group. It holds the resting orders of one group
in on-chip SRAM and cuts each incoming aggressor into fills, level by level:
a top-order slice, a lead-market-maker share, a FIFO slice in time order and
a pro-rata remainder, with the leftover swept FIFO. Each block is built flat
in ASAP7 at 805.66 MHz, the seven-lane block also at 876.56 MHz, and signed
off at the aged slow corner and the unaged fast corner. `portolan_pra` has seven allocation lanes, nine SRAM macros and
896 orders; `portolan_pra_l8` has eight lanes, ten macros and 1,024 orders,
for a product group with a deeper book, on an outline of its own. Both check
every row that a pass reads against the row sum in its header (ECO 1,
[doc/eco_1.rst](doc/eco_1.rst)), and both keep the same ports, protocols,
registers and pin edges, so one chip can carry slices of both kinds. The
derivative gates the clocks of registers that cannot change and of the row
pipe's idle stages (release 2.1). Release 2.2 added 656 and 784 spare cells
in 41 and 49 clusters, every cell within 20 um of a full cluster, and M6
straps over the seven-lane block's north macro row. ECO 2
([doc/eco_2.rst](doc/eco_2.rst)) takes 47 and 46 of those spares, its
`HALT` flop among them, and changes the wiring of 95 and 92 nets.

![portolan_pra_l8 at 876.56 MHz, release 2.6, routed: the ten macros, signal wire on M1 to M7, and the notch in the north-east](doc/portolan_pra_l8_876.png)

## Targets and results

### portolan_pra at 876.56 MHz (release 2.6)

The figures come from run 43 (`make g876rs_layout`, `make g876rs_signoff_run`,
`make g876rs_peak_signoff`, `make reset_tb_runs`, `make g876rs_compare`),
unless another run is named; run 45, `make release` in a fresh clone of
commit 6eb2970 with an empty build folder and an empty `HOME`, rebuilt the
same DEF and signed it off with `--release` with the same figures.

| target | limit | measured (run 43) | from |
|---|---|---|---|
| release 2.3's function, registers and ports | as specified | met in every run, the halt run with its sweep after an APB reset among them | sign-off `bench` |
| no transfer into logic in reset | none, at any edge of a reset | none: offers swept over the cycle of the fall at both periods, and the listed resets, crossing and random runs watched; the unmended RTL fails | `make reset_tb_runs`, `make reset_tb_fails`, own check |
| the block against release 2.3 at the ports | the same outputs | every output equal in every cycle of all 13 runs | `make g876rs_compare`, own check |
| netlist equal to the RTL | equal | equal | sign-off `equiv`, `rtl` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1140.8 ps | +27.0 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.9 ps | sign-off `slack` |
| data transition | ≤ 80 ps | 77.9 ps worst | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 43.5 ps (SS), 35.1 ps (FF) | own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.40% | own check |
| SLVT cells | ≤ 35% | 9.9% | own check |
| every synchronizer stage on SLVT | 10 of 10 | 10 of 10 | `make g876rs_sync_stages`, own check |
| port budgets, derates, uncertainty | as specified, in ns | met | sign-off `sdc`, `clocks` |
| clock mean arrival at SS | ≤ 0.210 ns | 0.194 ns (release 2.3: 0.190) | sign-off `goals` |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.28%, VSS 1.03% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.84%, VSS 1.52% (estimate) | sign-off `ir`, `portolan_pra_876_rs_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, release 2.3's outline | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order and outline of release 2.3 | kept | kept | sign-off `frozen` |
| size | about 50,000 instances | 52,528 cells at synthesis, 60,977 placed | sign-off `size`, `placement` |
| spares: every standard cell within 20 um of a full cluster | all | 42 full clusters, worst cell 19.14 um | own check |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, every window that holds shapes | no judged marker | 0 judged markers in 127 of the 224 squares that hold shapes, 4 draws; 97 squares not drawn (missed) | sign-off `drc`, run 44 |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 96.7%, 80.0% | sign-off `mutants` |
| coverage, lines and branches | ≥ 90% | 99.8%, 99.5% | sign-off `coverage` |
| faults: the two row-sum mutants of release 1.0 planted in the block's RTL | caught | caught | sign-off `faults` |
| synchronizer MTBF, chip of 12, 0 C to 100 C | ≥ 1,000 × ten years | 1.9e25 × at 100 C, 3.4e34 × at 0 C (run 45) | `make mtbf_releases`, own check |
| scan shift through every chain | all | 8 chains | own check |
| four-state: no control output unknown, after reset and with traffic | none | none | own checks |
| upset run at the grade's period | passes | passes | own check |

Reported without a bound, against release 2.4: power 50.60 mW on the
sustained workload (50.29 mW) and 69.73 mW at the busiest stretch
(69.33 mW); leakage 1.30 mW at sign-off's corner (1.31 mW); clock latency
194.2 ps and skew 24.7 ps (194.4 ps and 23.6 ps); hold +6.9 ps (+6.8 ps; +4.7
ps after release 2.5's swap).

### portolan_pra_l8 at 876.56 MHz (release 2.6)

The figures come from run 43 (`make l8g_layout`, `make l8g_signoff_run`,
`make l8g_peak_signoff`, `make reset_tb_runs`, `make l8g_compare`), unless
another run is named; run 45 rebuilt the same DEF in the same fresh clone
and signed it off with `--release` with the same figures.

| target | limit | measured (run 43) | from |
|---|---|---|---|
| release 2.3's eight-lane function, registers and ports | as specified | met in every run, the halt run with its sweep after an APB reset among them | sign-off `bench` |
| no transfer into logic in reset | none, at any edge of a reset | none: offers swept over the cycle of the fall at both periods, and the listed resets, crossing and random runs watched; the unmended RTL fails | `make reset_tb_runs`, `make reset_tb_fails`, own check |
| the block against release 2.3's eight-lane RTL at the ports | the same outputs | every output equal in every cycle of all 13 runs | `make l8g_compare`, own check |
| netlist equal to the RTL | equal | equal | sign-off `equiv`, `rtl` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1140.8 ps | +21.1 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.1 ps | sign-off `slack` |
| data transition | ≤ 80 ps | 72.3 ps worst | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 45.7 ps (SS), 39.6 ps (FF) | own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.99% | own check |
| SLVT cells | ≤ 35% | 11.2% | own check |
| every synchronizer stage on SLVT | 10 of 10 | 10 of 10 | `make l8g_sync_stages`, own check |
| port budgets, derates, uncertainty | as specified, in ns | met | sign-off `sdc`, `clocks` |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.03%, VSS 0.74% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.54%, VSS 0.88% (estimate; run 45) | sign-off `ir`, `portolan_pra_l8_876_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, release 2.3's eight-lane outline | ≤ 28,500 um² | 27,776.6 um² (204.12 × 136.08 um box) | sign-off `goals`, `placement` |
| power on the sustained workload | ≤ 47.60 mW | 47.511 mW (estimate) | sign-off `power`, `goals` |
| clock mean arrival at SS, near release 2.3's 0.202 ns | ≤ 0.222 ns (goal) | 0.204 ns | sign-off `goals` |
| ports, pins, pin order and outline of release 2.3 | kept | kept | sign-off `frozen` |
| cells | ≤ 115,000 | 57,983 at synthesis, 68,464 placed | sign-off `size`, `placement` |
| synchronizer MTBF, chip of 12, 0 C to 100 C | ≥ 1,000 × ten years | 3.6e20 × at 100 C, 1.3e30 × at 0 C (run 45) | `make mtbf_releases`, own check |
| spares: every standard cell within 20 um of a full cluster | all | 48 full clusters, worst cell 19.44 um | own check |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, every window that holds shapes | no judged marker | 0 judged markers in sign-off's own draw of 59 of 294 windows (runs 43 and 45); no further draw ended (missed) | sign-off `drc`, run 44 |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 96.7%, 80.0% | sign-off `mutants` |
| coverage, lines and branches | ≥ 90% | 99.5%, 99.0% | sign-off `coverage` |
| scan shift through every chain | all | 8 chains | own check |
| four-state: no control output unknown, after reset and with traffic | none | none | own checks |

Reported without a bound, against release 2.5's eight-lane layout: power
74.13 mW at the busiest stretch (run 45) (73.69 mW); leakage 1.49 mW at
sign-off's corner (1.470 mW); 57,983 cells at synthesis (58,467) and 68,464
placed (68,947); clock latency 203.6 ps and skew 37.6 ps (205.3 ps and 44.0
ps); hold +7.1 ps (+6.7 ps).


### portolan_pra_l8 at 876.56 MHz (release 2.5, built at commit 8a660c2)

The figures come from run 39 (`make l8g_layout`, `make l8g_signoff_run`,
`make l8g_peak_signoff`, `make mtbf_releases`), unless another run is named;
run 42, `make release` in a fresh clone of commit f3eb20b with an empty build
folder and an empty `HOME`, rebuilt the same DEF and signed it off with
`--release` with the same figures.

| target | limit | measured (run 39) | from |
|---|---|---|---|
| release 2.3's eight-lane function, RTL and registers | as specified | met in every run, the halt run with its sweep after an APB reset among them | sign-off `bench` |
| the grade against release 2.3's eight-lane RTL at the ports | the same outputs | every output equal in every cycle of all 13 runs | `make l8g_compare`, own check |
| netlist equal to the RTL | equal | equal | sign-off `equiv`, `rtl` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1140.8 ps | +21.9 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.7 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 47.1 ps (SS), 40.5 ps (FF) | own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.81% | own check |
| SLVT cells | ≤ 35% | 10.0% | own check |
| port budgets, derates, uncertainty | as specified, in ns | met | sign-off `sdc`, `clocks` |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.02%, VSS 0.58% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.51%, VSS 0.87% (estimate) | sign-off `ir`, `portolan_pra_l8_876_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, release 2.3's eight-lane outline | ≤ 28,500 um² | 27,776.6 um² (204.12 × 136.08 um box) | sign-off `goals`, `placement` |
| power on the sustained workload | ≤ 47.60 mW | 47.485 mW (estimate) | sign-off `power`, `goals` |
| clock mean arrival at SS, near release 2.3's 0.202 ns | ≤ 0.222 ns (goal) | 0.205 ns | sign-off `goals` |
| ports, pins, pin order and outline of release 2.3 | kept | kept | sign-off `frozen` |
| cells | ≤ 115,000 | 58,467 at synthesis, 68,947 placed | sign-off `size`, `placement` |
| synchronizer MTBF, chip of 12, 0 C to 100 C | ≥ 1,000 × ten years | 5.6e20 × at 100 C, 1.9e30 × at 0 C | `make mtbf`, own check |
| every synchronizer stage on SLVT | 10 of 10 | 10 of 10 | `make l8g_sync_stages`, own check |
| spares: every standard cell within 20 um of a full cluster | all | 53 full clusters, worst cell 19.79 um | own check |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, every window that holds shapes | no judged marker | 0 judged markers in 243 of the 246 squares that hold shapes, 24 draws; 3 edge squares not drawn | sign-off `drc`, run 41 |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 96.7%, 80.0% | sign-off `mutants` |
| scan shift through every chain | all | 8 chains | own check |
| four-state: no control output unknown, after reset and with traffic | none | none | own checks |

Reported without a bound, against release 2.3's eight-lane block: power
73.69 mW at the busiest stretch; leakage 1.470 mW at sign-off's corner
(1.469 mW); SLVT 10.0% (9.8%); 58,467 cells at synthesis (57,589) and
68,947 placed (67,496); clock latency 205.3 ps and skew 44.0 ps (201.7 ps and
33.1 ps); hold +6.7 ps (+7.5 ps); first fill 22 cycles (22).

### portolan_pra at 876.56 MHz with SLVT synchronizer stages (release 2.5, built at commit 8a660c2)

Run 40 (`make g876vt_layout`, `make g876vt_signoff_run`), and run 42 with
`--release` from a fresh clone, sign off release 2.4's layout with the ten stage flops swapped to SLVT in place: SIGNOFF PASS
with the DEF equal to release 2.4's but for ten masters, no cell added or
moved and no net rerouted (sign-off `frozen` over every metal and via
layer), and the GDS changed on the SLVT layer alone (`make
g876vt_mask_list`). Every figure of the release 2.4 table below holds on it
but hold, which falls from +6.8 to +4.7 ps on a scan hop into the APB reset
synchronizer's second stage; the chip of twelve slices keeps 1.5e26 times
its ten-year duty at 100 C and 1.4e36 at 0 C (release 2.4: 337 and 8.4e-5).

### portolan_pra at 876.56 MHz (release 2.4)

Every figure of this table comes from run 37, `make release` in a fresh clone
of commit d84d314 with an empty build folder and an empty `HOME`, whose
grade layout equals run 34's byte for byte, unless another run is named.

| target | limit | measured (run 37) | from |
|---|---|---|---|
| release 2.3's function, RTL and registers (`REVISION` 2, `CONTROL` with `HALT`) | as specified | met in every run, the halt run with its sweep after an APB reset among them | sign-off `bench` (bench patches of ECO 2 and of the grade) |
| the grade against release 2.3 at the ports | the same fills in the same order, the same register reads | every output equal in every cycle of all 13 runs (cycle-exact, no latency difference) | `make g876_compare`, own check |
| netlist equal to the RTL | equal | equal | sign-off `equiv`, `rtl` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1140.8 ps | +28.2 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.8 ps | sign-off `slack` |
| data transition | ≤ 80 ps | 74.0 ps worst | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 43.6 ps (SS), 30.5 ps (FF) | own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.61% | own check |
| SLVT cells | ≤ 35% | 10.5% | own check |
| port budgets, derates, uncertainty | as specified, in ns | met | sign-off `sdc`, `clocks` |
| clock mean arrival at SS | ≤ 0.210 ns | 0.194 ns (release 2.3: 0.190) | sign-off `goals` |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.27%, VSS 1.04% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.83%, VSS 1.52% (estimate) | sign-off `ir`, `portolan_pra_876_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, release 2.3's outline | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order and outline of release 2.3 | kept | kept | sign-off `frozen` |
| size | about 50,000 instances | 53,064 cells at synthesis, 61,640 placed | sign-off `size`, `placement` |
| spares: every standard cell within 20 um of a full cluster | all | 41 full clusters, worst cell 19.25 um | own check |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, every window that holds shapes | no judged marker | 0 judged markers in 192 of the 224 squares that hold shapes, 29 draws; 32 edge squares not drawn | sign-off `drc`, run 36 |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 96.7%, 80.0% | sign-off `mutants` |
| coverage, lines and branches | ≥ 90% | 99.8%, 99.5% | sign-off `coverage` |
| faults: the two row-sum mutants of release 1.0 planted in the grade's RTL | caught | caught | sign-off `faults` |
| scan shift through every chain | all | 8 chains, 82 spare flops off them | own check |
| four-state: no control output unknown, after reset and with traffic | none | none (RTL, and the netlist with traffic) | own checks |
| upset run at the grade's period | passes | passes | own check |

Reported without a bound, against release 2.3: power 50.29 mW on the
sustained workload (46.71 mW) and 69.33 mW at the busiest stretch (64.39 mW
at 805.66 MHz, run 28); leakage 1.31 mW at sign-off's corner and 2.188 mW hot, at SS 100 C (2.119 mW); clock latency
194.4 ps and skew 23.6 ps (190.2 ps and 20.1 ps); utilization 53.4% by
sign-off's count and 54.2% of the outline at synthesis (53.0%). The grade's
figures are the work tree's run 34 too, since the release build rebuilt the
same DEF. Release 2.4 stated its synchronizers' MTBF at 786 times the
ten-year duty for twelve slices at SS 100 C with the reset pins taken at 2 Hz;
at the interface's bound on a reset's toggles the same layout reads 337
times at 100 C and 8.4e-5 at 0 C (`make mtbf_releases`), which release 2.5's
SLVT stages cure.

### Release 2.3

Every figure comes from run 32, `make release` in a fresh clone of commit
e89ed7d with an empty build folder and an empty `HOME`, unless another run is
named. It rebuilt the 1.0 layout and ECO 1, release 2.0's derivative and the
recovered derivative, added the spares to both release 2.1 layouts, made
ECO 2 on both spare layouts, and signed off both ECO 2 layouts with the
release bars (`--release`), each with SIGNOFF PASS with every locked limit
and goal, and every own check passed on both. The final DEFs of releases 1.0
to 2.2 equal the released ones byte for byte. The DRC rows come from run 31,
further draws of sign-off's windows on the same layouts, and the busiest
stretch's from run 28 on release 2.2: it was not judged again on ECO 2,
whose power on the sustained workload is within 0.02 mW of release 2.2's. The
run records in [runs/](runs/README.rst) hold the report excerpts.

#### portolan_pra_l8 (eight lanes, release 2.3)

| target | limit | measured (run 32) | from |
|---|---|---|---|
| trading halt: `CONTROL` at 0x11C, `HALT` holds `agg_ready` low within its bounds, `REVISION` 2 | as specified | met in every run, and in the halt run | sign-off `bench` (ECO 2's bench patch) |
| netlist equal to the resynthesized ECO 2 RTL | equal | equal | sign-off `equiv`, `rtl` |
| power on the sustained workload | ≤ 48.86 mW | 43.75 mW (release 2.2: 43.76 mW) | sign-off `power`, `goals` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +21.7 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.5 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 43.4 ps (SS), 34.1 ps (FF) | `make release`, own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.9% | `make release`, own check |
| SLVT cells | ≤ 35% | 9.8% | `make release`, own check |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 0.93%, VSS 0.77% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.38%, VSS 0.91% on release 2.2 (estimate; run 28) | sign-off `ir`, `portolan_pra_l8_sp_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area | ≤ 28,500 um² | 27,776.6 um² (204.12 × 136.08 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order, outline and base layers of release 2.2; M5 to M9 and V4 to V8 unchanged | kept | kept | sign-off `frozen` |
| cells added, removed, moved or resized | 0 | 0 | sign-off `frozen`, `goals` |
| nets that the router moved | ≤ 150 | 92 | sign-off `frozen`, `goals` |
| masks changed | V1, M2, V2, M3, V3, M4 alone | those six; M1 and every other layer the same | `make release`, own check (mask list) |
| spares: used ones read a signal and drive a load, unused ones on their ties with open outputs | all | 46 used, 37 full clusters left | `make release`, own check |
| macro places and orientations of release 2.0 | kept | kept | `make release`, own check |
| size | ≤ 115,000 cells | 57,579 cells at synthesis, 67,496 placed | sign-off `size`, `placement` |
| port budgets, derates, uncertainty | as specified | met | sign-off `sdc`, `clocks` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, on every window that the change touches | no judged marker | 0 judged markers in all 40 such squares, 6 draws | sign-off `drc`, run 31 |
| opens and shorts, GDS against netlist | none | none | sign-off `lvs`, `routing` |
| mutants, all and control logic | ≥ 85%, ≥ 70% | 96.7%, 80.0% | sign-off `mutants` |
| coverage, lines and branches | ≥ 90% | 99.5%, 99.0% | sign-off `coverage` |
| scan shift through every chain | all | 8 chains (chain 6 one flop longer), 97 spare flops off them | `make release`, own check |
| upset run: counts as the model predicts | passes | passes | `make release`, own check |

Reported without a bound: clock latency 201.7 ps at the slow corner and skew
33.1 ps, as in release 2.2.

#### portolan_pra (seven lanes, release 2.3)

| target | limit | measured (run 32) | from |
|---|---|---|---|
| trading halt: `CONTROL` at 0x11C, `HALT` holds `agg_ready` low within its bounds, `REVISION` 2 | as specified | met in every run, and in the halt run | sign-off `bench` (ECO 2's bench patch) |
| netlist equal to the resynthesized ECO 2 RTL | equal | equal | sign-off `equiv`, `rtl` |
| setup at SS 0.63 V 100 C, aged, 37 ps uncertainty | slack ≥ 0 at 1241.2 ps | +21.0 ps | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +6.6 ps | sign-off `slack` |
| data transition | ≤ 80 ps | met | sign-off `electrical` |
| clock transition at every tree pin | ≤ 50 ps | 44.2 ps (SS), 36.0 ps (FF) | `make release`, own check |
| clock trunk on M6 and M7 | ≥ 95% | 98.1% | `make release`, own check |
| SLVT cells | ≤ 35% | 9.4% | `make release`, own check |
| static IR drop per rail, sustained workload | ≤ 2% | VDD 1.34%, VSS 0.76% (estimate) | sign-off `ir` |
| static IR drop per rail, busiest stretch | ≤ 2% | VDD 1.93%, VSS 1.12% on release 2.2 (estimate; run 28) | sign-off `ir`, `portolan_pra_sp_peak` |
| first fill after acceptance | ≤ 24 cycles | 22 where the first walked row gets an allocation; up to 40 + *N* otherwise (missed) | sign-off `goals`, `bench` |
| order slots per lane and cycle | ≥ 1.0 | 1.0 | sign-off `goals`, `bench` |
| die area, outline frozen with the RTL | ≤ 25,000 um² | 24,984.7 um² (193.59 × 129.06 um box) | sign-off `goals`, `placement` |
| ports, pins, pin order, outline and base layers of release 2.2; M5 to M9 and V4 to V8 unchanged | kept | kept | sign-off `frozen` |
| cells added, removed, moved or resized | 0 | 0 | sign-off `frozen`, `goals` |
| nets that the router moved | ≤ 150 | 95 | sign-off `frozen`, `goals` |
| masks changed | V1, M2, V2, M3, V3, M4 alone | those six; M1 and every other layer the same | `make release`, own check (mask list) |
| spares: used ones read a signal and drive a load, unused ones on their ties with open outputs | all | 47 used, 25 full clusters left | `make release`, own check |
| macro places and orientations of release 1.0 | kept | kept | `make release`, own check |
| size | about 50,000 instances | 51,609 cells at synthesis, 60,071 placed | sign-off `size`, `placement` |
| routing rules, router's check over the whole die | clean | 0 violations | sign-off `routing` |
| DRC, kit's deck, on every window that the change touches | no judged marker | 0 judged markers in all 46 such squares, 6 draws | sign-off `drc`, run 31 |
| faults: the two row-sum mutants of release 1.0 planted in ECO 2's RTL | caught | caught | sign-off `faults` |
| scan shift through every chain | all | 8 chains (chain 6 one flop longer), 81 spare flops off them | `make release`, own check |
| upset run: counts as the model predicts | passes | passes | `make release`, own check |

Reported without a bound: power 46.71 mW on the sustained workload (release
2.2: 46.73 mW); clock latency 190.2 ps at the slow corner and skew 20.1 ps,
as in release 2.2.

The IR and power figures are estimates, because the macros have typical-only
views and their power is the Liberty figure plus 3 mW each. Each drop holds
at the one phase of the bump lattice that sign-off judges for that block,
which the chip must keep for every slice of it
([portolan_pra](doc/bump_placement.rst),
[portolan_pra_l8](doc/bump_placement_l8.rst)). Timing through the macros
rests on the same typical-only views, derated by 10% beyond the cells. The
kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
cells' pins and extracts no device, and it has no antenna rules. The
[release notes of 2.3](doc/release_2.3.rst) give the ECO 2 layouts against
release 2.2's, and those of [2.2](doc/release_2.2.rst), [2.1](doc/release_2.1.rst)
and [1.1](doc/release_1.1.rst) the earlier steps.

## Hand-off

`make g876vt_handoff` and `make l8g_handoff` build the views of release
2.5's two slices into `build/g876_vt/handoff/` and `build/l8_876/handoff/`,
each from its final layout and the sign-off run that judged it, under the
same file names as before: the swapped seven-lane slice with release 2.4's
spare list and the mask list of the swap (SLVT alone), the eight-lane slice
with its own spare list. `make l8g_handoff` then loads both into the small
chip at 1,140.8 ps, where every pin of each binds at both corners. The
integration notes' section "Release 2.5" gives what they change for the chip.

`make g876_handoff` builds the grade's views into `build/g876/handoff/`
from its final layout and the sign-off run that judged it: the same views
under the same file names as release 2.3's (no mask list, since every
mask is new), its timing views written from the grade's constraints, and
loads the slice into the small chip at 1,140.8 ps, where all 597 signal pins
bind at both corners. The integration notes' section "Release 2.4" gives
what the grade changes for the chip.

`make eco2_handoff` and `make l8eco2_handoff` build the views of both ECO 2
layouts into `build/eco2/handoff/` and `build/l8_eco2/handoff/`, each from
its final layout and the sign-off run that judged it: the routed database
(ODB, DEF), the GDS, an abstract whose outline is an L and which leaves the
notch free, Liberty and SPEF at the slow and fast corners, the netlist, a
standalone flat SDC for each mode and corner, the macro power figures, the
trunk-layer report, the scan chains, the spare list (each spare's instance,
cell, place, cluster and tie, a used spare marked with the gate of the change
that it makes, and each cluster's nearest free-running clock leaves) and the
mask list against release 2.2's GDS. `make l8eco2_handoff` then loads both
blocks into one small chip, where every pin of each binds at both corners.
The integration notes, [doc/integration.rst](doc/integration.rst), say what
each view holds, what the block needs of the chip and, in sections "Release
2.2" and "Release 2.3", what the spare layouts and ECO 2 change for the chip:
the halt as software uses it, the masks, spares, power at the average and
the busiest stretch, timing views, latency and scan, with outline, pins and
bump phase unchanged. `make sp_handoff` and `make l8sp_handoff` still build
release 2.2's views.

## Closed and open

Closed in release 2.6: no port takes a transfer while the logic behind it is
in reset. An aggressor or an update granted at the second `clk` edge after
`rst_n` falls is taken at the third by logic that is not yet in reset and is
cleared with the pipelines at the fourth, on both blocks; the bench's offer
run sweeps the fall over the cycle at both periods, its watch runs over the
listed resets, crossing and random runs, and the unmended RTL fails both
(`make reset_tb_runs`, `make reset_tb_fails`). The interface's `rst_n` row
gives the windows in the words of section "Trading halt", and ten other
statements of the interface and this README were made true and complete.
Both blocks sign off with every locked limit and goal on new layouts, with
their outputs equal to release 2.3's in every cycle of every comparison run
(review rows L1 to L15).

Closed in release 2.5: the eight-lane derivative signs off at the grade with
every locked limit and goal, on release 2.3's outline, pins and supply feed,
with the recovery's power kept under 47.60 mW, its ports equal to release
2.3's eight-lane RTL in every cycle of every run, and its own checks passing.
The synchronizer stages of both grades are SLVT, and a chip of twelve slices
of either kind keeps at least 1.5e26 (seven lanes) and 5.6e20 (eight lanes)
times its ten-year duty from 0 C to 100 C. The seven-lane grade's swap
changes the SLVT mask alone and signs off with every cell, wire, via and fill
shape of release 2.4 kept. The reset synchronizers are now judged at the
interface's bound on a reset's toggles, not at an assumed 2 Hz (review rows
K1 to K9).

Closed in release 2.4: the grade signs off with every locked limit and goal
and the release bars, its own checks pass, its ports equal release 2.3's in
every cycle of every run, and its drop at the busiest stretch holds on the
chip's bumps. The bench now checks the halt's bound right after an APB reset,
and a run writes `CONTROL` within the first two `apb_clk` edges after
`apb_rst_n` rises, in a bench patch of its own (`g876/halt_tb.patch`); that
run showed the interface's first wording of the bound to be wrong for a
setup phase at the first edge, and the interface now counts it from the
third edge, as release 2.3 behaves. A four-state run with traffic sees an
unknown `HALT` on the grade's netlist and on both ECO 2 netlists (design
review H2, H5).

Closed in release 2.3: both ECO 2 layouts sign off with every locked limit
and goal and the release bars, `frozen` included, with no cell of release
2.2 added, removed, moved or resized; the mask list shows only V1, M2, V2,
M3, V3 and M4 changed; the own checks pass on both; every DRC square that the
change touches was drawn with no judged marker; and the layouts of releases
1.0 to 2.2 are rebuilt byte for byte.

Open, with each reason and record in the release notes of
[2.6](doc/release_2.6.rst), [2.5](doc/release_2.5.rst), [2.4](doc/release_2.4.rst), [2.3](doc/release_2.3.rst),
[2.2](doc/release_2.2.rst), [2.1](doc/release_2.1.rst),
[2.0](doc/release_2.0.rst), [1.1](doc/release_1.1.rst) and
[1.0](doc/release_1.0.rst):

- DRC of release 2.6's layouts is incomplete: sign-off's further draws
  reached 127 of the seven-lane layout's 224 squares that hold shapes in 4
  runs, and none ended on the eight-lane layout beyond sign-off's own draw,
  each with no judged marker; the draws were stopped for the release build
  (run 44). Release 2.5's eight-lane tables (run 41) describe its older
  routing.
- Releases 1.0 to 2.5 keep the lost transfer: an operation taken at the
  third edge after `rst_n` falls is cleared by the reset with nothing at the
  ports to say so (interface, section "Resets").
- No test requires that no handshake completes at the third edge after
  the fall, which the reported case asked for: a grant made at the second edge cannot be
  withheld without reading the synchronizer's first stage, so the mended
  blocks take such a transfer at the third edge into logic that is not yet
  in reset, and the bench checks instead that no transfer is taken, and no
  ready is high, at an edge at which the unit behind the port is in reset.
- The watched resets run reaches the mid-traffic case (a grant at the second
  edge after a fall) on the seven-lane block only at 1,140.8 ps; the offer
  run covers the case on both blocks at both periods (run 43).
- At the third edge after the fall the fill buffer may still hand a beat to
  the fill port register, which is in reset then and drops it; the pipe is
  cleared at the next edge, so nothing of it reaches the port (review row
  L7).
- The eight-lane grade's power keeps 0.089 mW of its 47.60 mW goal, on
  estimated macro power, and its global route met the flow's bar only at a
  placement density of 0.60 (runs 39 and 43).
- Release 2.5's swap left the seven-lane slice's worst hold at +4.7 ps on a
  scan hop into the APB reset synchronizer's second stage (run 40); release
  2.6's layout has +6.9 ps. Flat timing of a chip with either was not run.
- The grade meets the halt's bound after an APB reset exactly in the worst
  phase of the synchronizer; a `clk` faster than 1.111 ns breaks it (review
  row J9). The bench runs the grade at 1.141 ns, since it rounds its half
  period to the picosecond.
- Sign-off's DRC draws reached 192 of the grade's 224 squares that hold
  shapes in 29 runs, with no judged marker; the 32 others lie on the die's
  edges, where the draw's weight is least, and were not drawn (run 36).
- Release 2.3's and 2.4's layouts keep their RVT synchronizer stages: a chip
  of twelve of their slices misses release 2.5's MTBF target of 1,000 times
  the ten-year duty at 60 C and below, and release 2.4's at 100 C too (337
  times), down to 8.4e-5 times at 0 C (integration notes, section "Release
  2.5"). Release 2.5's and 2.6's slices hold it at every temperature.
- The plan's RTL reserve was not needed, so its fixes are written down and
  not tested.
- Release 2.3's bench (`eco/eco2_tb.patch`, locked) keeps checking the halt
  without the case after an APB reset; the grade's bench patch adds it.
- The router's own marker count at the end of ECO 2's route session (622 and
  636) was not sorted into the session's artefacts and others; sign-off's
  routing check passes on both layouts.
- The DRC drew again only the squares that ECO 2 touches; the others keep
  release 2.2's shapes (the mask list) and record. Square 8:12 of release
  2.3's seven-lane block, which the change does not touch, was never drawn
  there (run 27); on the grade's layout it was drawn with no judged marker
  (run 36).
- At the busiest stretch the seven-lane block keeps 0.07 points of the 2%
  drop limit on VDD, on estimated macro power (release 2.2; not judged again
  on ECO 2, which adds one flop and rewires register-path nets). Dynamic
  supply noise is not judged, and no decap is placed, since the kit's decap
  cells have no Liberty view.
- The simulator and sign-off's simulator draw the bench's random values in
  different orders where one statement makes several draws (run 30), so the
  simulator follows sign-off's cycle schedule in three of the eleven runs
  only; the fix needs a change of the locked bench.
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
  which runs 27 and 31 took from, came from a copy of sign-off's draw made
  outside the project, which the project's rules do not allow; it was
  deleted and serves no figure.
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
  check against the resynthesized netlists is a proof.

## Using the repository

You need the machine's ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, OpenSTA, KLayout and the tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Every command runs from the repository's root, and `build/` may be a link to
a scratch folder.

| command | what it does |
|---|---|
| `make g876rs_layout`, `make g876rs_signoff_run`, `make g876rs_checks`, `make g876rs_peak_signoff`, `make g876rs_handoff`, `make g876rs_picture`, `make g876rs_power_report` | release 2.6's seven-lane block at the grade from release 2.4's sources with the reset stage to its GDS with the spares, its sign-off with the own checks, the busiest stretch, its views, its picture and its power breakdown |
| `make g876rs_compare`, `make g876rs_peak_window`, `make g876rs_sync_stages`, `make g876rs_ci_flow`, `make g876rs_early` | the seven-lane block against release 2.3 at the ports, its busiest stretch, the SLVT stage check, and its flow through global placement with the early sign-off |
| `make reset_tb_runs`, `make reset_tb_fails` | transfers offered across a core reset and the listed runs watched for a transfer into logic in reset, on both release 2.6 blocks at both periods, and the same runs on copies with the reset stage reversed, which must fail |
| `make l8g_layout`, `make l8g_signoff_run`, `make l8g_checks`, `make l8g_peak_signoff`, `make l8g_handoff`, `make l8g_picture`, `make l8g_ci_flow`, `make l8g_early` | the eight-lane derivative at the grade from release 2.3's eight-lane sources with the reset stage to its GDS with the spares, its sign-off with the own checks, the busiest stretch, its views loaded beside release 2.6's seven-lane slice, its picture, and its flow through global placement with the early sign-off |
| `make l8g_base_place`, `make l8g_base_global_route`, `make l8g_base_slack`, `make l8g_base_power`, `make l8g_peak_window` | the derivative grade's baseline (run 38), its slack by unit and the flow's power estimate, and its busiest stretch |
| `make l8g_compare`, `make l8g_compare_fails`, `make l8g_halt_runs`, `make l8g_halt_fails`, `make l8g_upset`, `make l8g_sync_stages`, `make l8g_sync_stages_fails`, `make sync_stage_vt_fails` | the derivative grade against release 2.3's eight-lane RTL at the ports, the halt patch's runs, the upset run, and the SLVT stage check, each with its bad case |
| `make g876vt_layout`, `make g876vt_signoff_run`, `make g876vt_checks`, `make g876vt_mask_list`, `make g876vt_mask_list_fails`, `make vt_swap_fails`, `make g876vt_stage_hold`, `make g876vt_handoff` | release 2.5's SLVT swap on release 2.4's layout, its sign-off with the own checks and the mask list, their bad cases, the stages' hold before and after, and its views; outside `make release`, `make signoff` and CI since release 2.6, and built at commit 8a660c2 |
| `make mtbf_releases`, `make mtbf_trial`, `make drc_windows_portolan_pra_l8_876`, `make drc_windows_portolan_pra_876_rs` | the synchronizers' MTBF over temperature on every layout of releases 2.3, 2.4 and 2.6, and sign-off's DRC over the draws of release 2.6's two layouts |
| `make g876_layout`, `make g876_signoff_run`, `make g876_checks`, `make g876_peak_signoff`, `make g876_handoff`, `make g876_power_report` | the 876.56 MHz grade from release 2.3's sources to its GDS with the spares, its sign-off with the own checks, the busiest stretch, its views, and its power breakdown with hot leakage |
| `make g876_base_place`, `make g876_base_derate_place`, `make g876_peak_window` | the grade's baselines (run 33), and its busiest stretch at the new period |
| `make g876_compare`, `make g876_compare_fails`, `make halt_tb_runs`, `make halt_tb_fails`, `make g876_xcheck_traffic`, `make eco2_xcheck_traffic_fails` | the grade against release 2.3 at the ports, the halt bench patch's runs at both periods, and the four-state run with traffic, each with its bad case |
| `make mtbf`, `make mtbf_fails`, `make drc_windows_portolan_pra_876` | the synchronizers' MTBF from the stage cells' characterization, and sign-off's DRC over the grade's draws |
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage groups, the lock, design and bench groups of ECO 1, of the derivative and of the recovered derivative, the lock and design groups of both spare layouts and of their busiest-stretch configurations, the lock, design and bench groups of both ECO 2 layouts (the halt run among them), the upset run of ECO 1 and of the recovered derivative, the latter's kill of the row-sum mutant that sign-off's bench leaves alive, the flow through global placement with its stage checks, equivalence of that netlist with the RTL, the early sign-off run, the floorplan check on a good and a bad design, the grade's lock, design and bench groups, its flow through global placement with the floorplan check and its early sign-off, the grade's port comparison and the halt patch's bad cases, the recovered derivative's port comparison and register equality with their bad cases, the spare stage on the placed 1.0 layout with the spare check and its bad cases, the ECO 2 mapping's and the mask list's bad cases, the busiest-stretch search with its bad cases, the eight-lane grade's lock, design and bench groups and its busiest-stretch configuration's lock and design groups, the eight-lane grade's port comparison and halt bad cases, the stage rewrite's bad case, release 2.6's seven-lane lock, design and bench groups and its busiest-stretch configuration's lock and design groups, the offer runs across a core reset with their bad cases, the seven-lane block's port comparison, and both release 2.6 blocks' flow through global placement with the floorplan check and the early sign-off. What needs a layout (the layouts, their sign-off and own checks, the mask lists and the MTBF) runs in `make signoff` and `make release` |
| `make synth` ... `make final` | the flow stage by stage (synthesis, floorplan, grid, stitch, placement, clock tree, routing, repair, fill, GDS) |
| `make release` | the release command of 2.6: rebuilds every layout of releases 1.0 to 2.4 and both of 2.6 from the RTL (the 1.0 layout, ECO 1, release 2.0's derivative, the recovered derivative, both spare layouts, both ECO 2 layouts, release 2.4's grade and release 2.6's seven- and eight-lane blocks), signs off release 2.6's two layouts with `--release` and runs the project's own checks on them, judges both busiest stretches, runs the offer runs with their bad cases and both port comparisons, runs the MTBF over temperature on every layout of releases 2.3, 2.4 and 2.6, and compares every kept DEF with `runs/released_defs.md5`; the layouts of releases 1.0 to 2.4 are signed off by their own release runs (37 and earlier) on the same DEFs |
| `make eco2_layout`, `make l8eco2_layout`, `make eco2_signoff_run`, `make l8eco2_signoff_run` | the ECO 2 layouts from release 2.2's (mapping, route, splice, finish), and their sign-off with the own checks and the mask list |
| `make eco2_checks`, `make eco2_mask_list`, `make eco2_map_fails`, `make eco2_xcheck_netlist_fails` (and `l8eco2_checks`, `l8eco2_mask_list` for the derivative) | the own checks on an ECO 2 layout, its mask list against release 2.2's GDS, and the bad cases of the mapping and of the netlist's four-state check |
| `make eco2_handoff`, `make l8eco2_handoff`, `make eco2_pictures` | the views of both ECO 2 layouts with their spare and mask lists, loaded side by side into a small chip; the pictures of both layouts |
| `make drc_windows_portolan_pra_eco2`, `make drc_windows_portolan_pra_l8_eco2`, `make drc_eco2_seeds`, `make drc_eco2_windows` | sign-off's DRC on ECO 2's draws, the choice of those draws from release 2.2's, and the comparison of every square that the change touches |
| `make sp_layout`, `make l8sp_layout`, `make sp_signoff_run`, `make l8sp_signoff_run`, `make peak_signoff` | the spare layouts, their sign-off with the own checks, and the busiest-stretch runs |
| `make sp_checks`, `make sp_check_spares`, `make sp_check_spares_fails`, `make sp_scan_spare_fails` (and `l8sp_` for the derivative) | the own checks on a spare layout, the spare check, and their bad cases |
| `make peak_window`, `make peak_window_fails` | the busiest stretch of order-bank reads over the bench's runs, and its bad cases |
| `make sp_handoff`, `make l8sp_handoff` | the views of both spare layouts with their spare lists, read back and loaded side by side into a small chip |
| `make signoff` | every layout from the RTL: the 1.0 layout, ECO 1, both derivatives, both spare layouts, both ECO 2 layouts, the grade and release 2.6's two blocks signed off, with the own checks, the busiest-stretch runs, the halt patch's runs, the offer runs and the MTBF over temperature |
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

- [doc/speed_grade_876.rst](doc/speed_grade_876.rst): the 876.56 MHz grade's
  plan: where the cycle goes, the fixes in the order tried, tree, hold, grid,
  the halt's bounds at the new clock, the synchronizers over temperature and
  the eight-lane derivative at the grade.
- [doc/release_2.6.rst](doc/release_2.6.rst),
  [doc/release_2.5.rst](doc/release_2.5.rst),
  [doc/release_2.4.rst](doc/release_2.4.rst),
  [doc/release_2.3.rst](doc/release_2.3.rst),
  [doc/release_2.2.rst](doc/release_2.2.rst),
  [doc/release_2.1.rst](doc/release_2.1.rst),
  [doc/release_2.0.rst](doc/release_2.0.rst),
  [doc/release_1.1.rst](doc/release_1.1.rst) and
  [doc/release_1.0.rst](doc/release_1.0.rst): the releases, their commits,
  targets, hand-off views and open items.
- [doc/eco_1.rst](doc/eco_1.rst): the row-sum check, how the ECO is derived
  from the patched RTL and applied to the routed 1.0 layout, and its tests.
- [doc/eco_2.rst](doc/eco_2.rst): the trading halt, its gate-level change on
  the spares, the mapping, the route of the changed nets on M2 to M4, the
  masks and its sign-off.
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
