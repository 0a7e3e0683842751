# Crossings and asynchronous pins

# Use one bound for every crossing path, the core clock's functional period
set crossing_delay $func_period

# Bound every path between clk and apb_clk to one core period. The clocks are asynchronous, and each path ends at a
# two-flop synchronizer or carries data that waits for a synchronized bit, which takes two core periods at least.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]

# Drop hold between the two clocks, since asynchronous edges keep no fixed distance to check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Anchor each reset pin to its clock. The pins are asynchronous, so the delay of 0 only gives the hold exception a path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# Bound each reset pin to one core period and drop its hold check. The pin has no phase, and it reaches a two-flop
# synchronizer, or every register of its domain through the test-mode bypass.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Bound test_mode in the flow, where no mode holds it
if {$sdc_mode eq "flow"} {
    set_input_delay -clock clk 0 [get_ports test_mode]
    # Treat test_mode like a reset pin, because it is static through a test and selects the reset bypass.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}
