source flow/load.tcl
source flow/report.tcl

# CHANNEL TABLE CLOCKS
# The table SRAMs must be clocked ahead of their read registers, so they leave the tree builder's
# sinks here and are hung on their registers' branch once the tree stands.
set table_clock_pins [dict create]
foreach cell [get_cells -hier -filter "ref_name == $channel_table"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend table_clock_pins [get_full_name $cell] $iterm
      $iterm disconnect
    }
  }
}

# TREES
# Both trees start at the clock pins on the east edge and run west along the band, round the
# keep-out. The clock gates of the configuration registers hang under clk_src.
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# RELATED TREES
# Data cross between the two clocks on every edge, so the smaller clk_div2 tree is delayed at its
# pin by buffers until its registers' mean latency meets that of clk_src at the slow corner.
proc mean_latency {clock} {
  return [mean [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {clock_arrival $pin slow}]]
}
set target [mean_latency clk_src]
set lag [expr {$target - [mean_latency clk_div2]}]
set count 0
while {$lag > $clock_match_step / 2} {
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets clk_div2] \
    -buffer_name clk_div2_delay -net_name clk_div2_delay
  estimate_parasitics -placement
  set lag [expr {$target - [mean_latency clk_div2]}]
  incr count
}
puts [format "clk_div2 delayed by %d buffers, %.3f ns behind clk_src" $count $lag]

# TABLES ON THEIR BRANCH
# Each SRAM's clock pins climb its read registers' branch, net by net from the leaf, until the SRAM
# leads the registers by the planned amount at the slow corner. A net without room for the SRAM's
# clock pins is passed over.
dict for {table registers} [table_read_registers] {
  set clock_pins [dict get $table_clock_pins $table]
  foreach net [table_branch $registers] {
    if {![table_room $net $clock_pins]} {
      continue
    }
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set lead [table_lead $table $registers slow]
    if {$lead >= $table_clock_lead - $table_clock_tolerance} {
      break
    }
  }
  puts [format "%s clocked from %s, %.3f ns ahead of its read registers" $table \
    [[[lindex $clock_pins 0] getNet] getName] $lead]
}

# REPAIR
# Setup is repaired in the functional mode that sign-off times, since the test pins got their
# buffer trees at placement. Hold is repaired with the test pins free, so that shift paths are padded
# too, and with more margin at the SRAM inputs, where extraction takes back some of it. Every port
# gets a buffer of its own, which sign-off asks for.
estimate_parasitics -placement
buffer_ports

# A repair may move a load onto a port's net beside the port's buffer, which leaves the port without a
# buffer of its own, so these nets are kept as buffer_ports left them.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 1} {
    set_dont_touch $net
  }
}
repair_design
read_sdc $mode_sdc
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $test_pins]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [macro_clock_pins]
detailed_placement
check_placement

write_db $build/8_clock.odb
write_def $build/8_clock.def

# REPORTS
estimate_parasitics -placement
report_stage 8_clock
