source flow/load.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $partition_blockage blockage_x0 blockage_y0 blockage_x1 blockage_y1

# CHANNEL TABLE
# One row along the south edge, flipped so that the pins face north to the compressor between the rows.
# Both rows stop short of the keep-out, so that wires to the east edge pass on either side of it.
set tables [lsort [lmap cell [get_cells -hier -filter "ref_name == $channel_table"] {get_full_name $cell}]]
set master [[ord::get_db] findMaster $channel_table]
set width [expr {[$master getWidth] / double($dbu)}]
set x [expr {$blockage_x0 - $keepout_clearance - [llength $tables] * ($width + $macro_gap) + $macro_gap}]
foreach name $tables {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation MX
  set x [expr {$x + $width + $macro_gap}]
}

# TRACE BUFFER
# One row along the north edge, pins facing south to the packer.
set buffers [lsort [lmap cell [get_cells -hier -filter "ref_name == $trace_buffer"] {get_full_name $cell}]]
set master [[ord::get_db] findMaster $trace_buffer]
set width [expr {[$master getWidth] / double($dbu)}]
set depth [expr {[$master getHeight] / double($dbu)}]
set x [expr {$blockage_x0 - $keepout_clearance - [llength $buffers] * ($width + $macro_gap) + $macro_gap}]
if {$x < $core_x0} {
  error "the trace buffer row does not fit west of the keep-out"
}
foreach name $buffers {
  place_macro -macro_name $name -location [list $x [expr {$core_y1 - $depth}]] -orientation R0
  set x [expr {$x + $width + $macro_gap}]
}

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

write_db $build/3_macros.odb
write_def $build/3_macros.def
