# Flat constraints with a misspelled port

set_units -time ps -capacitance fF
create_clock -name clk -period 1241.2000 [get_ports {clk}]
create_clock -name apb_clk -period 10000.0000 [get_ports {apb_clk}]
set_clock_uncertainty -setup 37.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_input_delay 500.0000 -clock [get_clocks {clk}] -max [get_ports {agg_dat[0]}]
