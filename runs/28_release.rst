Run 28: release build of 161dc63 (release 2.2)
===============================================

Commit 161dc63 carries the spare stage, the configurations of both spare
layouts with their recorded figures, the own checks and the busiest-stretch
configurations, beside the unchanged sources of releases 1.0 to 2.1. It was
cloned beside the sign-off limits, given an empty build folder, and built
with ``make release`` in an environment that held only ``PATH``, an empty
``HOME`` and ``FLOW_HOME``. The call rebuilt the 1.0 layout and applied
ECO 1, rebuilt release 2.0's derivative and the recovered derivative, added
the spares to the 1.1 layout and to the recovered derivative, signed off both
spare layouts with ``--release`` and ran the own checks on each, ran
sign-off's ``power`` and ``ir`` at the busiest stretch on both, and compared
the kept DEFs. It ended with exit 0 after 4,582 s (76 min 22 s). ``make
l8sp_handoff``, which makes ``sp_handoff`` first, followed in the same clone
with exit 0 in 104 s.

::

    SIGNOFF PASS portolan_pra_sp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS portolan_pra_l8_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 214 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=57471 die_area_um2=27777 ... power_mw=43.763 period_ns=1.2412 setup_slack_ns=0.02169 hold_slack_ns=0.00753
    build/pnr/final.def: OK
    build/eco/pnr/final.def: OK
    build/l8/pnr/final.def: OK
    build/l8_pr/pnr/final.def: OK

Both reports give verdict PASS with ``release`` true and nothing left out.
The final DEFs of the 1.0, 1.1 and 2.0 layouts equal run 20's and the
recovered derivative's equals run 23's, byte for byte
(``runs/released_defs.md5``). The spare layouts' final DEFs equal those of
run 25 in the work tree (MD5 28da6b3a... for ``portolan_pra_sp`` and
b65b6d4a... for ``portolan_pra_l8_sp``), so the record check passed against
``runs/signoff.csv`` for both. After the build, ``git status`` in the clone
showed no change.

Own checks
----------

==========================  ===========================  ===========================
check                       ``portolan_pra_sp``          ``portolan_pra_l8_sp``
==========================  ===========================  ===========================
clock slew, SS and FF       44.2 and 36.0 ps             43.4 and 34.1 ps
trunk on M6 and M7          98.13%                       98.91%
SLVT cells                  9.4% of 60,071               9.8% of 67,496
scan shift                  8 chains, 82 spare flops     8 chains, 98 spare flops
                            off them                     off them
four-state reset check      pass                         pass
floorplan                   pass, spare flops apart      pass, spare flops apart
macros kept                 9 of 9 in release 1.0's      10 of 10 in release 2.0's
                            places and orientations      places and orientations
spares                      41 full clusters, every      49 full clusters, every
                            cell within 20 um            cell within 20 um
spare check's bad cases     both rejected                both rejected
spare flop on a functional  rejected                     --
net (scan trace)
upset run                   pass                         pass
==========================  ===========================  ===========================

Busiest stretch
---------------

``make peak_signoff`` ran beside the derivative's sign-off::

    portolan_pra_sp_peak     drop/VDD 1.9317 % (at most 2), 13.5 mV at u_header.u_macro (6.344, 110.208)
                             drop/VSS 1.1189 % (at most 2), 7.83 mV at g_bank[2].u_bank.u_macro (72.2, 109.824)
                             figures: power_mw=64.39
    portolan_pra_l8_sp_peak  drop/VDD 1.3816 % (at most 2), 9.67 mV at g_bank[0].u_bank.u_macro (6.344, 117.216)
                             drop/VSS 0.90957 % (at most 2), 6.37 mV at clkbuf_leaf_20_clk (101.034, 125.82)
                             figures: power_mw=67.742

Hand-off
--------

``make sp_handoff`` and ``make l8sp_handoff`` wrote both blocks' views under
their own cell names, with a spare list each (656 and 784 spares; 402 and 22
free-running leaves of the core clock without port registers, of which each
cluster's three nearest are listed), read back both abstracts (599 pins on
the edges of the L, no obstruction over the notch), and loaded both blocks
side by side into the small chip: each binds all 597 signal pins at both
corners, and every boundary group timed at both corners.

CI
--

``.ci/run`` in a fresh clone of 8aa8adb, which adds the integration notes,
the DRC comparison's script and the tool table to 161dc63, with an empty
``HOME``, passed in 781 s, on a machine that was building this release
and running DRC draws at the same time. It ran the lock and design groups of
both spare configurations and both peak configurations, the spare stage on
the placed 1.0 layout with the spare check, its bad cases and the scan
trace's bad case, and the busiest-stretch search with its bad cases, beside
release 2.1's contents. It passed again in 875 s on 97cefef, which adds
only documents and run records to 8aa8adb.

Notes
-----

- The CI clone had no lock beside it, so sign-off's lock check there was not
  applicable; the release clone's lock check passed.
- The release's busiest-stretch runs end in SIGNOFF PARTIAL, as ``--only``
  runs do; both of their checks passed.
