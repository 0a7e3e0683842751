# Global routing and repair

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
set route_from 4_cts
if {[info exists ::env(ROUTE_FROM)]} {
    set route_from $::env(ROUTE_FROM)
}
read_stage $route_from

# Route, keeping a quarter of the tracks below M6 for the detailed router and a tenth on M6 and M7
# M6 and M7 carry long wires with few vias, and a quarter left 78 edges over their share on M6 over g_bank[5],
# where no horizontal track below M6 crosses the macro.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# Repair the tree, the limits, setup and hold on the routed estimates, and route what changed
global_route -start_incremental
run_hook grt_clock_tree
estimate_parasitics -global_routing

# Size up each clock buffer that drives a pin over 45 ps, until its pins are at 45 ps or under
# The tree repair aims at the flops' clock pins alone, and left buffers that drive ten clock gates at 49 ps. On
# run 11's layout this estimate read no tree pin more than 1.4 ps under sign-off's extraction, so 45 ps here keeps
# sign-off's reading about 3 ps inside the limit.
# A larger buffer loads the net above it, so the nets are checked again until none changes.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_slew_aim 45.0
set sized 0
set stuck {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach net [get_nets -hierarchical clknet*] {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $clock_slew_aim} continue
        set before [get_property $driver ref_name]
        while {$worst > $clock_slew_aim
                && [regexp {^(BUFx\w+)_(ASAP7_75t_\w+)$} [get_property $driver ref_name] -> size flavour]} {
            set next [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
            if {$next eq ""} break
            replace_cell $driver ${next}_$flavour
            estimate_parasitics -global_routing
            set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
        }
        if {[get_property $driver ref_name] eq $before} {
            dict set stuck [get_full_name $driver] $worst
            continue
        }
        puts [format "global route: pass %d, %s from %s to %s, clock pins at %.1f ps" $pass [get_full_name $driver] \
            $before [get_property $driver ref_name] $worst]
        incr changed
        incr sized
    }
    if {!$changed} break
}
dict for {name worst} $stuck {
    puts [format "global route: %s can't be sized up, clock pins at %.1f ps" $name $worst]
}
puts "global route: $sized clock buffers sized up"

# Repair the limits, setup and hold
repair_design
repair_timing -setup -sequence size,vt_swap,swap
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
if {![run_hook repair_hold]} {
    repair_timing -hold -hold_margin 5
}
detailed_placement
set congestion_report $pnr_dir/reports/5_1_grt.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Route every net again where the first route left markers, since the incremental route reports only its own
# Its report would otherwise hold the first route's markers, whether or not the repair's routes cleared them.
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL" && [file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "global route: the first route's markers stand in the report, routing every net again"
    odb::dbMarkerCategory_destroy $first_markers
    file delete $congestion_report
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report
}
estimate_parasitics -global_routing

# Stop before detailed routing if any gcell edge is left over its share
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "global route: FAIL, overflow remains, see $congestion_report"
    exit 1
}
puts "global route: no gcell edge over its share"

write_stage 5_1_grt
report_stage 5_1_grt
