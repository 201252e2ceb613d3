create_clock -name clk_src -period 6.4516 [get_ports clk_src]
set_max_transition -clock_path 0.25 [all_clocks]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_src]
set_input_delay {*}$outside -max 3.2 [get_ports cross_trigger_in]
