source flow/load.tcl

# SUPPLY NETS
foreach pattern $power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The TopMetal1 straps are the level's supply pins. Their offset counts from the core's edge, so it is
# taken back to the phase that both levels share from the die's west edge.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($top_strap_phase - $level_x - $core_x0, $top_strap_pitch)}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $top_strap_pitch}]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4; Metal5 straps cross them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/5_grid.odb
write_def $build/5_grid.def
