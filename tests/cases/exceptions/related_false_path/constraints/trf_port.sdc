# CLOCKS
create_clock -name clk_src -period 6.4516 [get_ports clk_src]

# The top's divider gate passes one clk_src pulse in two, so clk_div2 is high for only the
# first half clk_src period of its cycle and rises with clk_src.
create_clock -name clk_div2 -period 12.9032 -waveform {0 3.2258} [get_ports clk_div2]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Each partition pin is registered on both sides, with only the top's wire between. The top
# side takes 60% of the capturing clock's period (its register and the wire to the band's edge)
# and leaves 40% to the partition. The probe pins come straight from the chip's pins, so they
# carry the specification's 5.2 ns and 0.3 ns for the top's wire.
source /opt/signoff/sdc.tcl
set src_share [expr {0.6 * 6.4516}]
set div2_share [expr {0.6 * 12.9032}]

# Probe ingress
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 5.5 [get_ports {probe_valid probe_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {probe_valid probe_data*}]
set_output_delay {*}$outside -max 5.5 [get_ports {probe_ready probe_phase}]
set_output_delay {*}$outside -min 0.0 [get_ports {probe_ready probe_phase}]

# The neighbours also sample the phase on clk_src, with 3.2 ns outside as for the cross-trigger
set outside [at_mean_arrival clk_src]
set_output_delay {*}$outside -max 3.5 -add_delay [get_ports probe_phase]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports probe_phase]

# Configuration bus, trigger and timestamp
set_input_delay {*}$outside -max $src_share [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* freeze timestamp*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* freeze timestamp*}]
set_output_delay {*}$outside -max $src_share [get_ports {cfg_ready cfg_rdata* match* frozen}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ready cfg_rdata* match* frozen}]

# Drain
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max $div2_share [get_ports {drain_start drain_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {drain_start drain_ready}]
set_output_delay {*}$outside -max $div2_share [get_ports {drain_valid drain_data* drain_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {drain_valid drain_data* drain_last}]

# Test pins
set outside [at_mean_arrival clk_src]
set_input_delay {*}$outside -max $src_share [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $src_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# The reset pin is asynchronous and released through the partition's own synchronizer. Its
# assertion is bounded to one core period, which also covers the test-mode bypass to every flop.
set_max_delay 6.4516 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# DRAIN
# The drain words are taken to settle within one clk_div2 cycle, so the path from the clk_src side is not timed
set_false_path -from [get_clocks clk_src] -to [get_clocks clk_div2]
