# Header lanes, registered at the west pins

set_input_delay {*}$outside -max 300 [get_ports hdr_*]
set_input_delay {*}$outside -min 0 [get_ports hdr_*]
