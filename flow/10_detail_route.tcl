source flow/load.tcl
source flow/report.tcl

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# DETAILED ROUTE
# A route that has not closed within its iterations stops with its violations, after the layout is saved.
detailed_route -output_drc $reports/10_detail_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $reports/10_detail_route_antennas.rpt]

write_db $build/10_detail_route.odb
write_def $build/10_detail_route.def

set report [open $reports/10_detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set summary [open $reports/10_detail_route_summary.txt w]
puts $summary "router violations $violations  antenna violations $antennas"
close $summary
if {$violations || $antennas} {
  error "detailed routing left $violations violations and $antennas antenna violations"
}
