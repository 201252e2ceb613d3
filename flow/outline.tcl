# CHIP OUTLINE
# The height is the one free number. The partition takes its band width from its own netlist, and the
# 3:2 outline then leaves the strip east of the bands to the top; this height leaves that strip room for
# a column of merge SRAMs beside the top's logic.
set die_height_goal 2560.0
set channel_width 20.0
set aspect_ratio 1.5
set core_margin {10.08 11.34}     ;# whole sites and rows, at both levels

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
# Four equal bands and three channels make up the die height, so the band is a whole number of rows
# and the die follows from it. The bands stand east of the probe strip.
set bands {u_port0 u_port1 u_port2 u_port3}
set band_height [expr {floor(($die_height_goal - 3 * $channel_width) / 4 / $row_height) * $row_height}]
set die_height [expr {4 * $band_height + 3 * $channel_width}]
set die_width [expr {$aspect_ratio * $die_height}]

set band_origin [dict create]
foreach band $bands {
  set index [lsearch $bands $band]
  dict set band_origin $band [list $probe_strip_width [expr {$die_height - ($index + 1) * $band_height - $index * $channel_width}]]
}

set keepout_x [expr {$die_width / 2 + [lindex $keepout_offset 0]}]
set keepout_y [expr {$die_height / 2 + [lindex $keepout_offset 1]}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]

# BLOCKAGE IN THE PARTITION
# Every copy of the partition carries the keep-out, grown by the margin, at the place it has in the band
# that holds it.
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
