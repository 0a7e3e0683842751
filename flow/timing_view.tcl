# Timing view of one corner and mode

source flow/setup.tcl
set ::clock_tree_built 1
set corner $corners
set mode $::env(SIGNOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
read_db $pnr_dir/final.odb

# Read sign-off's parasitics ahead of the constraints, because the port budgets count from the register nearest
# the mean clock arrival, which only the routed wires place as sign-off placed it.
read_spef $handoff_dir/${design}_$corner.spef
read_constraints
puts "timing_view: $corner corner, $mode mode"

# Write the flat constraints, in the units that they give
set sdc $handoff_dir/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.flat
set handle [open $sdc.flat]
set text [read $handle]
close $handle
set handle [open $sdc w]
puts $handle "# Portolan-PRA constraints, $mode mode, $corner corner\n"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
file delete $sdc.flat

# Write the model of the functional mode
if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
}

# Report the mean clock arrival at the registers and the worst paths, as the views see them
puts [format "timing_view: mean clock arrival at the registers, clk %.1f ps, apb_clk %.1f ps" \
    [mean_clock_arrival clk] [mean_clock_arrival apb_clk]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min_max -format end -group_path_count 1
