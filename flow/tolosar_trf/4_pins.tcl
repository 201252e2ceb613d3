source flow/load.tcl

set partition_master [[ord::get_db] findMaster $partition]
set strip_x0 [expr {$probe_strip_width + [$partition_master getWidth] / double($dbu) + $channel_width}]

# PROBE PINS
# Each probe pin lies on the die's west edge, level with the partition pin that it serves across the
# probe strip.
set probe_targets {}
foreach port [get_ports $probe_ports] {
  set name [get_full_name $port]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      set y [expr {[[$iterm getBBox] yCenter] / double($dbu)}]
      place_pin -pin_name $name -layer $pin_layer_hor -location [list 0 $y] -force_to_die_boundary
      lappend probe_targets [list $port $y]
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

# PROBE BUFFERS
# Each probe pin gets a buffer in the probe strip, in the nearest row with room, filled from the west so
# that the partition pins' diodes find room at the east end. The buffers are fixed and kept from repairs,
# so that placement cannot spread them out of the strip.
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $probe_strip_width * $dbu} {
    dict set rows $row [[$row getBBox] xMin]
  }
}
set width [[[ord::get_db] findMaster $probe_buffer] getWidth]
foreach target [lsort -real -index 1 $probe_targets] {
  lassign $target port y
  set distances {}
  dict for {row x} $rows {
    set box [$row getBBox]
    if {$x + $width <= [$box xMax]} {
      lappend distances [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]]
    }
  }
  if {$distances eq ""} {
    error "the probe strip has no room left for the buffer of [get_full_name $port]"
  }
  set row [lindex [lsort -real -index 1 $distances] 0 0]
  set x [dict get $rows $row]
  dict set rows $row [expr {$x + $width}]

  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $probe_buffer \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}

write_db $build/4_pins.odb
write_def $build/4_pins.def
