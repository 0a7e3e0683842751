Run 40: the seven-lane grade's synchronizer stages in SLVT
==========================================================

The first stage of each synchronizer resolves too slowly on a cool die in
RVT, so release 2.5 puts the ten stage flops of the five synchronizers of
release 2.4's seven-lane layout at 876.56 MHz on the SLVT masters of the same
drive. ``SDFHx1`` and ``SDFHx2`` have the same footprint, pins and metal in
RVT and SLVT, and their GDS differs only on the SLVT implant (97/0), so the
swap is made in place on the routed database and nothing is routed again.

The swap
--------

``make g876vt_layout`` runs ``flow/vt_swap.tcl`` on
``build/g876/sp/final.odb`` (release 2.4, DEF MD5 6d595636...) and writes
``build/g876_vt/final.{odb,def,v,spef,gds}``. The script finds every flop
named ``*.sync_stage*``, refuses one outside the five synchronizers, and
stops unless each synchronizer has two and the total is ten. It checks that
each swapped cell keeps its place, orientation and pin shapes, and then
compares the new DEF with release 2.4's line by line::

    vt_swap: 10 stage flops in 5 synchronizers
    vt_swap: 1634961 DEF lines compared with build/g876/sp/final.def, only the 10 stage masters differ

=============================================  =====  ======================  =======================
instance                                       drive  release 2.4             release 2.5
=============================================  =====  ======================  =======================
``u_regs.u_request_sync.sync_stage1``          x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
``u_regs.u_request_sync.sync_stage2``          x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
``u_apb_slave.u_ack_sync.sync_stage1``         x2     ``SDFHx2_ASAP7_75t_R``  ``SDFHx2_ASAP7_75t_SL``
``u_apb_slave.u_ack_sync.sync_stage2``         x2     ``SDFHx2_ASAP7_75t_R``  ``SDFHx2_ASAP7_75t_SL``
``u_apb_slave.u_core_reset_sync.sync_stage1``  x2     ``SDFHx2_ASAP7_75t_R``  ``SDFHx2_ASAP7_75t_SL``
``u_apb_slave.u_core_reset_sync.sync_stage2``  x2     ``SDFHx2_ASAP7_75t_R``  ``SDFHx2_ASAP7_75t_SL``
``u_core_reset.u_sync.sync_stage1``            x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
``u_core_reset.u_sync.sync_stage2``            x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
``u_apb_reset.u_sync.sync_stage1``             x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
``u_apb_reset.u_sync.sync_stage2``             x1     ``SDFHx1_ASAP7_75t_R``  ``SDFHx1_ASAP7_75t_SL``
=============================================  =====  ======================  =======================

Each instance name ends in ``$_DFF_P_``. The stage, with the GDS, took
about 20 s on four threads.

Mask list
---------

``make g876vt_mask_list`` compares release 2.4's GDS with the new one, with
only SLVT allowed to change and only the ten stage flops allowed to change
their cell::

    gds_layer_diff: instances: old 283646, new 283646, same 283636, 0 added, 0 removed, 0 moved, 10 changed cell
    PASS: changed layers: SLVT (97/0)

The SLVT layer goes from 22,233 to 22,243 shapes (XOR 3.7033 um2), and
every other layer of the 43 is the same. ``make g876vt_mask_list_fails``
shifts one M3 wire of the new GDS by 0.2 um
(``tests/cases/mask_list/wire_moved.py``) and sees the same comparison
reject it::

    FAIL layer M3 (30/0) changed and is not allowed: xor 0.0877 um2
    FAIL: 1 finding, changed layers: M3 (30/0), SLVT (97/0)

Sign-off
--------

``signoff run signoff/portolan_pra_876_vt.toml -j 4`` (29 minutes) gave::

    PASS  frozen       26 of 26 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=50.286 period_ns=1.1408 setup_slack_ns=0.028247 hold_slack_ns=0.0047 ...
    SIGNOFF PASS portolan_pra_876_vt: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check keeps ports, pins, pin order, outline, placement, logic,
clock tree and every layer from V0 to V9 against release 2.4's DEF, with
``cells_added``, ``cells_moved`` and ``nets_rerouted`` all 0 and
``cells_resized`` 10. Equivalence passed against the grade's synthesized
netlist, since it compares cell functions and not thresholds. The first run
failed only ``record``, because ``runs/signoff.csv`` had no row for
``portolan_pra_876_vt``. A second run with ``--record`` wrote the 15 rows
and passed, and the run above compared its figures with them.

``make g876vt_checks`` passed on the new layout: clock slew (worst 43.6 ps at
SS), trunk (98.61% on M6 and M7), cells (SLVT 10.6% of 61,640), scan shift (8
chains), the four-state checks with and without traffic, the upset run, the
floorplan check, spares (41 full clusters) and the macros' places.

Before and after
----------------

=================================  ===============  ===============
figure                             release 2.4      release 2.5
=================================  ===============  ===============
setup slack, SS                    +28.2 ps         +28.2 ps
hold slack, FF                     +6.8 ps          +4.7 ps
power (sign-off workload)          50.29 mW         50.29 mW
leakage at sign-off's corner       1.310 mW         1.310 mW
leakage at SS 100 C                2.188 mW         2.189 mW
SLVT cells                         10.5%            10.6%
clock latency at SS                194.4 ps         194.4 ps
static drop                        1.27%            1.27%
=================================  ===============  ===============

Leakage at SS comes from ``make g876vt_power_report`` (``make
g876_power_report`` for release 2.4). The SLVT stage cells' faster
clock-to-output cuts hold from the first stage into the second by 9 to 13 ps
at FF (``make g876vt_stage_hold``, sign-off's func mode):

==================================  ====  ===========  ===========
second stage                        pin   release 2.4  release 2.5
==================================  ====  ===========  ===========
``u_regs.u_request_sync``           D     +31.6 ps     +20.5 ps
``u_apb_slave.u_ack_sync``          D     +34.8 ps     +25.0 ps
``u_apb_slave.u_core_reset_sync``   D     +33.2 ps     +23.9 ps
``u_core_reset.u_sync``             D     +29.8 ps     +19.3 ps
``u_core_reset.u_sync``             SI    +20.9 ps     +8.8 ps
``u_apb_reset.u_sync``              D     +27.8 ps     +17.2 ps
``u_apb_reset.u_sync``              SI    +17.2 ps     +4.7 ps
==================================  ====  ===========  ===========

In two chains the second stage's scan input follows the first stage with no
cell between them, and the scan hop into ``u_apb_reset.u_sync.sync_stage2``
is now the block's worst hold path at +4.7 ps. The next is the hop from
``u_regs.u_request_sync.sync_stage1`` into ``u_regs.cmd_wdata[31]`` at
+6.2 ps (+18.7 ps before). The flow's own extraction read +4.0 ps on the
same path. Shift and func modes give the same figures.

Not checked here
----------------

The MTBF of the new stages is judged by ``make mtbf_releases`` (the plan's
section on synchronizers), not by this run. DRC ran on 52 of the
die's 260 windows with the default draw, as for release 2.4. Flat timing at
the chip, where hold inside a block can read a few picoseconds worse, was
not run.
