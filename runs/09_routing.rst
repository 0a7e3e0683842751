Run 09: routing and the first sign-off
======================================

Run 09 took run 08's global routes through detailed routing, a repair stage
on the routed database (``flow/eco.tcl``), fill and the GDS merge, and then
through sign-off.

The first detailed route left 52 markers after five rounds, in three groups:

::

    Metal Spacing  net:fill_data[175] obstruction   (121.13, 67.71) V5
    Short          net:VDD net:net56154            (57.548, 100.079) M4
    Metal Spacing  net:clknet_5_3__f_clk net:clknet_3_2_0_clk   M6

Eleven lay on the vias above the M5 fill pins, whose obstruction had been
pulled back on M5 alone. It is now pulled back on the layers beside each pin
layer too (M3 to M5 at the vertical edge, M4 to M6 at the horizontal one), and
those markers went. About twenty sat on the wide trunk wires where they meet
a clock buffer's two pins, and a second pass of the router on the marked nets,
from fresh guides, cured them. The rest are wires into the west pins of
``g_bank[1]`` that reach the macro's supply bars, 24 nm beyond each pin. A
trial that moved the pair by 8 nm to put its pin edges between M5 tracks
raised them to 137, and a trial that also rerouted every net within 1.5 um of
a marker raised them to 14, so both were dropped.

The first sign-off of timing and limits on that layout passed slack in every
mode and corner, with 40.4 ps of setup and 5.8 ps of hold to spare, and failed
two electrical items:

::

    fail slew/func/SS: 3 pins over; worst _055289_/B 0.08183 ns (at most 0.08)
    fail port_buffers: 59 ports meet logic with no buffer or pad between: agg_data[43] ...

The flow now buffers every input at placement, and the repair stage repairs
setup, hold and the limits on extracted routes before it reroutes the marked
nets. Hold on extracted routes had missed by 14.9 ps at the macros' write data
inputs, which the global route's estimate had passed at +5 ps.

===========================================  ==============  ==============
figure                                       first route     final
===========================================  ==============  ==============
router markers after detailed routing        52              73
router markers after the repair stage        0               6
nets with markers                            0               2 (``g_bank[1]``)
setup slack, sign-off, slow corner           +40.4 ps        +16.9 ps
hold slack, sign-off, fast corner            +5.8 ps         +3.8 ps
ports meeting logic                          59              0
instances, standard cells less physical      53,260          53,543
===========================================  ==============  ==============

The whole sign-off of the final layout (excerpt in ``09_signoff.txt``) passed
slack, clocks, electrical, power, drop, DRC and the router's rule check, and
failed on the two nets left open at ``g_bank[1]`` (routing, LVS and
parasitics) and on items of the configuration (structure, crossings, record).
The project's own checks all passed:

=========================  ==================================================
check                      result
=========================  ==================================================
clock slew                 worst 49.2 ps at the slow corner, 35.8 ps at the
                           fast one, over 11,582 tree pins
trunk layers               98.2% of 3,797 um on M6 and M7
cells                      53,543, SLVT 9.1%
static drop                VDD 1.17%, VSS 1.58%
scan shift                 eight chains shift through
four-state reset check     no unknown control output in 408 cycles
=========================  ==================================================

The two open nets are the first thing to mend before the next sign-off. The
clock slew has 0.8 ps in hand at a clock gate's input, so a change to the tree
needs that check again.
