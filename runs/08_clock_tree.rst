Run 08: clock tree and global routes
====================================

Run 08 built the clock tree on the run 07 placement and routed it globally.
The first tree had clock gates held at ``ICGx1`` by the flow's cell bars. It
took 1,278 buffers, most of them behind gates that could not drive their
dozen flops, and the builder warned that 15 clock nets might pass the slew
limit. Those were the macro clock pins, 25 fF each, behind ``ICGx1`` gates:

::

    CLK macro g_bank[1].u_bank.u_macro/rclk latency 521.7 slew 352.1

Freeing the larger gates in the clock step let the builder size them, and the
tree fell to 687 cells with every macro pin at 23 to 26 ps and within 20 ps
of the registers' mean latency. A trial that took the macro pins off their
gates during the build, as is done for macros on a tree of their own, left the
unloaded gates sized for nothing. It gave 61 ps of slew and up to 60 ps of
extra latency at the macros, so the pins stay on their gates.

On global routes the tree read worse than the builder's estimate. The slowest
sink went from 311.7 to 374.0 ps, the worst leaf slew was 60 ps, and setup
failed by 62.3 ps on paths launched from the late sinks:

::

    372.3 ^ clkbuf_leaf_312_clk/Y (BUFx4f_ASAP7_75t_R)    slew 57.0
    -62.27   slack (VIOLATED)

The routed leaves carry about half as much load again as the placement
estimate (13.3 against 8.9 fF on that leaf). The tree now aims at 32 ps on
the sinks, and after the first global route it is evened out on the routed
estimates before setup and hold repair. Hold repair also padded every end
that met its 5 ps margin narrowly, which put 1,155 cells in at global route
where 43 ends missed. It now pads only the ends under the margin.

Global routing with a quarter of every layer in reserve left 78 gcell edges
80 tracks over that reserve, nearly all on M6 over ``g_bank[5]``, where logic
lies on both sides of the macro and no horizontal track below M6 crosses it.
A tenth in reserve on M6 and M7 left 4 edges, and in the routed run 09 one
edge, one track over, with free tracks under it. Density limits over the
channels were tried and dropped: they pushed the clip out of the south channel
and cost 115 ps.

======================================  ========  =========  ========
figure                                  first     final      unit
======================================  ========  =========  ========
clock tree cells                        1,278     650        cells
hold cells, tree and global route       2,170     531        cells
worst sink slew on global routes        60.0      42.1       ps
register latency spread, slow corner    57        30         ps
port registers from the mean latency    22        13         ps
WNS on global routes                    −62.3     +3.3       ps
TNS on global routes                    −719.4    0          ps
hold on global routes                   −9.5      +5.2       ps
overflow                                80        1          tracks
instances after global routing          55,124    53,517
======================================  ========  =========  ========

The final column is that of run 09, whose placement also buffers the inputs.
