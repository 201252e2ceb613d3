source flow/clock_arrival.tcl

# STAGE REPORTS
# Setup at the slow corner, hold at the fast one, the clock trees at both, and the cell area over
# the rows, which stop at macros, halos and the keep-out. Paths are reported in the functional mode
# that sign-off times, after a summary under the flow's own constraints.
proc report_stage {stage} {
  upvar #0 reports reports block block dbu dbu corners corners mode_sdc mode_sdc

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "cells %d  cell area %.0f um2  row area %.0f um2  utilization %.1f %%" \
    [llength [$block getInsts]] $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
  foreach mode {flow func} {
    if {$mode eq "func"} {
      read_sdc $mode_sdc
    }
    foreach {check name} {max setup min hold} {
      with_output_to_variable worst {report_worst_slack -$check -digits 3}
      with_output_to_variable total {report_tns -$check -digits 3}
      puts $summary "$mode $name: [string trim $worst]  [string trim $total]"
    }
  }
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    foreach corner $corners {
      set times [lmap pin $pins {clock_arrival $pin $corner}]
      puts $summary [format "clock %-9s %-5s %5d registers  latency %.3f to %.3f, mean %.3f  spread %.3f ns" \
        [get_name $clock] $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  if {[info exists ::clock_gate_cell]} {
    foreach corner $corners {
      set times {}
      foreach gate [get_cells -hier -filter "ref_name == $::clock_gate_cell"] {
        lappend times [clock_arrival [get_pins [get_full_name $gate]/CLK] $corner]
      }
      puts $summary [format "gates %-5s %d at their clock pins  %.3f to %.3f ns from the clock pin" $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  if {[info exists ::channel_table]} {
    puts $summary [report_table_clock_offset $corners]
  }
  close $summary

  report_checks -path_delay max -scene slow -group_path_count 1 -format end > $reports/${stage}_setup_summary.rpt
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scene fast -group_path_count 1 -format end > $reports/${stage}_hold_summary.rpt
  report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}
