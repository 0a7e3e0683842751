Run 10: bank pin edges on the M5 grid
=====================================

Run 09 left two nets open at the west pin edge of ``g_bank[1]``, ``_009406_``
(``rdata_out[24]``) and ``net63088`` (``ren_in``). Both pins lie level with a
supply bar of the bank. The bank's LEF draws each pin as a 24 nm square on M4
at the outline, and its VDD and VSS bars on M4 start 48 nm inside the
outline, 96 nm tall. Of the 210 pins, 52 lie level with a bar, with 24 nm
of free M4 between pin and bar.

The router reached these pins with a ``VIA45`` dropped from M5 straight onto
the pin. Its M4 enclosure is 46 nm long, and the bank stood at x = 57.500 um,
so the nearest M5 track (57.516) lies 16 nm inside the edge and the
enclosure ends at 57.539, 9 nm from the bar at 57.548 against 24 nm of
spacing:

::

    NEW M4 ( 57512 90828 ) ( 57516 * )
    NEW M4 ( 57516 90828 ) VIA45
    Short  srcs: net:_009406_ net:VDD  bbox = (57.5480, 90.8160) - (57.5770, 90.8400) on Layer M4

The first detailed route left 73 markers, 67 of them on 17 nets at that edge.
The repair stage's reroutes cured all but these two, and its last round tore
their wires up without routing them again. That is why sign-off found the two
nets open rather than shorted, with the cell pins of ``_009406_`` at
(52.839, 67.635) left unconnected.

The fix has two parts:

- ``flow/floorplan.tcl`` moves each bank pair onto the M5 grid so that its
  pin edges lie on an M5 track. A via on that track meets the pin and ends
  its M4 25 nm short of the bar. The channel is 315 M5 pitches wide, so both
  banks of a pair line up with the same move. Pair 0 moved 16 nm east and
  pair 1 24 nm east. Run 09's trial moved pair 0 by 8 nm, which left a track
  8 or 24 nm inside the edge. Neither keeps the spacing, and that trial made
  things worse (137 markers).
- ``flow/eco.tcl`` ends every round of rerouting with a detailed route, so a
  net that the router can't clear stays routed and marked and is never left
  open.

The first detailed route on the new floorplan ended with no marker, and the
repair stage found no net to reroute. ``flow/finish.tcl`` had timed run 09's
final report on estimates, because extraction refused the two shorts. It now
times the extracted routes, read back from SPEF.

=========================================  ===========  ===========
figure                                     run 09       run 10
=========================================  ===========  ===========
markers after the first detailed route     73           0
markers after the repair stage             6 (2 nets)   0
nets left open                             2            0
global route overflow (tracks, edges)      1, 1         3, 3
setup slack, flow, slow corner             +9.9 ps      +26.8 ps
hold slack, flow, fast corner              +2.8 ps      +5.1 ps
=========================================  ===========  ===========

Run 09's flow slacks are on global route estimates, and run 10's on the
extracted routes. The whole sign-off of run 10 passed, with 34.8 ps of setup
and 3.6 ps of hold, and the project's clock slew check failed, which run 11
mends.

The overflow moved from one edge to three, each one track over the reserve
and with free tracks under it (GRT-9010), and the detailed route is clean
there. All three lie at the east edge of ``g_bank[5]``, one on M6 over the
bank and two on M3 and M5 at its northeast corner. Over the bank M6 is the
only horizontal layer, and one gcell row is mostly taken by a pair of M6
straps (capacity 2). A trial that halved the M6 and M7 reserve to a twentieth
left the same three edges, so the reserve stays at a tenth. The overflow is
not removed.
