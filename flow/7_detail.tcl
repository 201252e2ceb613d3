source flow/load.tcl

# SRAM READ REGISTERS
# The read data leave the SRAMs late, so each register that takes an SRAM output, with any buffers or
# inverters that placement put in front of it, moves to face the pin just outside the halo.
set halo [expr {round($macro_halo * $dbu)}]
foreach cell [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"] {
  set sram [sta::sta_to_db_inst $cell]
  set box [$sram getBBox]
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set driver $output
    set path {}
    while {[llength [[$driver getNet] getITerms]] == 2 && [llength [[$driver getNet] getBTerms]] == 0} {
      set terms [[$driver getNet] getITerms]
      set load [expr {[lindex $terms 0] eq $driver ? [lindex $terms 1] : [lindex $terms 0]}]
      lappend path [$load getInst]
      set master_name [[[$load getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        set driver [[$load getInst] findITerm X]
      } elseif {[string match sg13g2_inv_* $master_name]} {
        set driver [[$load getInst] findITerm Y]
      } else {
        break
      }
    }
    if {$path eq "" || [[lindex $path end] findITerm $scan_data_pin] eq "NULL"} {
      continue
    }

    set pin [$output getBBox]
    set side [lindex [lsort -integer -index 1 [list \
      [list south [expr {[$pin yMin] - [$box yMin]}]] [list north [expr {[$box yMax] - [$pin yMax]}]] \
      [list west [expr {[$pin xMin] - [$box xMin]}]] [list east [expr {[$box xMax] - [$pin xMax]}]]]] 0 0]
    foreach inst $path {
      set master [$inst getMaster]
      switch $side {
        south {set location [list [$pin xCenter] [expr {[$box yMin] - $halo - [$master getHeight]}]]}
        north {set location [list [$pin xCenter] [expr {[$box yMax] + $halo}]]}
        west  {set location [list [expr {[$box xMin] - $halo - [$master getWidth]}] [$pin yCenter]]}
        east  {set location [list [expr {[$box xMax] + $halo}] [$pin yCenter]]}
      }
      $inst setLocation {*}$location
    }
  }
}

# REPAIR
# Setup is repaired here already, so that the test pins' wide nets get their buffer trees before the
# clock trees are built around them. The test pins' budgets across the band are out of reach, so the
# first pass stops early, and a second pass in the functional mode that sign-off times closes the
# functional paths. It neither sizes down nor removes buffers, so that the trees stay.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
read_sdc $mode_sdc
repair_timing -setup -skip_size_down -skip_buffer_removal
unset_case_analysis [get_ports $test_pins]

# LEGALIZE
detailed_placement
check_placement

write_db $build/7_detail.odb
write_def $build/7_detail.def

# REPORTS
# Utilization counts every cell but the macros over the rows, which stop at macros, halos and the keep-out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set summary [open $reports/7_detail_summary.txt w]
puts $summary [format "cells %d  cell area %.0f um2  row area %.0f um2  utilization %.1f %%" \
  [llength [$block getInsts]] $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
close $summary

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/7_detail_setup_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $reports/7_detail_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format end > $reports/7_detail_hold_summary.rpt
report_tns -digits 3 > $reports/7_detail_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_limits.rpt

# Setup once more in the functional mode, as sign-off times it
read_sdc $mode_sdc
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $reports/7_detail_setup_func_summary.rpt
report_tns -digits 3 > $reports/7_detail_tns_func.rpt
unset_case_analysis [get_ports $test_pins]

# CONGESTION
# A trial global route with the routing stage's layer adjustments shows where the placement crowds wires.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/7_detail_congestion.rpt
