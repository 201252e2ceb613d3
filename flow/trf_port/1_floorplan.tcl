source flow/load.tcl

# CELL AREA WITH SCAN FLOPS
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SRAM ROWS WITH THEIR HALOS
set reserved_area 0.0
foreach master_name [list $channel_table $trace_buffer] {
  set master [[ord::get_db] findMaster $master_name]
  set count [llength [get_cells -hier -filter "ref_name == $master_name"]]
  set row_length [expr {$count * [$master getWidth] / double($dbu) + ($count - 1) * $macro_gap}]
  set row_depth [expr {[$master getHeight] / double($dbu)}]
  set reserved_area [expr {$reserved_area + ($row_length + 2 * $macro_halo) * ($row_depth + $macro_halo)}]
}

# BAND
# The blockage is the keep-out grown by its margin, wherever the outline puts it.
set blockage_side [expr {$keepout_size + 2 * $keepout_margin}]
set core_area [expr {$cell_area * $growth / $utilization + $reserved_area + $blockage_side * $blockage_side}]
set_outline [solve_band_rows $core_area]
set channel [open $band_file w]
puts $channel "# Written by the partition's floorplan stage from its core area of [format %.0f $core_area] um2"
puts $channel "set band_rows $band_rows"
close $channel

lassign $partition_blockage blockage_x0 blockage_y0 blockage_x1 blockage_y1
lassign $core_margin margin_x margin_y
set band_width [band_width_for $core_area $band_height]
puts [format "band %.2f x %.2f um (%d rows) for %.0f um2 of cells with scan flops and %.0f um2 of core" \
  $band_width $band_height $band_rows $cell_area $core_area]
puts [format "die %.2f x %.2f um, strip %.2f um east of the bands" \
  $die_width $die_height [strip_width_for $core_area $band_rows]]

# The band must reach past the keep-out far enough for the drain and configuration logic.
set least_width [expr {ceil(($blockage_x1 + $east_room + $margin_x) / $site_width) * $site_width}]
if {$band_width < $least_width} {
  puts "WARNING: band widened to $least_width um to reach past the keep-out, so utilization falls below target"
  set band_width $least_width
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $band_width $band_height] \
  -core_area [list $margin_x $margin_y [expr {$band_width - $margin_x}] [expr {$band_height - $margin_y}]]

dict for {layer pitches} $tracks {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# KEEP-OUT
# No cell and no metal on any layer of the partition: the chip's process monitor sits here in one copy.
create_blockage -region $partition_blockage
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($blockage_x0 * $dbu)}] [expr {round($blockage_y0 * $dbu)}] \
    [expr {round($blockage_x1 * $dbu)}] [expr {round($blockage_y1 * $dbu)}]
}

# Rows stop at the keep-out too, so that no rail runs through it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $blockage_y0 * $dbu || [$box yMin] >= $blockage_y1 * $dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set west_sites [expr {int(floor(($blockage_x0 * $dbu - [$box xMin]) / $step))}]
  set east_start [expr {[$box xMin] + int(ceil(($blockage_x1 * $dbu - [$box xMin]) / $step)) * $step}]
  set east_sites [expr {([$box xMax] - $east_start) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $row_site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
