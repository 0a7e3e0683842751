Timing constraints
==================

Portolan-PRA has two clocks. The core clock ``clk`` runs the datapath at
805.66 MHz, and ``apb_clk`` runs the APB slave at 100 MHz, asynchronous to
it. They meet only in the register crossing and in the synchronized copy of
the core's reset state. The constraints are SDC in ``constraints/``, in
picoseconds and femtofarads, and the same files serve synthesis, layout and
sign-off. Sign-off times the block in two modes, ``func`` and ``shift``, at
the slow, typical and fast corners of the ASAP7 kit.

Clocks and modes
----------------

=============  ===========  ===========  ==========================  ==========
clock          ``func``     ``shift``    uncertainty (setup / hold)  port
=============  ===========  ===========  ==========================  ==========
``clk``        1241.2 ps    10 ns        37 ps / 8 ps                ``clk``
``apb_clk``    10 ns        10 ns        37 ps / 8 ps                ``apb_clk``
=============  ===========  ===========  ==========================  ==========

The mode comes from ``SIGNOFF_MODE``, which sign-off sets for each session.
Each mode holds the test pins by case analysis:

==========  ===========  =============  =====================================
mode        ``scan_en``  ``test_mode``  what is timed
==========  ===========  =============  =====================================
``func``    0            0              the functional paths, with each reset
                                        pin behind its synchronizer
``shift``   1            1              the chains at 100 MHz, with the reset
                                        pins reaching their registers
                                        directly
flow        bounded      bounded        both at the ``func`` clocks
==========  ===========  =============  =====================================

Synthesis and layout read the SDC without ``SIGNOFF_MODE``, so the test pins
stay free and one set of constraints closes both modes. The scan paths are
then timed at 805.66 MHz, which covers the shift mode's 100 MHz. The test
pins themselves are static in both modes, so the flow bounds them as such
(section "Exceptions") rather than timing them at the core clock.

Before the clock tree is built the clocks are ideal. After it, set
``clock_tree_built`` to 1 and source the SDC again ahead of timing repair.
The clocks are then propagated, and every port budget counts from the
register nearest the mean clock arrival of its domain (``at_mean_arrival``
of the sign-off helper), so a budget means the same before and after the
tree. You must source the SDC at most twice in one session, because an input
delay that has a reference pin can't be replaced.

The files are read in this order:

====================  ========================================================
file                  content
====================  ========================================================
``portolan_pra.sdc``  mode, case analysis, drivers and loads, and the others
``clocks.sdc``        clocks, uncertainty and propagation
``grade.tcl``         derates and transition limits
``core_ports.sdc``    aggressor, book update and fill ports on ``clk``
``apb_ports.sdc``     APB ports on ``apb_clk``
``test_ports.sdc``    scan chains and scan enable
``crossings.sdc``     crossing bounds, reset pins and ``test_mode``
====================  ========================================================

Synthesis must be allowed to read ``/opt/signoff``, where the helper lies.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries
5 fF. A budget is the time that the outside takes from the clock edge, and
every minimum is 0.

===========  ===============================================  ===========  ======  ======  ==============
interface    ports                                            clock        input   output  inside
===========  ===============================================  ===========  ======  ======  ==============
aggressor    ``agg_valid``, ``agg_data``                      ``clk``      500 ps          704 ps
aggressor    ``agg_ready``                                    ``clk``              480 ps  724 ps
book update  ``upd_valid``, ``upd_data``                      ``clk``      560 ps          644 ps
book update  ``upd_ready``                                    ``clk``              480 ps  724 ps
fills        ``fill_valid``, ``fill_data``, ``fill_level``,   ``clk``              435 ps  769 ps
             ``fill_last``
fills        ``fill_ready``                                   ``clk``      520 ps          684 ps
APB          ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   ``apb_clk``  4.0 ns          5.96 ns
             ``apb_paddr``, ``apb_pwdata``
APB          ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  ``apb_clk``          4.0 ns  5.96 ns
scan         ``scan_in[6:0]``, ``scan_out[6:0]``              ``clk``      40%     40%     60% less 37 ps
scan         ``scan_in[7]``, ``scan_out[7]``                  ``apb_clk``  40%     40%     5.96 ns
scan         ``scan_en``                                      ``clk``      40%             60% less 37 ps
===========  ===============================================  ===========  ======  ======  ==============

The inside column is the period less the setup uncertainty and the budget,
which is what a path from the pin to its first register (or from the last
register to the pin) has at the slow corner. The aggressor, book update,
fill and APB budgets are the specification's. The other figures are derived
here.

