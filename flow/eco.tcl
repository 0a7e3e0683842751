# Timing and routing repair on the routed database

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage 5_2_route
set block [ord::get_db_block]

# Repair timing and the limits on extracted wires
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
run_hook routed_timing

# Name the signal nets of the router's markers in a report
proc marked_nets {report} {
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    close $handle
    dict keys $names
}

# Move each tie cell that drives a marked net 2 um further from the macro pin that it ties, and give back the
# names of every cell that the legalizer then moved
# Repair gives every tied macro pin a tie cell of its own. Four of them stood in a square beside four pins of
# g_bank[5] 0.144 um apart, and two of those nets could reach their pins only by vias on one M5 track, whose line
# ends broke the end-of-line rule in every round.
proc move_tie_cells {nets} {
    set block [ord::get_db_block]
    set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set tie ""
        set macro ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^TIE} [[$inst getMaster] getName]]} {
                set tie $inst
            } elseif {[[$inst getMaster] isBlock]} {
                set macro $inst
            }
        }
        if {$tie eq "" || $macro eq ""} continue
        lassign [$tie getLocation] x y
        if {$x < [[$macro getBBox] xMin]} {
            $tie setLocation [expr {$x - $step}] $y
        } else {
            $tie setLocation [expr {$x + $step}] $y
        }
        puts "eco: tie cell [$tie getName] moved 2 um from [$macro getName]"
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
            lappend moved [$inst getName]
        }
    }
    return $moved
}

# Check the routes, and reroute the marked nets from fresh guides, a round at a time
# Every round ends with a detailed route, because a round that only tore up the marked nets would leave them open.
# Nets that are marked twice in a row have their tie cells moved, and every net of a moved cell is routed again.
set report $pnr_dir/reports/5_3_eco.drc.0.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
set last_nets {}
for {set round 1} {$round <= 4} {incr round} {
    set nets [marked_nets $report]
    puts "eco: round $round, [llength $nets] nets marked"
    if {![llength $nets]} break
    global_route -start_incremental
    if {[lsort $nets] eq [lsort $last_nets]} {
        foreach name [move_tie_cells $nets] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend nets [$net getName]
                }
            }
        }
        set nets [lsort -unique $nets]
    }
    set last_nets [marked_nets $report]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set report $pnr_dir/reports/5_3_eco.drc.$round.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
}
file copy -force $report $pnr_dir/reports/5_3_eco.drc.rpt

write_stage 5_3_eco
