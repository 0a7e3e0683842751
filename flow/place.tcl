# Placement repair and legalization

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_2_global
estimate_parasitics -placement

# Repair slew, load and fanout, then legalize
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

write_stage 3_3_place
report_stage 3_3_place
run_hook place_reports
