Run 13: clock slew on sign-off's extraction
===========================================

This record was taken on the six-lane layout of run 11, whose routing stages
were run again from its tree stage with the new clock sizing. Its last
section applies the finding to the seven-lane layout of run 13.

Run 11 closed the clock slew check with 1.4 ps in hand at the slow corner,
while the flow's own extraction of the same layout put 147 tree pins over the
50 ps limit. The gap comes from the trunk, which routes on M6 and M7 under the
rule ``clock_trunk`` at 0.16 um width and 0.072 um spacing. Sign-off's
extraction runs OpenROAD's OpenRCX with the platform's ``rcx_patterns.rules``,
cut resistances of 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5 and 8.2 ohm on
V6 and V7, and one model that serves every corner. The rules hold one width
for each layer, 0.032 um on M6 and M7, and the extractor prices every wire
with those tables. The flow's extraction and its estimates on global routes
price the drawn width.

``clknet_0__010027_`` shows the difference. One ``BUFx12`` drives four leaf
buffers over 91.27 um of M6 and 41.15 um of M7, all at 0.16 um, with 43 vias
and 0.19 um of narrow wire at the pins. The kit's figures per micron are:

======================================  ==============  ==============
figure                                  M6              M7
======================================  ==============  ==============
rules, 0.032 um wire                    11.88 ohm/um    12.51 ohm/um
layer setting, 0.032 um wire            11.86 ohm/um    12.53 ohm/um
0.16 um wire, scaled by width           2.38 ohm/um     2.50 ohm/um
layer setting, capacitance              0.176 fF/um     0.147 fF/um
======================================  ==============  ==============

The technology LEF gives no resistance or capacitance, only the legal widths.
Against those figures, each reading of the net gives:

=========================  ===========  ==========  =========  ==========
reading                    C (fF)       C per um    R (ohm)    SS slew at
                                                               far pin
=========================  ===========  ==========  =========  ==========
flow's extraction          34.95        0.264       847        49.4 ps
sign-off's extraction      18.24        0.138       2,179      41.9 ps
estimate, global routes    32.28        0.243       908        46.8 ps
same, rule removed         18.39        0.139       2,134      40.2 ps
=========================  ===========  ==========  =========  ==========

Sign-off's resistor for the straight 41.98 um run on M6 is 500.65 ohm, which
is 11.93 ohm/um, the minimum-width figure. Taken from the 2,179 ohm, the
524 ohm of the 43 vias leaves 12.5 ohm/um of wire, and the same deduction from
the flow's 847 ohm leaves 2.4 ohm/um. The flow's extraction is the right one in
kind for a 0.16 um wire, because resistance falls with width and the plate
capacitance grows with it. Sign-off reads the trunk as a minimum-width wire at
the rule's spacing, with five times its resistance and about half its
capacitance. On buffer-driven trunk nets the capacitance weighs more, so
sign-off reads their slew faster, by 4.5 ps on average and 15.9 ps on
``_010235_``. Leaf nets carry no rule, and there the flow's extraction reads
1.0 ps slower on average and 3.2 ps at most.

The clock slew check is judged on sign-off's extraction, so the tree is built
to sign-off's reading. At clock tree synthesis the estimate prices the trunk by
the layer settings at minimum width, which matches sign-off (19.2 fF and
1,909 ohm on the net above). On global routes it prices the drawn width. At
the worst pin of each of run 11's 1,272 clock nets, that estimate read 2.4 ps
above sign-off on trunk nets and 1.5 ps above on leaf nets on average, and at
most 1.2 and 1.4 ps below. Taking the rule off the estimate reproduced sign-off's R and C on long
trunks, but read up to 4.7 ps below sign-off, because global routes miss the
detailed route's extra load on shorter trunks (``clknet_4_0__f_clk``: 12.5 fF
estimated, 15.4 fF at sign-off). The drawn-width estimate is therefore kept.

