# Test ports

# Budget chains 0 to 6 on the core clock
set core_scan_delay [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Budget chain 7 on the APB clock
set apb_scan_delay [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_edge -max $apb_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $apb_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# Budget the scan enable in the sign-off modes, which hold it by case analysis
if {$sdc_mode ne "flow"} {
    set_input_delay {*}$core_edge -max $core_scan_delay [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# Bound the scan enable in the flow, where no mode holds it
if {$sdc_mode eq "flow"} {
    set_input_delay -clock clk 0 [get_ports scan_en]
    # Bound scan_en to 5 ns and drop its hold check, because it is held at 0 in func and changes only between
    # shift cycles of 100 MHz, whose 10 ns leave 6 ns inside the block after the tester's 40%.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
