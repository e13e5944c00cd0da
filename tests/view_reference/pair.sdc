create_clock -name clk -period 1000 [get_ports clk]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock 400 [get_ports d]
set_output_delay {*}$core_clock 400 [get_ports q]
