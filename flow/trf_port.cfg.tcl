source flow/platform.tcl
source flow/outline.tcl

# DESIGN
set design trf_port
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# FLOORPLAN
set utilization 0.62
set growth 1.20                   ;# clock tree, hold and repair buffers after placement
set core_margin {10.08 11.34}     ;# whole sites and rows
set east_room 150.0               ;# least core east of the keep-out
set signal_layers Metal2-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}   ;# TopMetal2 is the chip's

# MACRO PLACEMENT
set channel_table RM_IHPSG13_2P_256x32_c2_bm_bist
set trace_buffer RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 20.0
set macro_gap 20.0
set keepout_clearance 40.0

# PIN PLACEMENT
set pin_layer_hor Metal3
set pin_layer_ver Metal2
set west_ports {probe_*}
set clock_ports {clk_src clk_div2 rst_n}

# POWER GRID
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# GLOBAL PLACEMENT
set place_density 0.62

# SCAN
set scan_groups {
  related {clk_src clk_div2} {0 1 2 3}
}
set scan_chain_in {scan_in[%d]}
set scan_chain_out {scan_out[%d]}
set sync_first_stage {*.stage1$*} ;# a synchronizer's first flop
set scan_lane_height 30.0         ;# distance between the turns of a chain

# GLOBAL ROUTING
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
