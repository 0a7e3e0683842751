Run 01: ripple adders
=====================

The first full-size run synthesized 50,807 cells (10,979 registers) and
placed them at a worst slack of −86.7 ps, 25 ps past the bar. Slack was
−73.5 ps already after timing-driven global placement.

The worst path is the level accumulator in the write-back
(``u_row_pipe.u_writeback``, ``pass_alloc`` from ``row_alloc``), a 24-bit
sum. Synthesis built it as a ripple chain of ``FAx1`` cells, and placement put
a buffer or an inverter pair behind almost every carry output, which drives
weakly:

::

    1 0.6 30.8 23.2  126.9 v _082190_/CON (FAx1_ASAP7_75t_L)
    1 1.5 12.6 26.3  153.2 v rebuffer11789/Y (BUFx2_ASAP7_75t_SL)
    1 0.6 47.6 25.4  178.6 ^ _082191_/CON (FAx1_ASAP7_75t_L)
    ...
                            -86.7   slack (VIOLATED)

Of the path's 1,197 ps, 474 ps were buffers on a run of only 10 um. The
planner and the lanes showed the same pattern.

The fix was to bar ``FAx1`` from synthesis, which then builds its adders from
plain gates with a faster carry network. On a copy of the same RTL, barring
the cell moved placement slack from −57.0 ps to −24.7 ps for 9% more
standard-cell area. A synthesis derate 5% above the layout's did not help
(−93.9 ps), and high effort with ``FAx1`` barred gave −39.7 ps, so the
medium effort stays.

========================  ==========  ===========
figure                    with FAx1   without
========================  ==========  ===========
cells after synthesis     50,807      56,146
placed instances          80,741      76,671
WNS at placement          −86.7 ps    −69.6 ps
TNS at placement          −432.6 ps   −234.1 ps
SLVT share                10.8%       7.6%
========================  ==========  ===========

The second column is run 02, on the planner as it was edited in between, so
its slack is not the figure of this change alone.
