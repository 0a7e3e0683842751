Run 02: paths left in the RTL
=============================

With ``FAx1`` barred, synthesis gave 56,146 cells (10,979 registers) and the
placed design ends at −69.6 ps, 7.6 ps past the bar, with five failing
registers. Global placement had reached −0.3 ps. The slew repair that
follows it (416 pins over 80 ps) put buffers on the planner's fan-outs and
took the rest. Each failing path has too much logic for one stage, so the fix
belongs in the RTL. Raising the placement effort would only hide it.

=================================  ==================  ======  =====  =====  ========
endpoint                           start               slack   logic  gates  distance
=================================  ==================  ======  =====  =====  ========
``u_planner.fifo_quarter``         ``u_planner.top``   −69.6   936    34     142 um
``u_planner.pr_num``               ``u_planner.fifo``  −33.1   961    28     100 um
``u_planner.fifo``                 ``fifo_quarter``    −11.0   1,101  36     15 um
``g_lane[6].u_lane.product_high``  ``stage_mask[2]``   −9.6    983    27     71 um
``g_lane[6].u_lane.product_low``   ``stage_mask[2]``   −5.4    943    31     78 um
=================================  ==================  ======  =====  =====  ========

Logic is the cells' own delay in picoseconds, against about 950 ps that a
stage can hold after derate, uncertainty and setup. By module and stage:

- ``pra_planner``, the stage under ``valid[2]`` (cycle 4): ``pass_qty − top``
  feeds both 24 × 7 percent products in the same cycle. Registering
  ``rest_now`` first, or forming the products of ``pass_qty`` and of ``top``
  apart, removes the subtraction from the stage.
- ``pra_planner``, ``valid[3]`` (cycle 5): ``div100`` multiplies the 29-bit
  quarter by a 30-bit constant in one cycle, which is 1.1 ns of logic even at
  15 um. It needs two stages.
- ``pra_planner``, ``valid[4]`` (cycle 6): ``rest − fifo − lmm_den`` or
  ``− lmm_num`` behind a 24-bit compare. Both differences can be formed
  beside the compare and selected last.
- ``pra_lane``, the first multiply stage (cycle 17): the slot mask from
  ``u_row_pipe.stage_mask``, then ``q − t``, then the 16 × 8 partial products.
  The mask and the subtraction can move into the bank data register's cycle.

The worst path also runs 142 um, from ``top`` to ``fifo_quarter``, but at
global placement it still met timing with that distance. The logic alone fills
nearly the whole cycle.
