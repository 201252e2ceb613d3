set trace_fields {slew cap input_pins}

proc trace_file {name} {
  return [file join $::env(TRACE_OUT) $::env(TRACE_TAG).$name]
}

# The path's pins from its startpoint on, without the launching clock's tree.
proc path_pins {end} {
  set pins [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
  set start [lsearch -exact $pins [get_full_name [get_property $end startpoint]]]
  return [lrange $pins [expr {max($start, 0)}] end]
}

# Pins that this session lacks, and a first pin that is no startpoint here, are left out. TRACE_SCOPE
# names a partition instance whose prefix is taken off, to follow a flat path in the partition alone.
proc follow {delay pins file} {
  if {[info exists ::env(TRACE_SCOPE)] && $::env(TRACE_SCOPE) ne ""} {
    set pins [lmap pin $pins {regsub "^$::env(TRACE_SCOPE)/" $pin {}}]
  }
  set kept [lmap pin $pins {expr {[llength [get_pins -quiet $pin]] || [llength [get_ports -quiet $pin]] ? $pin : [continue]}}]
  if {![llength $kept]} {
    set channel [open $file w]
    puts $channel "none of the path's pins is in this session"
    close $channel
    return
  }
  set from {}
  set first [lindex $kept 0]
  if {[llength [get_ports -quiet $first]] || ([llength [get_pins -quiet $first]] && ![get_property [get_pins $first] is_hierarchical]
      && [get_property [get_pins $first] is_register_clock])} {
    set from [list -from $first]
    set kept [lrange $kept 1 end]
  }
  set through {}
  foreach pin [lrange $kept 0 end-1] {
    lappend through -through $pin
  }
  report_checks -path_delay $delay {*}$from {*}$through -to [lindex $kept end] -fields $::trace_fields -digits 4 \
    -format full_clock_expanded > $file
}

# The register that each port budget counts from, as the constraints' helper picks it now.
proc report_references {} {
  set channel [open [trace_file references] w]
  foreach clock [all_clocks] {
    if {[llength [info commands ::at_mean_arrival]] == 0 || [$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at < 0 ? "-" : [get_full_name [lindex $words $at+1]]}]
    puts $channel [format "%s %s mean %.4f" $name $pin [mean_clock_arrival $name]]
  }
  close $channel
}

proc trace_reports {} {
  report_parasitic_annotation > [trace_file annotation]
  report_references
  set summary [open [trace_file summary] w]
  foreach {check delay} {setup max hold min} {
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set pins [path_pins $end]
    puts $summary [format "%s %.4f %s %s" $check [get_property $end slack] [lindex $pins 0] [lindex $pins end]]
    set channel [open [trace_file $check.pins] w]
    puts $channel [join $pins \n]
    close $channel
    follow $delay $pins [trace_file $check.rpt]
  }
  close $summary
  if {![info exists ::env(TRACE_FOLLOW)]} {
    return
  }
  foreach pins_file $::env(TRACE_FOLLOW) {
    set delay [expr {[string match *.setup.pins $pins_file] ? "max" : "min"}]
    set channel [open $pins_file]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    follow $delay $pins [trace_file [file rootname [file tail $pins_file]].rpt]
  }
}
