# CLOCKS
create_clock -name clk_src -period 6.4516 [get_ports clk_src]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Divided clocks are made on the outputs of the divider gates, one in each gate group and one
# more for the quarter rate. Each passes one clk_src pulse in two or in four.
set div2_pins {}
set div4_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[string match *u_gate_div2* [get_full_name $gate]]} {
    lappend div2_pins $output
  } elseif {[string match *u_gate_div4* [get_full_name $gate]]} {
    lappend div4_pins $output
  }
}
create_generated_clock -name clk_div2 -source [get_ports clk_src] -master_clock clk_src -edges {1 2 5} $div2_pins
create_generated_clock -name clk_div4 -source [get_ports clk_src] -master_clock clk_src -edges {1 2 9} $div4_pins

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK TRANSITION
# The trees aim at 0.2 ns at the sinks at the slow corner. The limit on every pin of a tree keeps the
# fifth of it that the router holds back for extraction.
set_max_transition -clock_path 0.25 [all_clocks]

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

# Probe ingress
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 5.2 [get_ports {probe*_valid probe*_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {probe*_valid probe*_data*}]
set_output_delay {*}$outside -max 5.2 [get_ports {probe*_ready probe*_phase}]
set_output_delay {*}$outside -min 0.0 [get_ports {probe*_ready probe*_phase}]

# Readout
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 12.9 [get_ports readout_ready]
set_input_delay {*}$outside -min 0.0 [get_ports readout_ready]
set_output_delay {*}$outside -max 12.9 [get_ports {readout_valid readout_data* readout_phase}]
set_output_delay {*}$outside -min 0.0 [get_ports {readout_valid readout_data* readout_phase}]

# Neighbours also sample the phase outputs on clk_src, with 3.2 ns outside as for the cross-trigger
set outside [at_mean_arrival clk_src]
set_output_delay {*}$outside -max 3.2 -add_delay [get_ports {probe*_phase readout_phase}]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports {probe*_phase readout_phase}]

# Cross-trigger
set_input_delay {*}$outside -max 3.2 [get_ports cross_trigger_in]
set_input_delay {*}$outside -min 0.0 [get_ports cross_trigger_in]
set_output_delay {*}$outside -max 3.2 [get_ports cross_trigger_out]
set_output_delay {*}$outside -min 0.0 [get_ports cross_trigger_out]

# Test pins are static in operation. The layout flow still times them here, with 30% of the core
# period outside, so that scan enable gets its buffer tree.
set test_share [expr {0.3 * 6.4516}]
set chains {}
foreach way {in out} {
  foreach port [get_ports scan_${way}*] {
    set domain [expr {[string match {*\[18\]} [get_full_name $port]] ? "pclk" : "core"}]
    dict lappend chains $domain,$way $port
  }
}
set_input_delay {*}$outside -max $test_share [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $test_share [dict get $chains core,in]
set_input_delay {*}$outside -min 0.0 [dict get $chains core,in]
set_output_delay {*}$outside -max $test_share [dict get $chains core,out]
set_output_delay {*}$outside -min 0.0 [dict get $chains core,out]

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Scan chain 18 is on pclk
set pclk_share [expr {0.3 * 20.0}]
set_input_delay {*}$outside -max $pclk_share [dict get $chains pclk,in]
set_input_delay {*}$outside -min 0.0 [dict get $chains pclk,in]
set_output_delay {*}$outside -max $pclk_share [dict get $chains pclk,out]
set_output_delay {*}$outside -min 0.0 [dict get $chains pclk,out]

# RESETS
# Both reset pins are asynchronous and released through synchronizers. Assertion is bounded to
# one period of the clock that each resets, which also covers the test-mode bypass.
set_max_delay 6.4516 -from [get_ports rst_n]
set_max_delay 20.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB HANDSHAKE
# Request, acknowledge and busy cross through synchronizers, and the address, data and response
# words are held until the far side has seen the handshake. Each crossing is bounded to one
# clk_src period so that a word settles before the synchronized control that samples it.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_src]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk_src] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_src]
set_false_path -hold -from [get_clocks clk_src] -to [get_clocks pclk]