The 48.6 ps came from the aim, not from the estimate. The tree repair on global
routes aims at the flops' clock pins alone, and it shrank buffers that drive
ten clock gates each (``clkbuf_leaf_55_clk`` from ``BUFx10`` to ``BUFx6f``, at
49.7 ps on the estimate). The sizing that followed acted only above 50 ps.
``flow/global_route.tcl`` now sizes up every clock buffer that drives a pin over
45 ps on the estimate, until its pins are at 45 ps or under, and checks the
nets again until none changes. The aim is 47 ps, which keeps 3 ps of the
limit in hand, less the 1.4 ps largest shortfall above, rounded down. On run 11's tree stage this sized
up 42 buffers, 35 of them from ``BUFx6f`` to ``BUFx8``, and
``clkbuf_leaf_66_clk`` again to ``BUFx16f`` as in run 11. A second pass
changed nothing:

::

    global route: pass 1, clkbuf_leaf_55_clk from BUFx6f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, clock pins at 42.0 ps
    global route: pass 1, clkbuf_0__010027_ from BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, clock pins at 40.3 ps
    global route: 42 clock buffers sized up

The check on a sign-off extraction of the routed result (``--only
parasitics``), before and after:

::

    check_clock_slew SS func: RESULT pins 11748 worst 48.6 at clockgate$_143/CLK over 0
    check_clock_slew SS func: RESULT pins 11748 worst 45.9 at clockgate$_178/CLK over 0

On the rerouted layout the estimate again read no clock net's worst pin more
than 1.42 ps below sign-off.

=======================================  ===========  ===========
figure                                   run 11       rerouted
=======================================  ===========  ===========
clock slew, slow corner, both modes      48.6 ps      45.9 ps
tree pins over 47 ps, slow corner        92           0
clock slew, fast corner, both modes      33.9 ps      32.8 ps
tree pins over 50 ps, flow's extraction  147          15
clock buffers sized on global routes     1            42
setup slack, flow, after routing         +24.9 ps     +14.3 ps
hold slack, flow, after routing          +5.1 ps      +4.3 ps
setup slack, sign-off (``slack``)        +34.7 ps     +27.1 ps
hold slack, sign-off (``slack``)         +3.8 ps      +4.2 ps
trunk wire on M6 and M7                  97.88%       97.85%
router markers after the repair stage    0            0
design area                              11,184 um²   11,186 um²
=======================================  ===========  ===========

The rerouted layout's worst setup path had 71.7 ps of slack in run 11, and the clock
latencies at its registers moved by less than 1 ps. Its data path lost the
time, because the repair on global routes sized it differently once the tree
had changed.

Only the ``parasitics`` and ``slack`` checks of sign-off ran on the rerouted
layout, which was routed from run 11's tree stage with the committed global
routing script and the new sizing. The whole sign-off is not run. Neither
extraction was compared with a field solver, so the trunk's true capacitance
is unknown. If it lies near the flow's reading, the silicon trunk slews are
slower than the check reports, and 15 tree pins are over 50 ps on that reading
(worst 52.3 ps at ``clkbuf_leaf_3__010235_/A``).

The trunk at minimum width
--------------------------

On the seven-lane layout of run 13, with the 45 ps aim and the 0.16 um trunk,
the two extractions disagreed the same way, and the flow's reading failed the
limit:

::

    sign-off's SPEF   SS func  13194 pins  worst 46.6  clockgate$_39/CLK
    flow's SPEF       SS func  13194 pins  worst 50.5  clockgate$_39/CLK

A buffer-driven trunk net feels its capacitance more than its resistance, so
the wide wire made the trunk slower, not faster, and sign-off's single-width
rules hid that. The trunk now keeps the minimum width and only the rule's
0.072 um spacing, so both extractions price the same wire. Rerouted from the
same placement:

=====================================  ==============  ==============
figure                                 0.16 um trunk   0.032 um trunk
=====================================  ==============  ==============
clock slew, SS, sign-off's extraction  46.6 ps         43.8 ps
clock slew, SS, flow's extraction      50.5 ps         44.2 ps
clock slew, FF, sign-off's extraction  33.8 ps         34.2 ps
clock buffers sized on global routes   14              22
setup slack, flow, after routing       +11.4 ps        +18.9 ps
hold slack, flow, after routing        +5.0 ps         +5.1 ps
router markers after the repair stage  0               0
=====================================  ==============  ==============

The two readings now differ by 0.4 ps, and the tree keeps 6 ps of the limit
on sign-off's. Electromigration on the clock wires is not judged, and the
narrower trunk carries the same current in a fifth of the width.
