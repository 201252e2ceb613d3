source flow/platform.tcl
source flow/outline.tcl

# DESIGN
set design trf_port
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# FLOORPLAN
set utilization 0.62
# The tree, hold and repair buffers grew the cell area by 12% from the scan netlist to the routed
# partition (route-1), against the 20% the plan allowed, which left 58.2% utilization.
set growth 1.12
set east_room 150.0               ;# least core east of the keep-out
set signal_layers Metal2-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}   ;# TopMetal2 is the chip's

# MACRO PLACEMENT
set channel_table RM_IHPSG13_2P_256x32_c2_bm_bist
set trace_buffer RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 20.0
set macro_gap 20.0
set keepout_clearance 200.0       ;# room for the wires that turn round the keep-out

# PIN PLACEMENT
set pin_layer_hor Metal3
set pin_layer_ver Metal2
set west_ports {probe_*}
set clock_ports {clk_src clk_div2 rst_n}

# POWER GRID
set level_x $probe_strip_width    ;# west edge on the die, from which the straps' phase counts
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# GLOBAL PLACEMENT
set place_density 0.62
set unit_map build/trf_port/units.tsv   ;# each cell's unit, from the synthesized netlist
set unit_arrangement folded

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

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets as well, so leaf clusters stay at 8, and a table
# SRAM's clock pins go only on a net with room for them.
set clock_fanout 8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size $clock_fanout
set clock_cluster_diameter 120.0
set clock_buffer_distance 400.0
set clock_slew 0.2                 ;# slow corner, at the register pins
set clock_match_step 0.12         ;# one root buffer, slow corner
set table_clock_lead 0.4          ;# channel-table SRAMs ahead of their read registers
set table_clock_tolerance 0.05
set hold_margin 0.1               ;# fast corner
set test_pins {test_mode scan_en}  ;# held low in the functional mode
set mode_sdc constraints/func_mode.sdc    ;# test pins held, as sign-off times them
set setup_margin 0.3              ;# sign-off reads the slow corner with its largest wire RC
set sram_hold_uncertainty 0.1     ;# at the SRAM clock pins while hold is repaired, in place of 0.05

# ROUTING
set clock_layers Metal3-Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 30             ;# percent below the rule's ratio
set route_limit_margin 20         ;# percent of the slew and load limits kept for extraction
set route_least_slack -0.5        ;# functional setup slack at which detailed routing may start
set route_iterations 64           ;# detailed routing stops after these with what is left

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}   ;# no decap cells, which break M1.b

# PARTITION VIEWS
dict set cell_lib typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set sram_lib_suffix typical typ_1p20V_25C
