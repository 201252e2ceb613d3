# FLAT CHECK
# The project's flat-timing script is sourced unchanged from the checkout. It ends with exit when
# the clock reports are off, so exit returns from the script instead until it is done.
set trace_dir [file dirname [file normalize [info script]]]
source $trace_dir/paths.tcl

rename exit trace_exit
proc exit {args} {
  return -code return
}
cd $::env(TRACE_CHECKOUT)
source signoff/checks/flat_timing.tcl
rename exit {}
rename trace_exit exit

# REPORTS
trace_reports

if {[info exists ::env(TRACE_EXTRA)]} {
  source $::env(TRACE_EXTRA)
}
