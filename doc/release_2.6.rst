Release 2.6
===========

Release 2.6 mends the core reset of both blocks at the 876.56 MHz grade. In
every earlier release the synchronized reset cleared the arbiter's grants
and the logic behind them at the same edge, the third after ``rst_n`` falls,
so an aggressor or an update granted at the second edge was taken at the
third by logic in reset and lost, with nothing at the ports to say so. No
grant can be withheld at the second edge without reading the synchronizer's
first stage, so release 2.6 moves the logic's reset one edge later instead:
the port registers take the synchronized reset, and ``pra_reset_stage``
delays it by one flop for the rest of the core (:doc:`specification`,
section on clocks and resets; :doc:`interface`, section "Resets"). A
transfer taken at the third edge now reaches logic that is not yet in
reset, and is cleared with the pipelines at the fourth.

Both blocks are laid out again with the mend and SLVT synchronizer stages:
the seven-lane grade (``portolan_pra_876_rs``) on release 2.3's outline,
pins and supply feed, with release 2.4's flow, and the eight-lane
derivative at the grade (``portolan_pra_l8_876``) with release 2.5's flow.
A new layout was chosen over an ECO on release 2.5's databases, since the
stage moves the reset net of every core register but eight and would have
been an ECO on top of release 2.5's SLVT swap. Releases 1.0 to 2.4 stay as
they are, and ``make`` still builds them byte for byte. Release 2.5's two
layouts and the scripts of its swap (``flow/vt_swap.tcl``, ``g876/vt.mk``,
``signoff/portolan_pra_876_vt.toml``) stay in the tree, outside ``make
release``, ``make signoff`` and CI; they are built at commit 8a660c2.

Commits
-------

================  ==========  ==================================================
part              commit      content
================  ==========  ==================================================
release build     6eb2970     the commit that run 45 builds and signs off
interface         c2a6a10     ten statements of the interface and README made
                              true and complete
RTL               ae92a82     the reset stage on both blocks, with the
                              interface, specification and integration notes
tools             f7b258f     the define that opens the units' reset to the
                              bench, and the steps of release 2.6
bench             6928eeb     the offer run across a core reset, its watch on
                              the listed runs and its bad cases
build             7e9fbfb     both layouts' make includes, configurations and
                              sign-off files, CI, ``make signoff`` and ``make
                              release``
sign-off record   6eb2970     both layouts' rows of ``runs/signoff.csv`` and
                              their DEFs among the released ones
CI                9c93d90     the eight-lane grade's floorplan check in CI
================  ==========  ==================================================

Later commits add the build of release 2.6, its sign-off rows, run records
and documents.

What changed
------------

=================================  ==============================  ==============================
item                               release 2.5                     release 2.6
=================================  ==============================  ==============================
core reset of the port registers   the third edge after the fall   the third edge after the fall
core reset of the other registers  the third edge after the fall   the fourth edge after the fall
transfer taken at the third edge   lost in reset                   taken, then cleared
seven-lane layout                  release 2.4's, stages swapped   new, stages on SLVT from
                                   to SLVT in place                synthesis
eight-lane layout                  release 2.3's RTL               new, on the mended RTL
ports, registers, outline, pins    release 2.3's                   release 2.3's
=================================  ==============================  ==============================

Every output of both blocks equals release 2.3's in every cycle of the 13
comparison runs (``make g876rs_compare``, ``make l8g_compare``): the port
windows that the locked bench judges and the APB side's view of the core's
reset keep their edges, and only the logic behind the ports takes the reset
one edge later.

Targets
-------

The figures are those of run 43, which run 45 rebuilt byte for byte and
signed off with ``--release`` (``make release`` in a fresh clone of 6eb2970,
exit 0 in 13,017 s), unless another run is named; the README gives the full
tables.

