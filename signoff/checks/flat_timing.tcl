source flow/platform.tcl
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set design $::env(CHECK_TOP)
set partition $::env(CHECK_PARTITION)
set related $::env(CHECK_RELATED)
set report [open $::env(CHECK_REPORT) w]

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no finite figure: $value"
  }
  return [format %.4f $value]
}

# LIBRARIES
# The partition's timing view is left unread, so that each instance is timed from its own netlist.
define_corners $corner
read_liberty [dict get $cell_lib $corner]
foreach master $::env(CHECK_MACROS) {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
}

# NETLISTS
read_verilog $views/$partition.v
read_verilog $views/$design.v
link_design $design
set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
puts $report "instances $instances"

# PARASITICS
proc read_parasitics {} {
  upvar #0 views views design design partition partition corner corner instances instances
  read_spef $views/${design}_$corner.spef
  foreach instance $instances {
    read_spef -path $instance $views/${partition}_$corner.spef
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so the constraints are read
# with the trees built. Their loads come after the parasitics, which are therefore read again.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Outputs of macros and cells that drive nothing have no parasitics and need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [catch {get_pins $name} pin] || [llength $pin] != 1} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr missing
  }
}
puts $report "unannotated $missing"

# SLACK
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  puts $report "slack $check [figure $worst] [figure $total] $endpoint"
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(CHECK_PATHS)
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(CHECK_PATHS)
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $::env(CHECK_PATHS)

if {!$::env(CHECK_CLOCKS)} {
  puts $report end
  close $report
  exit
}

# REGISTER CLOCK ARRIVAL
# Early and late arrival of the clock's rising edge at each register of a related clock. SRAMs are
# left out, because the channel tables are clocked ahead of their read registers on purpose.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [list $early $late]
}

proc scope_of {name} {
  upvar #0 instances instances
  set head [lindex [split $name /] 0]
  return [expr {$head in $instances ? $head : "top"}]
}

set source [lindex [rise_arrival [get_ports clk_src] clk_src] 1]
set registers [dict create]   ;# clock pin -> clock scope mean late
set clock_pin [dict create]   ;# register -> clock pin
set worst_slew {0.0 -}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::env(CHECK_MACROS)} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[lindex $clocks 0] ni $related} {
    continue
  }
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has the clocks $clocks"
  }
  set name [get_full_name $pin]
  lassign [rise_arrival $pin $clocks] early late
  dict set registers $name [list $clocks [scope_of $name] [expr {($early + $late) / 2}] [expr {$late - $source}]]
  dict set clock_pin [get_full_name $cell] $name
  set slew [get_property $pin slew_max_rise]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
}
puts $report "clock_slew [figure [lindex $worst_slew 0]] [lindex $worst_slew 1]"

# SKEW AND INSERTION DELAY OF EACH DOMAIN
# Skew is the spread of the mean arrival over a domain's registers, inside each partition instance
# and over all levels. Insertion delay is the late arrival from the clk_src port.
set groups [dict create]
dict for {name entry} $registers {
  lassign $entry clock scope mean late
  foreach key [list [list $clock $scope] [list $clock all]] {
    dict lappend groups $key [list $name $mean $late]
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock scope
  set members [dict get $groups $key]
  set by_mean [lsort -real -index 1 $members]
  set first [lindex $by_mean 0]
  set last [lindex $by_mean end]
  set deepest [lindex [lsort -real -index 2 $members] end]
  puts $report [format "domain %s %s %d %s %s %s" $clock $scope [llength $members] \
    [figure [expr {[lindex $last 1] - [lindex $first 1]}]] [lindex $first 0] [lindex $last 0]]
  puts $report [format "insertion %s %s %d %s %s" $clock $scope [llength $members] \
    [figure [lindex $deepest 2]] [lindex $deepest 0]]
}

# Where each partition's tree starts: the cells that its clock pins feed
foreach instance $instances {
  foreach clock $related {
    if {[llength [get_pins -quiet $instance/$clock]] == 0} {
      continue
    }
    set latest ""
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set late [expr {[lindex [rise_arrival $pin $clock] 1] - $source}]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
    if {$latest eq ""} {
      error "$instance/$clock feeds no cell"
    }
    puts $report "boundary $clock $instance [figure $latest]"
  }
}

# SKEW AT CROSSING FLOPS
# Every register-to-register path between two related clocks, or between two levels, with the
# difference of the capture and launch arrival. Pairs inside a partition instance count for that
# instance, pairs between levels for the partition instance at either end.
set crossings [dict create]
foreach group [concat $instances [lmap instance $instances {string cat $instance _across}] top] {
  dict set crossings $group {0 0.0 - -}
}
foreach data [all_registers -data_pins -edge_triggered] {
  set capture_cell [get_full_name [get_cells -of_objects $data]]
  if {![dict exists $clock_pin $capture_cell]} {
    continue
  }
  lassign [dict get $registers [dict get $clock_pin $capture_cell]] capture_clock capture_scope capture_mean
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    set launch [get_full_name $start]
    if {![dict exists $registers $launch]} {
      continue
    }
    lassign [dict get $registers $launch] launch_clock launch_scope launch_mean
    if {$launch_clock eq $capture_clock && $launch_scope eq $capture_scope} {
      continue
    }
    set skew [expr {$capture_mean - $launch_mean}]
    if {$launch_scope eq $capture_scope} {
      set targets [list $launch_scope]
    } else {
      set targets {}
      foreach scope [list $launch_scope $capture_scope] {
        if {$scope ne "top"} {
          lappend targets ${scope}_across
        }
      }
    }
    foreach group [lsort -unique $targets] {
      lassign [dict get $crossings $group] count worst
      incr count
      if {abs($skew) > abs($worst) || $count == 1} {
        dict set crossings $group [list $count $skew $launch [get_full_name $data]]
      } else {
        dict set crossings $group [lreplace [dict get $crossings $group] 0 0 $count]
      }
    }
  }
}
dict for {group entry} $crossings {
  lassign $entry count worst launch capture
  puts $report "crossing $group $count [figure $worst] $launch $capture"
}

puts $report end
close $report
