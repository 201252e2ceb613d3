# HAND-OFF SESSION
# The project's hand-off session is sourced unchanged from the checkout, then the paths are reported.
set trace_dir [file dirname [file normalize [info script]]]
source $trace_dir/paths.tcl

cd $::env(TRACE_CHECKOUT)
source flow/handoff_compare.tcl

# REPORTS
trace_reports

if {[info exists ::env(TRACE_EXTRA)]} {
  source $::env(TRACE_EXTRA)
}
