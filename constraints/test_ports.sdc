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

# Budget the scan enable, which reaches the APB registers through the crossing bound
set_input_delay {*}$core_edge -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
