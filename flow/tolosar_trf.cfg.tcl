source flow/platform.tcl
source flow/outline.tcl

# DESIGN
set design tolosar_trf
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {trf_port}

# FLOORPLAN
set core_margin {10.08 11.34}     ;# whole sites and rows
set strip_least 400.0             ;# merge SRAM column, halo and the merge logic beside it
set signal_layers Metal2-TopMetal1
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# MACRO PLACEMENT
set partition trf_port
set merge_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set merge_gap 300.0               ;# between the two merge SRAMs, for the strip's middle
set macro_halo $channel_width     ;# leaves no rows in the channels between the bands

# PIN PLACEMENT
set pin_layer_hor Metal3
set pin_layer_ver Metal4
set probe_ports {probe*}
set trigger_ports {cross_trigger_*}
set host_ports {readout_* apb_*}
set clock_ports {clk_src pclk rst_n presetn}
set test_ports {test_mode scan_en scan_in* scan_out*}

# POWER GRID
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# GLOBAL PLACEMENT
set place_density 0.62

# SCAN
# Chains 0 to 15 run through the partitions and are stitched there.
set scan_groups {
  related {clk_src clk_div2 clk_div4} {16 17}
  pclk    {pclk}                      {18}
}
set scan_chain_in {scan_in[%d]}
set scan_chain_out {scan_out[%d]}
set sync_first_stage {*.stage1$*} ;# a synchronizer's first flop
set scan_lane_height 30.0         ;# distance between the turns of a chain

# GLOBAL ROUTING
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
