# First placement and scan stitching

source flow/setup.tcl
source flow/scan.tcl
read_stage 2_pdn

# Place without timing, only to find the flops' neighbourhoods
global_placement -density $::env(PLACE_DENSITY)
clear_blockages

# Stitch the chains by location
scan_stitch

write_stage 3_1_stitch
