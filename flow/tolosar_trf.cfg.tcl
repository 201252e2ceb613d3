source flow/platform.tcl
source flow/outline.tcl

# DESIGN
set design tolosar_trf
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {trf_port}

# FLOORPLAN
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
set probe_buffer sg13g2_buf_2
set trigger_ports {cross_trigger_*}
set host_ports {readout_* apb_*}
set clock_ports {clk_src pclk rst_n presetn}
set test_ports {test_mode scan_en scan_in* scan_out*}

# POWER GRID
set level_x 0.0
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

# CLOCK TREE
set clock_gate_cell sg13g2_slgcp_1
set group_offset 10.0             ;# gate groups east of the bands' edge
set trunk_offset 40.0             ;# clk_src trunk east of the bands' edge and west of the pin
set block_clock_pins {clk_src clk_src clk_div2 clk_div2 clk_div4 clk_div2}   ;# top clock, partition pin it meets
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set partition_pin_buffer sg13g2_buf_8   ;# between a partition's gate and its clock pin
set clock_cluster_size 8
set clock_cluster_diameter 120.0
set clock_buffer_distance 400.0
set clock_slew 0.2                 ;# slow corner, at the register pins
set clock_match_step 0.12         ;# one delay buffer, slow corner
# Timed flat with the four partitions, the input ports' budgets count from a mean clock arrival that
# takes in the partitions' registers too, which left cross_stage 0.011 ns short of hold at 0.1 (route-2).
set hold_margin 0.2               ;# fast corner
set test_pins {test_mode scan_en}  ;# held low in the functional mode
set mode_sdc constraints/func_mode.sdc    ;# test pins held, as sign-off times them
set setup_margin 0.3              ;# kept in hand over the estimates for the routed wires
# The strip holds three times its cells' area free (24.9% utilization), so the repairs may spend cell area
# on speed: each percent of the period is worth this many percent of area, far from the target.
set area_for_speed 20
set sram_hold_uncertainty 0.1     ;# at the SRAM clock pins while hold is repaired, in place of 0.05

# ROUTING
set clock_layers Metal3-TopMetal1
set antenna_cell sg13g2_antennanp
set antenna_margin 30             ;# percent below the rule's ratio
set route_limit_margin 20         ;# percent of the slew and load limits kept for extraction
set route_least_slack -0.3        ;# functional setup slack at which detailed routing may start
set route_iterations 64           ;# detailed routing stops after these with what is left

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}   ;# no decap cells, which break M1.b
