# Timing-driven global placement

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_1_stitch

# Place for timing, with the chains in
global_placement -timing_driven -density $::env(PLACE_DENSITY)
clear_blockages
estimate_parasitics -placement

write_stage 3_2_global
report_stage 3_2_global
check_stage
