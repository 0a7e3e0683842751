# Timing-driven global placement

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_1_stitch

# Place for timing, with the chains in
# Keep the placer's own repair passes out of the netlist. They buffer at overflows of 0.3 and 0.18, on wires that
# the finished placement no longer has, and kept 15,500 of those buffers in run 06.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
clear_blockages
estimate_parasitics -placement

write_stage 3_2_global
report_stage 3_2_global
check_stage