The handshake returns are budgeted from the neighbour's side. At the slow
corner, after the late derate, a neighbour's registered output costs 75 ps
of clock to output (``SDFHx1``) and 52 ps in its port driver
(``BUFx2_ASAP7_75t_R`` into 5 fF), 127 ps together, and its input costs
about 45 ps of setup. The wire across each boundary is what a forward budget
leaves after the neighbour's own cells:

==============================  ========================  ===========================
return                          wire                      budget
==============================  ========================  ===========================
``agg_ready``, ``upd_ready``    560 − 127 = 433 ps (book  433 + 45 = 478, so 480 ps
                                manager, the longer of
                                its two budgets)
``fill_ready``                  435 − 45 = 390 ps (trade  127 + 390 = 517, so 520 ps
                                publisher)
==============================  ========================  ===========================

Both stay under half the cycle that the uncertainty leaves (602 ps), so the
block keeps more than half a cycle for its side. That matters for
``fill_ready``, which drives the fill buffer's pop and the load enable of all
265 bits of the fill port register.

The scan ports sit on the south edge beside APB, and take the same share of
their clock's period as APB does (4.0 ns of 10 ns). Chains 0 to 6 are in the
core domain and chain 7 in the APB domain, so ``scan_in[7]`` and
``scan_out[7]`` count from ``apb_clk``. In ``func`` the core chains' share is
496 ps, which keeps the first and last flop of each chain near its pins.
``scan_en`` takes the same share of ``clk`` in the sign-off modes, which both
hold it by case analysis. In the flow it is bounded to 5 ns instead. It is
held at 0 in ``func`` and changes only between shift cycles of 100 MHz, whose
10 ns leave 6 ns inside the block after the tester's 40%. Timed at 805.66 MHz,
its tree of some 10,000 scan and gate enables drew setup buffering that no mode
needs.

``rst_n``, ``apb_rst_n`` and ``test_mode`` have no budget. The reset pins are
asynchronous, and ``test_mode`` is static through a test. Their input delay
of 0 only gives the hold exception a clock, and a maximum delay bounds them
(section "Crossings").

Timing grade
------------

``grade.tcl`` applies the ten-year grade on top of the kit's Liberty and
only tightens it. It takes the corner's role from ``SIGNOFF_ROLE`` and uses
the slow corner's figures where that is not set, as in the flow.

==============  ==========  ===========  ===========  ============  ===========
corner          cells late  cells early  macros late  macros early  nets
==============  ==========  ===========  ===========  ============  ===========
slow (SS)       1.113       0.95         1.166        0.90          1.05 / 0.95
typical (TT)    1.113       0.95         1.166        0.90          1.05 / 0.95
fast (FF)       1.05        0.95         1.10         0.90          1.05 / 0.95
==============  ==========  ===========  ===========  ============  ===========

The late cell derate at the slow corner (0.63 V, 100 °C) is 5% of on-chip
variation times 6% of end-of-life aging (1.05 × 1.06 = 1.113). The fast corner stays unaged,
because fresh silicon sets its hold limit. The typical corner takes the aged
figures, since nothing there needs fresh silicon.

The macros (``fakeregfile_128x64`` and ``fakeram7_128x64``) have a typical
view only, so they carry 10% each way. Their derate is set on the library
cells, and a derate on a library cell replaces the global one rather than
adding to it. The macros' late figure therefore carries the aging as well,
1.10 × 1.06 = 1.166 (finding R9 of the design review). Without it the header
link loop's clock to output would read 218 × 1.10 = 240 ps in place of
254 ps.

Transition is limited to 80 ps on data and 50 ps on clock paths
(``set_max_transition -clock_path``), below the library's limits. Sign-off
does not measure the clock limit at every pin of the tree, so the project's
own script does that on the final layout.

The clock trunk, from the root through the last cluster buffer, is routed on
M6 and M7 with a non-default rule of minimum width and 0.072 um of spacing,
more than double the default 0.032 um. A wider trunk carried more
capacitance than a buffer-driven net gains from its lower resistance, and
sign-off's extraction priced it as a minimum-width wire anyway (run 13 of the
run records). Leaf nets stay below M6. At least 95% of the trunk's wire length must lie on
M6 and M7. The layout's clock script applies the rule, and the floorplan guide
describes the tree.

Crossings
---------

Every path between ``clk`` and ``apb_clk`` is bounded to 1241.2 ps, one core
period, with ``set_max_delay -ignore_clock_latency``, and its hold check is
dropped. The crossing is a four-phase handshake:

==============================  =========================  ==================
signal                          from                       into
==============================  =========================  ==================
request                         ``u_apb_slave.xfer_req``   two-flop
                                                           synchronizer
                                                           on ``clk``
address, write flag, data       APB-side registers, held   core registers,
                                while the request is high  loaded on the
                                                           synchronized
                                                           request
