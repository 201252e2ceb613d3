source flow/load.tcl

# UNIT GUIDES
if {[info exists unit_arrangement]} {
  source flow/unit_guides.tcl
}

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN STITCHING BY LOCATION
# Each group of clocks fills its own chains. Flops are split into chains by height, and each chain runs
# in lanes that turn at the ends, so that it starts and ends on the side of its first lane.
proc lane_order {flops lanes} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set per_lane [expr {int(ceil([llength $flops] / double($lanes)))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $flops [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    lappend order {*}[lsort -real [expr {$lane % 2 ? "-increasing" : "-decreasing"}] -index 1 $part]
  }
  return $order
}

set chain_report [open $reports/6_scan_chains.txt w]
foreach {group clocks chains} $scan_groups {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clocks] -edge_triggered] {
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm $scan_data_pin] eq "NULL"} {
      continue
    }
    set box [$flop getBBox]
    lappend flops [list $flop [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]

  foreach chain $chains {
    set index [lsearch $chains $chain]
    set members [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set height [expr {[lindex $members 0 2] - [lindex $members end 2]}]
    set lanes [expr {max(2, 2 * round($height / $scan_lane_height / 2))}]
    set order [lmap member [lane_order $members $lanes] {lindex $member 0}]

    # A synchronizer's first stage must not drive the scan output.
    while {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set scan_in [$block findBTerm [format $scan_chain_in $chain]]
    set previous [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm $scan_data_pin] connect $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block [$flop getName]_scan]
      }
      set previous [$q getNet]
    }

    # The scan output loses its tie cell from synthesis.
    set scan_out [$block findBTerm [format $scan_chain_out $chain]]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts $chain_report [format "chain %d  %s  %d flops  first %s  last %s" $chain $group [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $chain_report

# TIMED PLACEMENT
# The guides hold the first placement only. The timed placement goes on from its places without them,
# because the buffers that it adds join no group and would be pushed out of every guide.
set timed_start {}
if {[info exists unit_arrangement]} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set timed_start -skip_initial_place
}
global_placement -timing_driven {*}$timed_start -density $place_density

write_db $build/6_global.odb
write_def $build/6_global.def
