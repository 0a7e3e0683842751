Run 03: cells in the notch
==========================

The first CI run of the floorplan check on the global placement
(``3_2_global.def``) failed with 53 faults, all of one kind:

::

    FAIL: _061352_ is placed in the notch
    FAIL: rebuffer24598 is placed in the notch
    check_floorplan: 53 failed

Global placement treats the notch's blockage as density, not as a wall, and
stops at an overflow of 10%. It left 43 cells there in the first placement
and 51 after the timing-driven one, 38 of them buffers that the timing repair
had just put in, some 10 to 20 um deep. Detailed placement moves them out,
since the notch has no rows, which is why the placed design had passed.
An inclusive region over the L did not keep them out either: the first
placement still left 43, and the timing-driven one stopped with no free row
area for the region.

After each global placement the flow now moves every loose cell that overlaps
a placement blockage to the blockage's nearest edge (``clear_blockages`` in
``flow/setup.tcl``). That moved 132 cells after the first placement and 104
after the second, counting the notch's 2.16 um margin, and the check passes
on both stages.

===========================================  =========  ======
figure                                       before     after
===========================================  =========  ======
cells in the notch, first placement          43         0
cells in the notch, timing-driven placement  51         0
floorplan check on the CI stage              53 faults  passed
===========================================  =========  ======

The same run took in a new planner RTL that splits its slice stage (56,496
cells after synthesis), so its timing is not the figure of this change
alone. Slack after global placement went from −0.3 to +27.3 ps and at
placement from −69.6 to −49.8 ps, now 12 ps inside the bar, with TNS
−163.9 ps. The worst path is still the planner's percent product, ``top`` to
``fifo_quarter`` (37 gates, 878 ps of logic, 148 um). SLVT rose from 7.6% to
11.4% of the cells.

Not checked in this run: hold after the clock tree, routing, and the drop on
the power grid.