acknowledge                     ``u_regs.xfer_ack``        two-flop
                                                           synchronizer on
                                                           ``apb_clk``
read data                       core register, held while  ``apb_prdata``,
                                the acknowledge is high    loaded on the
                                                           synchronized
                                                           acknowledge
core reset state                ``u_regs.core_reset``      two-flop
                                                           synchronizer on
                                                           ``apb_clk``
==============================  =========================  ==================

Held data is captured two edges of the capturing clock after the handshake
bit first reaches its synchronizer, so it must settle within two periods of
that clock. The faster clock gives 2 × 1241.2 = 2482 ps. One core period
leaves the other for the clock phase and the skew between bits. The clock
latencies are left out because each held word and its handshake bit cross
between the same two trees. The APB side also loads the address and data one
``apb_clk`` cycle before it raises the request.

Each reset pin goes through an inverter into a two-flop synchronizer of its
own domain. In test mode a mux passes the pin straight to the domain's
registers. The pin's paths are bounded to the same 1241.2 ps, so a reset
edge reaches its first stage within one core cycle and the reset lengths of
the specification hold. Their hold checks are dropped, since the pins have
no phase.

The sign-off configuration lists each crossing with its scheme. The reset
pins are a reset crossing in ``func`` and are taken on their reason in
``shift``, where the bypass drives every register.

Note that the bypass must block the pin by case analysis alone. Where
synthesis folds the bypass mux into one complex gate with a consensus term
(an ``OA222`` fed by ``rst_n`` twice, say), ``test_mode`` = 0 no longer cuts
the pin off structurally. The crossing check then sees ``rst_n`` reach every
core register in ``func`` and fails. Building the bypass from kit cells
behind the synchronizer's wrapper (an ``AO22`` with an inverted
``test_mode``) avoids that.

Exceptions
----------

Every exception in the SDC has its reason in a comment right above it. There
is no multicycle path and no false path inside one clock.

======================  ================================  =========  ==========================
command                 objects                           modes      reason
======================  ================================  =========  ==========================
``set_case_analysis``   0 on ``scan_en`` and              ``func``   functional mode ties the
                        ``test_mode``                                test pins low
``set_case_analysis``   1 on ``scan_en`` and              ``shift``  scan shift holds them high
                        ``test_mode``
``set_max_delay``       1241.2 ps between ``clk`` and     all        asynchronous clocks, held
                        ``apb_clk``, both ways                       data and synchronized bits
``set_false_path``      ``-hold`` between ``clk`` and     all        no fixed edge between
                        ``apb_clk``, both ways                       asynchronous clocks
``set_max_delay``       1241.2 ps from ``rst_n`` and      all        asynchronous reset pins
                        ``apb_rst_n``
``set_false_path``      ``-hold`` from ``rst_n`` and      all        asynchronous reset pins
                        ``apb_rst_n``
``set_max_delay``       1241.2 ps from ``test_mode``      flow       static pin that selects
                                                                     the reset bypass
``set_false_path``      ``-hold`` from ``test_mode``      flow       static pin that selects
                                                                     the reset bypass
``set_max_delay``       5000 ps from ``scan_en``          flow       static in ``func``, changes
                                                                     only between 100 MHz
                                                                     shift cycles
``set_false_path``      ``-hold`` from ``scan_en``        flow       static in both modes
======================  ================================  =========  ==========================

The configuration holds the longest ``set_max_delay`` to 1.2412 ns
(``max_delay_ns``).

The 876.56 MHz grade
--------------------

The grade's top file, ``constraints/portolan_pra_876.sdc``, sets
``func_period`` to 1140.8 ps and reads ``portolan_pra.sdc``. The core clock's
functional period and the crossing and reset-pin bound come from
``func_period`` (1241.2 ps where no grade sets it), so every exception above
holds at the grade with 1140.8 ps in place of 1241.2 ps: the faster clock then
gives 2 × 1140.8 = 2281.6 ps before held data is captured, which still covers
one core period of bound. Port budgets, drivers, loads, the grade and the
transition limits do not change, since they are the neighbours' times and
the kit's. The grade's plan (:doc:`speed_grade_876`) gives the rest.

Checking the constraints
------------------------

Run the early sign-off on the synthesized netlist or a placed DEF:

.. code-block:: sh

   signoff run signoff/portolan_pra.toml --early build/syn/portolan_pra.v

It reads the SDC in both modes at all three corners, and checks the
periods, uncertainty, derates, budgets, drivers, loads and transition limit
against the specification, that nothing is left unconstrained, and that
every exception has a reason and matches a path. It doesn't judge slack,
clock latencies or what a budget counts from after the tree. Those need the
whole run on the routed layout.
