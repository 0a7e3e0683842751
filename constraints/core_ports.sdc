# Core clock ports

# Budget the aggressor port
set agg_inputs [get_ports {agg_valid agg_data*}]
set_input_delay {*}$core_edge -max 500 $agg_inputs
set_input_delay {*}$core_edge -min 0 $agg_inputs
set_output_delay {*}$core_edge -max 480 [get_ports agg_ready]
set_output_delay {*}$core_edge -min 0 [get_ports agg_ready]

# Budget the book update port
set upd_inputs [get_ports {upd_valid upd_data*}]
set_input_delay {*}$core_edge -max 560 $upd_inputs
set_input_delay {*}$core_edge -min 0 $upd_inputs
set_output_delay {*}$core_edge -max 480 [get_ports upd_ready]
set_output_delay {*}$core_edge -min 0 [get_ports upd_ready]

# Budget the fill port
set fill_outputs [get_ports {fill_valid fill_data* fill_level* fill_last}]
set_output_delay {*}$core_edge -max 435 $fill_outputs
set_output_delay {*}$core_edge -min 0 $fill_outputs
set_input_delay {*}$core_edge -max 520 [get_ports fill_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fill_ready]
