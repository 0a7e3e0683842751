Run 11: clock gate inputs over the slew limit
=============================================

The whole sign-off of run 10 passed every check, with 34.8 ps of setup and
3.6 ps of hold to spare. The project's own clock slew check then failed at
the slow corner, on sign-off's extraction:

::

    check_clock_slew SS func: over   52.3 ps at clockgate$_17/CLK (gate)
    check_clock_slew SS func: over   52.2 ps at clockgate$_12/CLK (gate)
    check_clock_slew SS func: RESULT pins 11748 worst 52.3 at clockgate$_17/CLK over 2

Both gates hang on ``clknet_leaf_66_clk``, where one ``BUFx8`` drives ten
clock gates. Eight stand beside the buffer at (100, 100), and these two
stand 12 um west of it at (89, 98). The buffer's output already slews 45 ps,
and the wire to the far pair adds 7 ps. The tree repair on global routes aims
at the flops' clock pins alone, so it never saw the two gate inputs, which
were at 56 ps on the global routes' estimate. Run 09 had left the same check
0.8 ps in hand at a clock gate, so the new floorplan only tipped it over.

``flow/global_route.tcl`` now sizes up each clock buffer that drives a pin
over the 50 ps limit on the estimate, one drive strength at a time, until its
pins are 5 ps under the limit. The estimate read 3 ps above the extraction on
this net. On run 10's layout only ``clkbuf_leaf_66_clk`` qualified, and it went
from ``BUFx8`` through ``BUFx10``, ``BUFx12`` and ``BUFx12f`` to ``BUFx16f``
(42.1 ps on the estimate). A trial that evened out the routed tree with the
router's own clock repair left both gates at 52.8 ps and cost 16 ps of hold,
so it was dropped.

The flow's own extraction reads the M6 and M7 trunk wires slower than
sign-off does, and puts 149 tree pins over 50 ps on the same layout where
sign-off's extraction puts two. The clock slew check is therefore judged on
sign-off's SPEF only. On a sign-off extraction of the new layout
(``--only parasitics``) the check passed before the whole run:

=====================================  ===========  ===========
figure                                 run 10       run 11
=====================================  ===========  ===========
clock slew, slow corner                52.3 ps      48.6 ps
clock slew, fast corner                40.3 ps      33.9 ps
tree pins over 50 ps                   2            0
setup slack, flow, slow corner         +26.8 ps     +24.9 ps
hold slack, flow, fast corner          +5.1 ps      +5.1 ps
router markers after the repair stage  0            0
=====================================  ===========  ===========

The check keeps only 1.4 ps in hand, now at ``clockgate$_143``, so a change
to the tree or the floorplan needs it again. The figures of the whole
sign-off of run 11 are in ``11_signoff.txt``.
