# Portolan-PRA clocks

# Define the core clock, slowed to the tester's rate in scan shift
# A speed grade's own SDC sets func_period before it sources this file.
if {![info exists func_period]} {
    set func_period 1241.2
}
set core_period $func_period
if {$sdc_mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]

# Define the APB clock
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Set the uncertainty
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
