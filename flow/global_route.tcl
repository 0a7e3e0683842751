# Global routing and repair

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage 4_cts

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

# Size up each clock buffer that drives a pin over the 50 ps clock limit, until its pins are 5 ps under it
# The tree repair aims at the flops' clock pins alone, and left two clock gate inputs behind one BUFx8 at 56 ps,
# which were still 53 ps on the extracted routes.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_slew_limit 50.0
set sized 0
foreach net [get_nets -hierarchical clknet*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$worst <= $clock_slew_limit} continue
    while {$worst > $clock_slew_limit - 5.0
            && [regexp {^(BUFx\w+)_(ASAP7_75t_\w+)$} [get_property $driver ref_name] -> size flavour]} {
        set next [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
        if {$next eq ""} break
        replace_cell $driver ${next}_$flavour
        estimate_parasitics -global_routing
        set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $loads {get_property $pin slew_max}]]
    }
    puts [format "global route: %s now %s, clock pins at %.1f ps" [get_full_name $driver] \
        [get_property $driver ref_name] $worst]
    incr sized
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
global_route -end_incremental -congestion_report_file $pnr_dir/reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing

write_stage 5_1_grt
report_stage 5_1_grt
