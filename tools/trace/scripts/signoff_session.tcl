# SIGN-OFF INPUTS
# The inputs are taken from the set lines of sign-off's own sta.tcl, with its checkout and build
# folder mapped to the ones given here. Nothing else of that script is run.
set trace_dir [file dirname [file normalize [info script]]]
source $trace_dir/paths.tcl

namespace eval ::so {}
set channel [open $::env(TRACE_STA)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
    eval $line
  }
}
close $channel
proc relocate {path} {
  set path [string map [list $::so::root/build/ $::env(TRACE_BUILD)/] $path]
  return [string map [list $::so::root/ $::env(TRACE_CHECKOUT)/] $path]
}
set ::so::libs [lmap lib $::so::libs {relocate $lib}]
set ::so::sdc [lmap sdc $::so::sdc {relocate $sdc}]
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  set ::so::spef $::env(TRACE_SPEF)
}
if {[info exists ::env(TRACE_SDC)] && $::env(TRACE_SDC) ne ""} {
  set ::so::sdc $::env(TRACE_SDC)
}
puts "trace: libs $::so::libs"
puts "trace: spef $::so::spef"
puts "trace: sdc $::so::sdc"

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

proc read_signoff_spef {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_signoff_spef

# CONSTRAINTS
# As sign-off does: a pin latency is dropped, and no load goes on a supply port.
set ::clock_tree_built 1
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
  } $command]
}
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(TRACE_CHECKOUT)
foreach sdc $::so::sdc {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_signoff_spef

# REPORTS
trace_reports

if {[info exists ::env(TRACE_EXTRA)]} {
  source $::env(TRACE_EXTRA)
}
