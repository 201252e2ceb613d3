source flow/load.tcl

set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# PARTITIONS
# Four bands down the west side, east of the probe strip and all unturned, so that each takes its probes
# from the die's west edge. They reach the die's north and south edges, past the core.
foreach cell [get_cells -hier -filter "ref_name == $partition"] {
  set name [get_full_name $cell]
  place_inst -name $name -origin [dict get $band_origin $name] -orientation R0 -status FIRM
}

# MERGE BUFFER
# Turned upright along the east edge, one either side of the strip's middle, which the clock unit and
# the trigger sequencer keep. The pins face west to the merge logic and the partitions.
set merge [lsort [lmap cell [get_cells -hier -filter "ref_name == $merge_buffer"] {get_full_name $cell}]]
set master [[ord::get_db] findMaster $merge_buffer]
set width [expr {[$master getHeight] / double($dbu)}]
set length [expr {[$master getWidth] / double($dbu)}]
set x [expr {$core_x1 - $width}]
place_macro -macro_name [lindex $merge 0] -orientation R270 \
  -location [list $x [expr {($die_height - $merge_gap) / 2 - $length}]]
place_macro -macro_name [lindex $merge 1] -orientation R270 \
  -location [list $x [expr {($die_height + $merge_gap) / 2}]]

# HALOS
# The two strips alone keep rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

write_db $build/3_macros.odb
write_def $build/3_macros.def
