set level [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set split [lsearch -exact $argv --]
set block_lib [lrange $argv 3 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# LIBRARIES
# The cells' library comes first, since it sets the units; the memories and a hardened
# partition follow it.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $block_lib {
  read_liberty $lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come with the chains after synthesis, delay cells with hold repair. The layout
# platform bars sg13g2_dfrbp_2, so the netlist keeps to the same cells.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2}

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The top takes each partition as a hardened block, by its timing view once one is given
set options {}
if {$level ne "trf_port" && ![llength $block_lib]} {
  lappend options -blackbox trf_port
}
read_rtl -top $level {*}$options $sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis builds under 5% more late derate than sign-off, as room for what layout loses
set_timing_derate -late -cell_delay 1.10

# Every clock gate of the RTL stays, the always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/$level.v

# REPORTS
# Paths are reported under sign-off's derate
set_timing_derate -late -cell_delay 1.05
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_count 40 > $out/paths.txt
report_checks -group_count 400 -format end > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt
report_check_types -violators > $out/design_rules.txt
write_register_record $out/registers.tsv

# Counts as the sign-off figures take them: buffers and ties aside for logic cells
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area [dict create cell_area_um2 0.0 macro_area_um2 0.0]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  dict incr counts cells
  set size [get_property $cell area]
  if {$size eq ""} {
    set size 0.0
  }
  if {[get_property $cell is_macro] || [string match RM_* $kind] || $kind eq "trf_port"} {
    dict incr counts macros
    dict set area macro_area_um2 [expr {[dict get $area macro_area_um2] + $size}]
    continue
  }
  dict set area cell_area_um2 [expr {[dict get $area cell_area_um2] + $size}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
    continue
  }
  if {[string match sg13g2_tie* $kind]} {
    dict incr counts ties
    continue
  }
  dict incr counts logic_cells
  if {[string match sg13g2_*df* $kind]} {
    dict incr counts flops
  } elseif {$kind eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
set file [open $out/counts.txt w]
dict for {name value} $counts {
  puts $file "$name $value"
}
dict for {name value} $area {
  puts $file [format "%s %.1f" $name $value]
}
close $file

# Reference for the equivalence check, read with the same options
write_reference -findings $out/reference.findings $out/reference.v
