# CLOCKS
create_clock -name clk_src -period 40.0 [get_ports clk_src]

# The top forces its divider gates open in test mode, so clk_div2 is clk_src itself
create_clock -name clk_div2 -period 40.0 [get_ports clk_div2]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift: test mode selects the reset bypass and scan enable selects the chains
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
# The chip's pins carry 10 ns of the 40 ns shift period. The partition adds 2 ns for the top's
# wire from the south edge and uses the same 12 ns at the pins that top registers drive.
source /opt/signoff/sdc.tcl
set inputs [get_ports {probe_valid probe_data* cfg_valid cfg_write cfg_addr* cfg_wdata* freeze timestamp* drain_start drain_ready scan_in*}]
set outputs [get_ports {probe_ready probe_phase cfg_ready cfg_rdata* match* frozen drain_valid drain_data* drain_last scan_out*}]

set outside [at_mean_arrival clk_src]
set_input_delay {*}$outside -max 12.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 12.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESET
# In test mode the reset pin drives every flop through the bypass, and the tester holds it
# inactive while it shifts. Its assertion is bounded to one shift period.
set_max_delay 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
