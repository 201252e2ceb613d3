source flow/load.tcl

set partition_master [[ord::get_db] findMaster $partition]
set strip_x0 [expr {[$partition_master getWidth] / double($dbu) + $channel_width}]

# PROBE PINS
# Each probe pin lies on the partition pin that it feeds, where the band meets the die's west edge.
foreach port [get_ports $probe_ports] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      set box [$iterm getBBox]
      place_pin -pin_name $name -layer $pin_layer_hor \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    }
  }
}

# STRIP PINS
# Cross triggers at the strip's north end, host and clock pins on the east edge, test pins on the south
# edge east of the bands.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports $trigger_ports] -region top:$strip_x0-$die_width
set_io_pin_constraint -pin_names [get_ports $host_ports] -region right:*
set_io_pin_constraint -pin_names [get_ports $clock_ports] -region right:[expr {$middle - 50}]-[expr {$middle + 50}]
set_io_pin_constraint -pin_names [get_ports $test_ports] -region bottom:$strip_x0-$die_width

# The merge SRAMs stand against the east edge; no pin goes in front of them.
set excluded {}
foreach cell [get_cells -hier -filter "ref_name == $merge_buffer"] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend excluded -exclude right:[expr {[$box yMin] / double($dbu) - $macro_halo}]-[expr {[$box yMax] / double($dbu) + $macro_halo}]
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 15 -min_distance 2 -min_distance_in_tracks \
  {*}$excluded

write_db $build/4_pins.odb
write_def $build/4_pins.def
