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
