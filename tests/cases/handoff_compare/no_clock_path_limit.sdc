create_clock -name clk_src -period 6.451600 [get_ports {clk_src}]
set_input_delay 3.200000 -clock [get_clocks {clk_src}] -max [get_ports {cross_trigger_in}]
