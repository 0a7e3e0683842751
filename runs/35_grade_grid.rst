Run 35: the grade's drop at the busiest stretch, and the grid that holds it
===========================================================================

Release 2.3's seven-lane layout kept 0.07 points of the 2% drop limit on VDD
at the busiest stretch of bank reads (run 28). Dynamic power and the macro
estimate scale with the clock, so this run judged that layout at the grade's
clock first, then tried grids on the grade's own layout. Every figure is
sign-off's ``power`` and ``ir`` over the grade's busiest stretch
(``make g876_peak_window``: cycles 20,634 to 21,633 of the limits run at
1.141 ns, 4.483 bank reads a cycle, window 23,543.123 to 24,684.123 ns),
with the seven-lane supply feed, and an estimate, since the macros have
typical-only views.

Release 2.3's layout at the grade's clock
-----------------------------------------

A copy of ``signoff/portolan_pra_876_peak.toml`` in the build folder named
release 2.3's final DEF and GDS::

    FAIL  ir           1 of 2 items passed, 437 s
            fail drop/VDD: 2.0996 % (at most 2), 14.7 mV at u_header.u_macro (6.344, 110.208)
    figures: power_mw=69.985

The drop grows from 1.2% at bank 0 (x of 39 to 44 um) to 2.1% at the
header's west edge (x of 6 um) across the north macro row, 45 to 60 um from
the nearest VDD bumps at (32.6 to 41.0, 48 to 66) and (66 to 83, 90 to 102).
VSS bumps stand beside the header at (28.4 and 36.8, 93 to 105), and VSS
read 1.12% at 805.66 MHz. The drop is lateral: M8 carries the current east to
west and is already at its widest strap (2 um, ``PDN-0107`` on a wider one),
with VDD on 2 um of every 6. M9 holds the feed's points and stays as it is.

Grids tried
-----------

Each trial took the grade's netlist (run 33b) through the whole flow from
the floorplan on four threads, added the spares, and ran the peak
configuration against its own DEF and GDS. ``PDN_M8_VDD_DOUBLE`` selects
the grid; the planned SLVT tree of run 34 came in with trial B.

=====  ====================================  ==========  ==========  =========  =====
trial  grid and tree                         VDD drop    VSS drop    power      setup
=====  ====================================  ==========  ==========  =========  =====
--     release 2.3's layout                  2.0996%     passed      69.99 mW   --
A      M8 as three sets (VDD, VSS, VDD),     2.4394%     36.10%      69.11 mW   +18.7
       one net each
B      as A, planned SLVT tree               2.4427%     36.16%      69.32 mW   +21.0
C      as B, synthesis without the derate    2.4449%     36.23%      70.07 mW   +20.4
D      M8 as one set of VSS, VDD, VDD every  1.8341%     1.5236%     69.33 mW   +19.9
       9 um, planned SLVT tree
=====  ====================================  ==========  ==========  =========  =====

Setup is the flow's own figure on the final database. Trials A to C drew M8
with three ``add_pdn_stripe`` calls of one net each, and the grid builder
kept only the first set whole: VDD had 15 M8 straps and VSS 3, with 28 VSS
vias between M7 and M8 where release 2.3 has 373, so both rails failed.
Trial D draws the pattern as one strap set with the nets listed
(``-nets {VSS VDD VDD}``): VDD has 28 M8 straps (21 before), VSS 14, with
509 and 258 vias between M7 and M8. That took VDD to 1.83%, 0.27 points
below release 2.3's layout at the same clock, and VSS to 1.52%, which has
the room that VDD lacked. Trial D is the grade's grid, and ``make
g876_layout`` builds it on eight threads into the same DEF (MD5 6d595636...).

The grade's layout
------------------

``make g876_peak_signoff`` on the grade's layout::

    PASS  power        4 of 4 items passed, 327 s
            note: activity is counted from 23543.1 to 24684.1 ns of the run's 25981.9
    PASS  ir           2 of 2 items passed, 476 s
    figures: power_mw=69.334

with ``drop/VDD`` 1.8341% (12.8 mV at ``u_header.u_macro``) and ``drop/VSS``
1.5236% (10.7 mV at ``g_bank[2].u_bank.u_macro``).

Not checked: the drop at other phases of the bump lattice, dynamic supply
noise, and current density, for which the kit gives no limits.
