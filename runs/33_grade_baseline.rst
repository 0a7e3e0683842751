Run 33: baseline of the 876.56 MHz grade
========================================

This run takes release 2.3's RTL as it stands (ECO 1 and ECO 2 written in,
``REVISION`` 2) through synthesis and layout at the grade's clock, 1,140.8 ps,
on release 2.3's floorplan (die height kept at 129.06 um), with scan flops,
clock gates, the aged derates and the uncertainties in. The flow's scripts and
settings are release 2.3's; only the constraints differ
(``constraints/portolan_pra_876.sdc``). Two baselines were run::

    make g876_base_place            # run 33a, build/g876/base
    make g876_base_derate_place     # run 33b, build/g876/base_derate

Run 33b gives synthesis the slow corner's late derate (``SYNTH_DERATE`` of
0.113). Both were then taken on through the tree and global route with the
same variables (``make global_route`` with each baseline's variables, as
``g876/grade.mk`` sets them). Each took about a minute to placement and half
a minute more to global route on eight threads.

Figures
-------

Setup at placement is timed with ideal clocks, and from the tree on with
propagated clocks. Hold is at the fast corner. All are the flow's own
figures.

=======================  ==============  ==============  ==============
figure                   release 2.3     run 33a         run 33b
                         (1.2412 ns)
=======================  ==============  ==============  ==============
cells at synthesis       51,618          51,867          53,073
synthesis estimate       met, +1 ps      met, +4 ps      met, +6 ps
setup at placement       −104.6 ps       −131.0 ps       +19.8 ps
TNS at placement         −4,694.5 ps     −4,299.2 ps     0
setup after the tree     +22.6 ps        +21.3 ps        +20.3 ps
setup at global route    +14.9 ps        +20.8 ps        +14.2 ps
hold at global route     +5.2 ps         +5.1 ps         +5.1 ps
cells at global route    not kept        59,685          61,157
SLVT at global route     not kept        12.6%           10.5%
placed area              not kept        12,174 um²      11,937 um²
=======================  ==============  ==============  ==============

Release 2.3's column is release 1.0's layout (``build/pnr``), whose flow
release 2.3 keeps, at 805.66 MHz.

The failing classes
-------------------

Run 33a's placement fails in 24 classes, a class being the group of start
registers and end registers of a failing path (``3_3_place.failing.tsv``).
The worst of each group:

=================================================  =========  =========  ====
class (end, from start)                            worst      TNS        ends
=================================================  =========  =========  ====
write-back row sum, from the row's allocations     −131.0     −375.4     4
planner pro-rata numerator, from the LMM slice     −123.4     −256.5     5
prefix sums of ordinary shares, from lane 0        −121.9     −444.5     9
planner FIFO percent product, from the top slice   −119.4     −640.0     8
planner LMM percent product, from the top slice    −95.1      −479.9     7
clip pro-rata share, from the used budget          −90.4      −1,179.1   31
prefix sums of LMM shares, from lane 1             −90.2      −277.5     5
lane 0 multiply, from the row mask                 −67.7      −119.9     4
write-back LMM row sum                             −58.2      −136.8     3
lane multiplies, from the bank quantity (5)        −41.0      −60.7      3
remaining quantity (one cycle)                     −39.8      −39.8      1
clip allocation, from the common budget            −36.7      −62.6      2
write-back header word                             −30.6      −55.5      3
lane 0 multiply, from the top slice                −30.1      −40.3      2
clip held fills and cap (2)                        −15.6      −24.0      5
divider first stage, from the pro-rata divisor     −8.2       −8.2       1
LMM ratio, from the divider's last stage           −2.4       −2.4       1
=================================================  =========  =========  ====

Rows with a count in parentheses gather that many classes of the same
kind. Every path is logic: 870 to 1,095 ps of cells over 12 to 165 um of
distance, with 25 to 73 ps of wire. The prefix sum's path is typical: after
the carry-save levels, its carry network is a chain of 14 majority cells.
Synthesis built it that way because its estimate of the layout takes no
``set_timing_derate`` from the constraints (its figures print ``derate 0``),
so it timed the slow corner about 11% short and met the clock with 4 ps to
spare on a netlist that misses by 131 ps once the 1.113 late derate is on.

Run 33b gives synthesis the derate (``set_layout_estimate -figures {derate
0.113}``, in the synthesis script where the build sets ``SYNTH_DERATE``).
The same RTL then places with every class met, for 1,206 more cells (2.3%)
and 77 um² more area at synthesis. After the tree and repair both runs meet
the clock, 33a with more SLVT cells and 33b with less slack at global route.
Release 2.3's flow itself reaches the tree 104.6 ps short at 805.66 MHz and
closes there, since placement repairs by sizes alone (run 06) and the full
repair runs after the tree.

What the baseline decided
-------------------------

- No RTL change is needed to meet the clock: both baselines meet it after
  the tree with release 2.3's RTL. The RTL precomputations of the plan
  ("Speed grade 876.56 MHz", in the documents) stay in reserve.
- The grade keeps the synthesis derate (run 33b): fewer SLVT cells, less
  placed area, and no failing class before the tree, at the cost of 54.2%
  utilization at synthesis on the kept outline (53.7% in run 33a), which
  the floorplan check now judges on the netlist that fixed the outline.
- Run 34 takes run 33b's netlist through the whole flow.

Not checked here: the baselines were not routed or signed off, and their
hold figures are the flow's estimate.
