# Timing view of one corner

source flow/setup.tcl
set ::clock_tree_built 1
set corner $corners
set handoff_dir $::env(HANDOFF_DIR)
read_db $pnr_dir/final.odb
read_constraints
source $platform/setRC.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# Write the model, and the flat constraints that it was made from
write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
write_sdc -no_timestamp $handoff_dir/${design}_$corner.sdc
report_checks -path_delay min_max -format end -group_path_count 1
