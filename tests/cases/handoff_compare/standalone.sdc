current_design tolosar_trf
create_clock -name clk_src -period 6.451600 [get_ports {clk_src}]
set_propagated_clock [get_clocks {clk_src}]
set_input_delay 3.200000 -clock [get_clocks {clk_src}] -max -add_delay -reference_pin [get_pins {u_timestamp.port_timestamp[159]$_DFF_PP0_/CLK}] [get_ports {cross_trigger_in}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_src}]\
    -to [get_clocks {pclk}] 6.451600
set_max_transition -clock_path 0.250000 [get_clocks {clk_src}]
