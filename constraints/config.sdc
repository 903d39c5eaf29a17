# Configuration channels

set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set_input_delay {*}$outside -max 270 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_output_delay {*}$outside -max 270 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs
