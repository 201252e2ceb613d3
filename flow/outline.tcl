# CHIP OUTLINE
# The band height is solved from the partition's core area, so no size is set by hand. The top's
# strip east of the bands must hold a column of merge SRAMs beside the top's logic.
set channel_width 20.0
set aspect_ratio 1.5
set core_margin {10.08 11.34}     ;# whole sites and rows, at both levels
set strip_least 400.0             ;# merge SRAM column, halo and the merge logic beside it
set band_file build/trf_port/band.tcl

# PROBE STRIP
# Every probe pin enters through a buffer on the die's west edge. The buffers stand in rows between the
# core margin and the bands' halo, which is a channel wide, beside the antenna diodes of the partition
# pins that they drive.
set probe_row_width 15.36         ;# four buffers and four diodes side by side
set probe_strip_width [expr {ceil(([lindex $core_margin 0] + $probe_row_width + $channel_width) / $site_width) * $site_width}]

# PROCESS MONITOR KEEP-OUT
set keepout_size 200.0
set keepout_offset {500.0 300.0}  ;# centre, from the outline's centre
set keepout_margin 5.0

# SUPPLY STRAPS
# TopMetal1 straps of both levels share one pitch from the die's west edge, so that the chip's TopMetal2
# crosses partitions and top alike.
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_phase 13.6

# BANDS
# Four equal bands and three channels make up the die height, and the die is 1.5 times as wide as it is
# high. A lower band is wider, so the strip that is left east of the bands shrinks with the height: the
# band takes the fewest rows that still leave the strip its least width. The partition's floorplan
# solves it from its core area and writes it to the band file, which every later stage of both levels
# reads.
proc band_width_for {core_area band_height} {
  global core_margin site_width
  lassign $core_margin margin_x margin_y
  set core_height [expr {$band_height - 2 * $margin_y}]
  return [expr {ceil(($core_area / $core_height + 2 * $margin_x) / $site_width) * $site_width}]
}

proc strip_width_for {core_area rows} {
  global row_height channel_width aspect_ratio probe_strip_width
  set band_height [expr {$rows * $row_height}]
  set die_width [expr {$aspect_ratio * (4 * $band_height + 3 * $channel_width)}]
  return [expr {$die_width - $probe_strip_width - [band_width_for $core_area $band_height] - $channel_width}]
}

proc solve_band_rows {core_area} {
  global strip_least row_height
  set rows [expr {int(ceil(sqrt($core_area) / $row_height / 4))}]
  while {[strip_width_for $core_area $rows] < $strip_least} {
    incr rows
  }
  while {$rows > 1 && [strip_width_for $core_area [expr {$rows - 1}]] >= $strip_least} {
    incr rows -1
  }
  return $rows
}

proc set_outline {rows} {
  global row_height channel_width aspect_ratio probe_strip_width bands band_rows band_height die_height \
    die_width band_origin keepout keepout_x keepout_y keepout_size keepout_offset keepout_band \
    keepout_margin partition_blockage
  set band_rows $rows
  set band_height [expr {round($rows * $row_height * 1000) / 1000.0}]
  set die_height [expr {round((4 * $band_height + 3 * $channel_width) * 1000) / 1000.0}]
  set die_width [expr {round($aspect_ratio * $die_height * 1000) / 1000.0}]

  set band_origin [dict create]
  foreach band $bands {
    set index [lsearch $bands $band]
    dict set band_origin $band [list $probe_strip_width [expr {$die_height - ($index + 1) * $band_height - $index * $channel_width}]]
  }

  set keepout_x [expr {$die_width / 2 + [lindex $keepout_offset 0]}]
  set keepout_y [expr {$die_height / 2 + [lindex $keepout_offset 1]}]
  set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]

  # Every copy of the partition carries the keep-out, grown by the margin, at the place it has in the
  # band that holds it.
  set keepout_band ""
  foreach band $bands {
    lassign [dict get $band_origin $band] band_x band_y
    if {[lindex $keepout 1] >= $band_y && [lindex $keepout 3] <= $band_y + $band_height} {
      set keepout_band $band
    }
  }
  if {$keepout_band eq ""} {
    error "the keep-out [format {%.1f %.1f %.1f %.1f} {*}$keepout] lies in no band"
  }
  lassign [dict get $band_origin $keepout_band] band_x band_y
  set partition_blockage [list \
    [expr {[lindex $keepout 0] - $keepout_margin - $band_x}] [expr {[lindex $keepout 1] - $keepout_margin - $band_y}] \
    [expr {[lindex $keepout 2] + $keepout_margin - $band_x}] [expr {[lindex $keepout 3] + $keepout_margin - $band_y}]]
}

set bands {u_port0 u_port1 u_port2 u_port3}
if {[file exists $band_file]} {
  source $band_file
  set_outline $band_rows
}
