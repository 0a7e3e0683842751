# Detailed routing

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage 5_1_grt

# Route on M2 to M7, leaving M8 and M9 to the grid
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $pnr_dir/reports/5_2_route.drc.rpt \
    -verbose 1
check_antennas -report_file $pnr_dir/reports/5_2_route.antenna.rpt

write_stage 5_2_route
