# Reset and scan ports

set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 270 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
