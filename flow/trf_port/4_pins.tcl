source flow/load.tcl

# PROBE SIDE
# The probe receiver feeds every band from the die's west edge.
set probe_ports [get_ports $west_ports]
set_io_pin_constraint -pin_names $probe_ports -region left:*

# TOP SIDE
# Every other port faces the top's strip. Clocks and the reset enter in the middle of the east edge,
# where the partition's trees start.
set clock_ports [get_ports $clock_ports]
set middle [expr {$band_height / 2}]
set_io_pin_constraint -pin_names $clock_ports -region right:[expr {$middle - 20}]-[expr {$middle + 20}]
set other_ports {}
foreach port [get_ports *] {
  if {$port ni $probe_ports && $port ni $clock_ports} {
    lappend other_ports $port
  }
}
set_io_pin_constraint -pin_names $other_ports -region right:*

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 15 -min_distance 2 -min_distance_in_tracks

write_db $build/4_pins.odb
write_def $build/4_pins.def
