source flow/load.tcl
source flow/report.tcl

set partition_master [[ord::get_db] findMaster $partition]
set strip_x0 [expr {$probe_strip_width + [$partition_master getWidth] / double($dbu) + $channel_width}]
set strip_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set middle_y [expr {$die_height / 2}]

proc place_at {inst x y} {
  upvar #0 dbu dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# GATE GROUPS
# A group is every cell beside the gate that drives a partition's clk_src pin. It moves next to the
# partition's clock pins on the band's east edge. The group left over is the top's own, and it takes
# the middle of the strip.
set partition_groups {}
foreach cell [get_cells -hier -filter "ref_name == $partition"] {
  set pin [[sta::sta_to_db_inst $cell] findITerm clk_src]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  set group [join [lrange [split [$gate getName] .] 0 end-2] .]
  set y [expr {[[$pin getBBox] yCenter] / double($dbu)}]
  foreach member [get_cells -hier -filter "full_name =~ $group.*"] {
    place_at [sta::sta_to_db_inst $member] [expr {$strip_x0 + $group_offset}] $y
  }
  lappend partition_groups $group $y
}
set partition_groups [lsort -real -decreasing -stride 2 -index 1 $partition_groups]
set top_groups {}
foreach gate [get_cells -hier -filter "ref_name == $clock_gate_cell"] {
  set group [join [lrange [split [get_full_name $gate] .] 0 end-2] .]
  if {![dict exists $partition_groups $group]} {
    lappend top_groups $group
  }
}
set top_group [lindex [lsort -unique $top_groups] 0]
set top_x [expr {($strip_x0 + $strip_x1) / 2}]
foreach member [get_cells -hier -filter "full_name =~ $top_group.*"] {
  place_at [sta::sta_to_db_inst $member] $top_x $middle_y
}
detailed_placement

# CLOCK TRUNK
# One buffered trunk takes clk_src from its pin to every gate, with the same number of buffers on
# each branch: the pin's buffer, a root in the middle of the bands' east edge, one buffer for each
# pair of neighbouring bands and for the top's group, and one beside each group.
proc group_clocks {group} {
  return [get_pins -of_objects [get_cells -hier -filter "full_name =~ $group.* && ref_name == $::clock_gate_cell"] \
    -filter "name == CLK"]
}
set trunk_x [expr {$strip_x0 + $trunk_offset}]
set port_box [[$block findBTerm clk_src] getBBox]
insert_buffer -net [get_nets clk_src] -buffer_cell $clock_root_buffer -buffer_name clock_entry -net_name clock_entry \
  -location [list [expr {$strip_x1 - $trunk_offset}] [expr {[$port_box yCenter] / double($dbu)}]]
insert_buffer -net [get_nets -of_objects [get_pins clock_entry*/X]] -buffer_cell $clock_root_buffer \
  -buffer_name clock_root -net_name clock_root -location [list $trunk_x $middle_y]

foreach {north south} [dict keys $partition_groups] {
  set y [expr {([dict get $partition_groups $north] + [dict get $partition_groups $south]) / 2}]
  insert_buffer -load_pins [concat [group_clocks $north] [group_clocks $south]] -buffer_cell $clock_root_buffer \
    -buffer_name clock_pair -net_name clock_pair -location [list $trunk_x $y]
}
insert_buffer -load_pins [group_clocks $top_group] -buffer_cell $clock_root_buffer \
  -buffer_name clock_pair -net_name clock_pair -location [list $trunk_x $middle_y]

dict for {group y} $partition_groups {
  insert_buffer -load_pins [group_clocks $group] -buffer_cell $clock_root_buffer \
    -buffer_name clock_group -net_name clock_group -location [list [expr {$strip_x0 + $group_offset}] $y]
}
insert_buffer -load_pins [group_clocks $top_group] -buffer_cell $clock_root_buffer \
  -buffer_name clock_group -net_name clock_group -location [list $top_x $middle_y]
detailed_placement

# The top's group lies nearest the root, so its branch takes buffers until its gates switch with
# the partitions' gates at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_gates [concat {*}[lmap group [dict keys $partition_groups] {group_clocks $group}]]
set target [mean [lmap pin $partition_gates {clock_arrival $pin slow}]]
set lag [expr {$target - [mean [lmap pin [group_clocks $top_group] {clock_arrival $pin slow}]]}]
while {$lag > $clock_match_step / 2} {
  insert_buffer -load_pins [group_clocks $top_group] -buffer_cell $clock_root_buffer \
    -buffer_name clock_group -net_name clock_group -location [list $top_x $middle_y]
  detailed_placement
  estimate_parasitics -placement
  set lag [expr {$target - [mean [lmap pin [group_clocks $top_group] {clock_arrival $pin slow}]]}]
}
puts [format "top gates %.3f ns ahead of the partitions' gates" $lag]

# PARTITION CLOCK PINS
# A gate alone drives a partition's clock pin at 0.29 ns at the slow corner, over the clock-path limit,
# so every gate of a partition's group drives its pin through one buffer beside it. Both clocks of a
# partition take the same buffer, which keeps them balanced.
dict for {group y} $partition_groups {
  set gate_outputs [get_pins -of_objects [get_cells -hier -filter "full_name =~ $group.* && ref_name == $clock_gate_cell"] \
    -filter "direction == output"]
  foreach gate_pin $gate_outputs {
    insert_buffer -net [get_nets -of_objects $gate_pin] -buffer_cell $partition_pin_buffer \
      -buffer_name clock_partition -net_name clock_partition -location [list [expr {$strip_x0 + $group_offset}] $y]
  }
}
detailed_placement

set trunk [get_cells {clock_entry* clock_root* clock_pair* clock_group* clock_partition*}]
set_dont_touch $trunk
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]

