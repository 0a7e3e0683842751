Run 32: release build of e89ed7d (release 2.3)
===============================================

Commit e89ed7d carries ECO 2's RTL and bench patches, the eco2 stage, both
ECO 2 configurations with their recorded figures (run 29) and the own checks,
beside the unchanged sources of releases 1.0 to 2.2. It was cloned beside the
sign-off limits, given an empty build folder, and built with ``make release``
in an environment that held only ``PATH``, an empty ``HOME`` and
``FLOW_HOME``. The call rebuilt the 1.0 layout and applied ECO 1, rebuilt
release 2.0's derivative and the recovered derivative, added the spares to
the 1.1 layout and to the recovered derivative, made ECO 2 on both spare
layouts and synthesized its two reference netlists, signed off both ECO 2
layouts with ``--release`` and ran the own checks and the mask list on each,
and compared the kept DEFs. It ended with exit 0 after 5,124 s
(85 min 24 s).

A first release build of 1a30f97 was stopped during its first sign-off run:
CI on the same commit had failed at the mask list's bad cases, because the
mask list took its Python from ``PYTHON_EXE`` alone, which this environment
does not set, so the release's mask lists would have failed too. e89ed7d
takes ``python3`` where ``PYTHON_EXE`` is not set and fails plainly where
that Python lacks KLayout's module.

::

    SIGNOFF PASS portolan_pra_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS portolan_pra_l8_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       15 of 15 items passed, 156 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 214 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    build/pnr/final.def: OK
    build/eco/pnr/final.def: OK
    build/l8/pnr/final.def: OK
    build/l8_pr/pnr/final.def: OK
    build/sp/pnr/final.def: OK
    build/l8_sp/pnr/final.def: OK
    release exit 0 after 5124 s

Both reports give verdict PASS with ``release`` true and nothing left out.
The final DEFs of the 1.0, 1.1, 2.0, recovered 2.1 and both spare layouts
equal the released ones byte for byte (``runs/released_defs.md5``), and both
ECO 2 DEFs equal run 29's in the work tree (MD5 c6bfa106... for
``portolan_pra_eco2`` and 136277de... for ``portolan_pra_l8_eco2``), so the
record check passed against ``runs/signoff.csv`` for both.

Own checks
----------

==========================  ===========================  ===========================
check                       ``portolan_pra_eco2``        ``portolan_pra_l8_eco2``
==========================  ===========================  ===========================
clock slew, trunk, cells    pass: 98.13% trunk,          pass: 98.91% trunk,
                            SLVT 9.4%                    SLVT 9.8%
scan shift                  8 chains, chain 6 1,458      8 chains, chain 6 1,595
                            flops, 81 spare flops off    flops, 97 spare flops off
four-state reset check,     pass, pass                   pass, pass
RTL and netlist
netlist check's bad case    rejected                     --
floorplan                   pass                         pass
macros kept                 9 of 9                       10 of 10
spares after the change     47 used, 25 full clusters    46 used, 37 full clusters
                            left                         left
spare check's bad case      rejected                     --
upset run                   pass                         pass
mask list                   PASS: V1, M2, V2, M3, V3,    PASS: V1, M2, V2, M3, V3,
                            M4 changed                   M4 changed
==========================  ===========================  ===========================

Hand-offs
---------

``make l8eco2_handoff``, which makes ``eco2_handoff`` first, ran in the work
tree on run 29's layouts, which equal this run's, with exit 0 in 318 s: both
blocks' views with their spare and mask lists were written, read back and
loaded side by side into the small chip, where every pin of both binds and
every boundary group times at the fast corner ("handoff_load: PASS").

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` passed in 767 s on
e89ed7d and in 821 s on 1989927, which adds the bench groups of both ECO 2
configurations to CI, the spare tables and run records; both ran on a
machine that was building this release at the same time. It passed again in
777 s on f2434db, which adds this record, the release notes and the list of
released DEFs, on an otherwise idle machine. CI runs the lock
and design groups of every configuration, the bench groups of both ECO 2
configurations, the mapping's two bad cases and the mask list's two bad
cases on a GDS of the placed 1.0 layout with its spares, beside release
2.2's contents. The first CI run on 1a30f97 failed at the mask list's bad
cases (above).
