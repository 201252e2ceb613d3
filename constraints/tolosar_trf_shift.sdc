# CLOCKS
# Test mode forces the divider gates open, so every related register shifts on clk_src
create_clock -name clk_src -period 40.0 [get_ports clk_src]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK TRANSITION
# The trees aim at 0.2 ns at the sinks at the slow corner. The limit on every pin of a tree keeps the
# fifth of it that the router holds back for extraction.
set_max_transition -clock_path 0.25 [all_clocks]

# MODE
# Shift: test mode selects the reset bypass and opens the divider gates, scan enable opens the
# other gates and selects the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set chains {}
foreach way {in out} {
  foreach port [get_ports scan_${way}*] {
    set domain [expr {[string match {*\[18\]} [get_full_name $port]] ? "pclk" : "core"}]
    dict lappend chains $domain,$way $port
  }
}

# Related-clock pins and chains 0 to 17
set inputs [get_ports {probe*_valid probe*_data* readout_ready cross_trigger_in}]
set outputs [get_ports {probe*_ready probe*_phase readout_valid readout_data* readout_phase cross_trigger_out}]
set outside [at_mean_arrival clk_src]
set_input_delay {*}$outside -max 10.0 [concat $inputs [dict get $chains core,in]]
set_input_delay {*}$outside -min 0.0 [concat $inputs [dict get $chains core,in]]
set_output_delay {*}$outside -max 10.0 [concat $outputs [dict get $chains core,out]]
set_output_delay {*}$outside -min 0.0 [concat $outputs [dict get $chains core,out]]

# APB pins and chain 18
set inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 [concat $inputs [dict get $chains pclk,in]]
set_input_delay {*}$outside -min 0.0 [concat $inputs [dict get $chains pclk,in]]
set_output_delay {*}$outside -max 10.0 [concat $outputs [dict get $chains pclk,out]]
set_output_delay {*}$outside -min 0.0 [concat $outputs [dict get $chains pclk,out]]

# RESETS
# In test mode each reset pin drives its flops through the bypass, and the tester holds it
# inactive while it shifts. Assertion is bounded to one shift period.
set_max_delay 40.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB HANDSHAKE
# The handshake crossings stay asynchronous while shifting, since each chain keeps to one clock.
# They keep the functional bound of one clk_src period.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_src]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk_src] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_src]
set_false_path -hold -from [get_clocks clk_src] -to [get_clocks pclk]
