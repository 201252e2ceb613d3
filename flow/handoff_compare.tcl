set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)

# KIT
# Only the kit's file names come from the settings. Every view of the block is read from the hand-off.
source flow/tolosar_trf.cfg.tcl
dict set cell_lib typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set sram_lib_suffix typical typ_1p20V_25C

# LIBRARIES
read_liberty [dict get $cell_lib $corner]
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
}
foreach partition $blocks {
  read_liberty $handoff/${partition}_$corner.lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
# The constraints come first, so that the parasitics are read with the output loads already set.
set sdc $handoff/$design.$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_verilog $handoff/$design.v
link_design $design
read_sdc $sdc
read_spef $handoff/${design}_$corner.spef

# SLACK
# Recovery, removal and clock gating checks count, as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set result [open $::env(RESULT) w]
puts $result [format "setup %.6f" [worst_slack -max]]
puts $result [format "hold %.6f" [worst_slack -min]]
close $result
report_checks -path_delay max -group_path_count 1 -digits 4 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -digits 4 -format full_clock_expanded
