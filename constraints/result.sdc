# Results, launched from registers at the east pins

set_output_delay {*}$outside -max 340 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]