# TREES BELOW THE TOP'S GATES
# Only the top's own gated clocks and pclk get trees; a partition's gate drives its pin through its buffer.
set top_clock_pins [get_pins -of_objects [get_cells -hier -filter "full_name =~ $top_group.* && ref_name == $clock_gate_cell"] \
  -filter "direction == output"]
set tree_nets [concat [get_nets -of_objects $top_clock_pins] [get_nets pclk]]
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TREES AGAINST THE PARTITIONS
# The top's registers trade data with the partitions' registers, which the partition's clock tree
# delays behind its pins. Each top tree is delayed at its gate by buffers until its registers' mean
# latency meets the partitions' at the slow corner, pin arrival and the view's clock tree delay for a
# sharp edge.
proc block_clock_latency {pin} {
  upvar #0 partition partition
  set channel [open build/$partition/${partition}_slow.lib]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : max_clock_tree_path" $text [string first "pin(\"$pin\")" $text]]
  regexp -start $at {values\("([-0-9.]+)} $text -> latency
  return $latency
}
foreach gate_pin $top_clock_pins {
  set clock [get_name [get_property $gate_pin clocks]]
  set block_pin [dict get $block_clock_pins $clock]
  set target [mean [lmap cell [get_cells -hier -filter "ref_name == $partition"] {
    expr {[clock_arrival [get_pins [get_full_name $cell]/$block_pin] slow] + [block_clock_latency $block_pin]}}]]
  set registers {}
  foreach pin [get_fanout -from $gate_pin -endpoints_only] {
    if {![[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set lag [expr {$target - [mean [lmap pin $registers {clock_arrival $pin slow}]]}]
  set count 0
  while {$lag > $clock_match_step / 2} {
    insert_buffer -net [get_nets -of_objects $gate_pin] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set lag [expr {$target - [mean [lmap pin $registers {clock_arrival $pin slow}]]}]
    incr count
  }
  puts [format "%s delayed by %d buffers, %.3f ns ahead of the partitions' registers" $clock $count $lag]
}

# REPAIR
# Setup is repaired in the functional mode that sign-off times, since the test pins got their
# buffer trees at placement. Hold is repaired with the test pins free, so that shift paths are padded
# too, and with more margin at the SRAM inputs, where extraction takes back some of it. Every port
# gets a buffer of its own, which sign-off asks for; the probe pins have theirs from the pin stage.
estimate_parasitics -placement
buffer_ports
repair_design
read_sdc $mode_sdc
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $test_pins]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [macro_clock_pins]

# PORT BUFFERS AGAIN
# The load repair can hang a sink on an input's net beside its port buffer (presetn in signoff-2), so an
# input that drives more than one pin gets a buffer of its own again. Clocks have their trees.
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk_src pclk}} {
    continue
  }
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
    insert_buffer -net $net -buffer_cell $probe_buffer -buffer_name ${name}_port -net_name ${name}_port
  }
}

detailed_placement
check_placement

write_db $build/8_clock.odb
write_def $build/8_clock.def

# REPORTS
estimate_parasitics -placement
report_stage 8_clock
