# Portolan-PRA constraints

# Work in the kit's units
set_cmd_units -time ps -capacitance fF

# Pick the mode
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# Read the clocks and the grade
set constraint_dir [file dirname [file normalize [info script]]]
source $constraint_dir/clocks.sdc
source $constraint_dir/grade.tcl

# Hold the test pins
if {$sdc_mode eq "func"} {
    # Hold both test pins low in func, so that the scan muxes pass D and each reset goes through its synchronizer.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Hold both test pins high in shift, so that the chains shift and the reset pins bypass their synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]
source $constraint_dir/core_ports.sdc
source $constraint_dir/apb_ports.sdc
source $constraint_dir/test_ports.sdc

# Bound the crossings and asynchronous pins
source $constraint_dir/crossings.sdc
