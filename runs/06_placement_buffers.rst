Runs 06 and 07: buffers at placement
====================================

Run 06 took the six-lane RTL (46,523 cells after synthesis, 9,189
registers) through the flow as it stood, with the floorplan redrawn for three
bank pairs. The placed design had 62,903 instances, and 16,428 of them were
``rebuffer`` cells that timing-driven global placement had added. The worst
slack at placement was −21.0 ps.

The buffers had four causes, each measured on the run 06 netlist:

- The placer's own repair ran at overflows of 0.3 and 0.18, on wires that
  the finished placement no longer had, and kept its buffers:

  ::

      [INFO GPL-0107] Timing-driven: repair_design delta area: 1354.263 um^2 (+14.93%)

- Setup repair buffers freely. Run without the placer's repair, it fixed 108
  failing endpoints by inserting 10,665 buffers and removing 3,419, where
  sizes and threshold swaps alone close the same endpoints:

  ::

      2b |    1644 |       0 |     9631 |      0 |     0 |    +4.8% |   -9.321 |  ...

- Flops are never upsized. An x1 scan flop's ``QN`` reaches the 80 ps limit
  at the slow corner with about 4.5 fF, and 2,490 flops broke it before slew
  repair, which then buffered them.
- The chains ran up and down each half stripe sorted by y alone, 3.9 um a
  link, and every link loads a ``QN`` that also drives logic.

``scan_en`` took 1,222 buffers. It is held at 0 in ``func`` and switches only
between 100 MHz shift cycles, yet the flow's SDC timed it at 805.66 MHz.

The fixes, in ``flow/global_place.tcl``, ``flow/place.tcl``,
``flow/scan.tcl`` and ``constraints/test_ports.sdc``: the placer keeps no
buffers of its own, flops whose ``QN`` comes within 90% of the limit are
upsized one drive a pass (5,050 steps in three passes), setup repair uses
sizes, threshold swaps and pin swaps only, the chains run in bands four rows
high (1.4 um a link), and the flow bounds ``scan_en`` to 5 ns. Each step was
judged at placement:

===============================================  ==========  ======  ======
change                                           instances   WNS     TNS
===============================================  ==========  ======  ======
run 06, the flow as it stood                     62,903      −21.0   −37.4
chains in bands                                  62,235      −10.2   −16.2
no repair in the placer, slew repair only        54,530      −69.5   −2,696
 and setup repair as before                      61,965      +15.0   0
 and flops upsized by load                       61,696      +15.1   0
 and setup repair without buffers                51,881      +10.1   0
density 0.55 in place of 0.65                    52,342      +12.9   0
density 0.75 in place of 0.65                    51,669      +5.9    0
run 07: all fixes, ``scan_en`` bounded, both     51,890      +14.8   0
corners loaded
===============================================  ==========  ======  ======

Slew repair then found 2,456 nets over the limit in place of 5,144. The
density stays at 0.65, because 0.75 saved 220 instances for 9 ps of slack.
SLVT stayed at 6.3% of the cells.

What is left at placement are 4,633 slew buffers, about 750 of them on the
``scan_en`` tree of some 10,000 enables and the rest on control and broadcast
nets with 10 to 20 loads, and 657 tie cells. Synthesis also places an inverter
behind 4,984 flops, since the scan flops have only ``QN`` and registers keep
their polarity for the equivalence check. That polarity rule was not changed.

Not checked in these runs: hold after the clock tree, routing and the power
grid's drop.