==============================================  ================  ===================  ===================
target                                          limit             seven lanes          eight lanes
==============================================  ================  ===================  ===================
SIGNOFF PASS with every locked limit and goal,  yes               yes (run 45)         yes (run 45)
``--release``
setup at SS, aged, 37 ps uncertainty            ≥ 0 at 1140.8 ps  +27.0 ps             +21.1 ps
hold at FF, 8 ps uncertainty                    ≥ 0               +6.9 ps              +7.1 ps
clock transition at every tree pin              ≤ 50 ps           43.5 ps (SS),        45.7 ps (SS),
                                                                  35.1 ps (FF)         39.6 ps (FF)
clock trunk on M6 and M7                        ≥ 95%             98.40%               98.99%
SLVT cells                                      ≤ 35%             9.9%                 11.2%
drop, sustained workload, VDD / VSS             ≤ 2%              1.28% / 1.03%        1.03% / 0.74%
drop, busiest stretch, VDD / VSS                ≤ 2%              1.84% / 1.52%        1.54% / 0.88%
                                                                                       (run 45)
power on the sustained workload                 ≤ 47.60 mW        50.60 mW (no bound)  47.511 mW
                                                (eight lanes)
first fill                                      ≤ 24 cycles       22 where the first   22 where the first
                                                                  walked row gets an   walked row gets an
                                                                  allocation (missed   allocation (missed
                                                                  otherwise)           otherwise)
order slots per lane and cycle                  ≥ 1.0             1.0                  1.0
synchronizer MTBF, chip of 12, 0 C to 100 C     ≥ 1,000 × ten     1.9e25 × and more    3.6e20 × and more
                                                years             (run 45)             (run 45)
die area                                        ≤ 25,000 um²,     24,984.7 um²         27,776.6 um²
                                                ≤ 28,500 um²
clock mean arrival at SS                        ≤ 0.210 ns,       0.194 ns             0.204 ns
                                                ≤ 0.222 ns
==============================================  ================  ===================  ===================

DRC
---

Sign-off's own draw judged 52 of the seven-lane die's 260 windows and 59 of
the eight-lane die's 294, with no judged marker. Further draws reached 127 of
the seven-lane layout's 224 squares that hold shapes in 4 runs, with no
judged marker, and none ended on the eight-lane layout; they were stopped
for the release build (run 44).

What the chip sees
------------------

The integration notes' section "Release 2.6" gives the views, the clock
arrival and hold of both slices, their power, the synchronizers' MTBF and
the scan chains. Both slices are new layouts, so every mask is new; the bump
maps and phases are release 2.3's.

Open
----

- DRC of both layouts is incomplete (97 undrawn squares of the seven-lane
  layout, only sign-off's own draw on the eight-lane one; run 44).

- No test requires that no handshake completes at the third edge after
  the fall, which the reported case asked for: a grant made at the second edge cannot be
  withheld without reading the synchronizer's first stage, so the mended
  blocks still take such a transfer at the third edge, into logic that is
  not yet in reset. The bench's check is therefore that no transfer is taken,
  and no ready is high, at an edge at which the unit behind the port is in
  reset, which the unmended RTL fails at the third edge (``make
  reset_tb_fails``).
- The listed resets run, watched, reaches the mid-traffic case (a grant at
  the second edge after a fall) on the seven-lane block only at 1,140.8 ps;
  at 1,241.2 ps no grant of that run lands there, so its bad case is not
  required at that period. The offer run covers the case at both periods.
- Releases 1.0 to 2.5 keep the fault: an operation taken at the third edge
  after ``rst_n`` falls is lost.
- The eight-lane grade's power keeps 0.089 mW of its 47.60 mW goal, on
  estimated macro power.
- At the third edge after the fall the fill buffer may still hand a beat to
  the fill port register, which is then in reset and drops it; the buffer
  and the pipe are cleared at the next edge, so nothing of it reaches the
  port (review row L7).
- Release 2.5's open items stand where they concern releases up to 2.5
  (README).
