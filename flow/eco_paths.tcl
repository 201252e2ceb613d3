source flow/platform.tcl
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)

# DESIGN
# Both levels flat from the project's check views, with each corner's parasitics.
define_corners $corner
read_liberty [dict get $cell_lib $corner]
foreach master $::env(CHECK_MACROS) {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
}
read_verilog $views/trf_port.v
read_verilog $views/tolosar_trf.v
link_design tolosar_trf
set instances [lmap cell [get_cells -filter "ref_name == trf_port"] {get_full_name $cell}]

proc read_parasitics {} {
  upvar #0 views views corner corner instances instances
  read_spef $views/tolosar_trf_$corner.spef
  foreach instance $instances {
    read_spef -path $instance $views/trf_port_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# NEW PATHS
# From the new mask registers, through the partition pins of comparators 16 and 17, and from the new
# match stage, each the worst setup and hold path at this corner.
set mask [get_cells u_top_registers.level_mask_ext*]
set pins [get_pins -of_objects [get_cells $instances] -filter "name =~ match*16* || name =~ match*17*"]
set stage {}
foreach number {16 17 34 35 52 53 70 71} {
  lappend stage {*}[get_cells "u_trigger_sequencer.match_stage\\\[$number\\\]*"]
}
set report [open $::env(ECO_PATHS_OUT) w]
foreach {name option objects} [list \
    "mask registers to the trigger" -from $mask \
    "comparators 16 and 17 through the partition pins" -through $pins \
    "new match stage to the trigger" -from $stage] {
  foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths $option $objects -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path for $name"
    }
    puts $report [format "%-50s %-5s %-5s %+.3f ns  %s -> %s" $name $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report "pins [llength $pins], mask registers [llength $mask], match stage registers [llength $stage]"
close $report
