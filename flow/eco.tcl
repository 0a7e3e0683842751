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

# Check the routes, and reroute the marked nets from fresh guides, a round at a time
# Every round ends with a detailed route, because a round that only tore up the marked nets would leave them open.
set report $pnr_dir/reports/5_3_eco.drc.0.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
for {set round 1} {$round <= 4} {incr round} {
    set nets [marked_nets $report]
    puts "eco: round $round, [llength $nets] nets marked"
    if {![llength $nets]} break
    global_route -start_incremental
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
