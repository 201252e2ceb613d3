// Clock pin probes of the phase check, for the runs that may look inside the design.

// The gates are cells in the RTL and in the mutated netlist, the partitions stay blocks in the top's netlists,
// and the merge buffer's SRAM takes the top's half-rate clock on port A and its quarter-rate clock on port B,
// so every group has a pin at each level.
bind sg13g2_slgcp_1 clock_phase_probe #(.KIND(clock_phase_pkg::KIND_GATE)) u_clock_phase_probe (.clock(GCLK));
bind trf_port clock_phase_probe #(.KIND(clock_phase_pkg::KIND_PARTITION)) u_clock_phase_probe (.clock(clk_div2));
bind RM_IHPSG13_2P_512x32_c2_bm_bist clock_phase_probe #(.KIND(clock_phase_pkg::KIND_MERGE_HALF))
  u_clock_phase_probe_a (.clock(A_CLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist clock_phase_probe #(.KIND(clock_phase_pkg::KIND_MERGE_QUARTER))
  u_clock_phase_probe_b (.clock(B_CLK));
