source flow/load.tcl

# DIE
# The bands take the partition's abstract, whose height must be the band height of the outline.
set partition_master [[ord::get_db] findMaster $partition]
set band_width [expr {[$partition_master getWidth] / double($dbu)}]
if {abs([$partition_master getHeight] / double($dbu) - $band_height) > 0.01} {
  error "the partition is [expr {[$partition_master getHeight] / double($dbu)}] um high, the bands $band_height um"
}
set strip_width [expr {$die_width - $probe_strip_width - $band_width - $channel_width}]
puts [format "die %.2f x %.2f um, probe strip %.2f um, bands %.2f x %.2f um, strip %.2f um wide east of a channel" \
  $die_width $die_height $probe_strip_width $band_width $band_height $strip_width]
if {$strip_width < $strip_least} {
  error "the strip is narrower than $strip_least um: the partition's band is wider than its core area asks for"
}
lassign $core_margin margin_x margin_y

# The core spans the die; rows are cut round the partitions at the macro stage, which leaves the two strips.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

dict for {layer pitches} $tracks {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# KEEP-OUT
# It lies over a partition, which blocks it on its own layers; here it is blocked on all of them.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
