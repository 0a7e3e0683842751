# Power recovery after the clock tree

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage 4_cts
estimate_parasitics -placement
report_stage 4_1_before_recovery

# Swap a cell to another master, and take the swap back unless every path through the output keeps the margin
proc try_swap {inst master slew_limit} {
    set old [$inst getMaster]
    $inst swapMaster $master
    set output [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
    set slack [get_property $output slack_max]
    set slew [get_property $output slew_max]
    if {($slack ne "" && $slack < $::setup_margin) || ($slew ne "" && $slew > $slew_limit)} {
        $inst swapMaster $old
        return 0
    }
    return 1
}

# Keep the clock tree's buffers, inverters and gates as the tree step sized them, for the clock slew limit
set tree_cells {}
set pending [lmap port {clk apb_clk} {[[ord::get_db_block] findBTerm $port] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        if {[dict exists $tree_cells [$inst getName]]} continue
        dict set tree_cells [$inst getName] 1
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}
puts "recover: [dict size $tree_cells] clock tree cells kept"

set setup_margin $::env(RECOVER_SETUP_MARGIN)
set slew_target 72.0
set db [ord::get_db]

# Size scan flops on free-running leaves down one drive step a pass, from the x4 that placement and repair chose
# In release 2.0's sign-off table an x4 flop took 0.97 uW on the workload against 0.41 uW for an x1, most of it
# on the clock pin, which toggles whether or not the data does. A flop behind a clock gate sees few edges, so its
# drive costs little, and the first recovered layout sized 12,000 flops down: their outputs then took 657 buffers
# against the routed slew limit at global routing, and the notch's corner went over its share of tracks. Flops on
# gated clocks therefore keep their drive, and the others keep 60 ps of output slew at placement for the routes.
set flop_slew_target 60.0
set free_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend free_flops $inst
    }
}
puts "recover: [llength $free_flops] flops on free-running leaves"
for {set pass 1} {$pass <= 3} {incr pass} {
    set resized 0
    foreach inst $free_flops {
        if {![regexp {^SDFHx([234])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
        incr resized [try_swap $inst [$db findMaster SDFHx[expr {$drive - 1}]_ASAP7_75t_$vt] $flop_slew_target]
    }
    puts "recover: pass $pass, $resized flops sized down"
}

# Raise the threshold of cells whose paths keep the margin, SLVT to LVT and LVT to RVT
# Synchronizer stages keep the flavour that synthesis gave them, since their slack says nothing of their MTBF.
set keep_sync_stages [expr {[info exists ::env(SYNC_STAGE_VT)] && $::env(SYNC_STAGE_VT) ne ""}]
foreach {from to} {SL L L R} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp "^(\\w+)_ASAP7_75t_$from\$" $master -> base] || [regexp {^(TAPCELL|FILLER)} $base]} continue
        if {[$inst getFirstOutput] eq "NULL" || [dict exists $tree_cells [$inst getName]]} continue
        if {$keep_sync_stages && [string match {*.sync_stage[12]*} [$inst getName]]} continue
        set other [$db findMaster ${base}_ASAP7_75t_$to]
        if {$other eq "NULL"} continue
        incr swapped [try_swap $inst $other $slew_target]
    }
    puts "recover: $swapped cells from ${from}VT to ${to}VT"
}
estimate_parasitics -placement

# Mend any end that the recovery pushed past setup or hold
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
repair_design
if {![run_hook recover_repair]} {
    repair_timing -setup -sequence size,vt_swap,swap
}
if {![run_hook repair_hold]} {
    repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement
estimate_parasitics -placement

write_stage 4_2_recover
report_stage 4_2_recover
