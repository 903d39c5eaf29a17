# Functional mode at 1.475 GHz, times in ps and loads in fF

set clock_period 678
set constraints_dir [file dirname [info script]]
source $constraints_dir/clock.sdc
source $constraints_dir/derate.sdc
source $constraints_dir/boundary.sdc

# Scan is off in the functional mode, so the scan muxes and the clock gates' test enables pass no path.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source $constraints_dir/header.sdc
source $constraints_dir/result.sdc
source $constraints_dir/config.sdc
source $constraints_dir/test.sdc
