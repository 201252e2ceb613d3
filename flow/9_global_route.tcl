source flow/load.tcl
source flow/report.tcl

# CONSTRAINTS AFTER THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# BLOCK ANTENNAS
# A block's abstract has no antenna values, so the checker sees neither the gates behind its inputs
# nor its drivers. A diode goes beside each block input that this level drives and beside each gate
# that a block drives. Nets that are kept from repairs, such as the probe nets, take theirs too.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes {}
foreach partition $blocks {
  foreach cell [get_cells -hier -filter "ref_name == $partition"] {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal] && [llength [$net getBTerms]] == 0} {
        lappend places [$iterm getBBox]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [[$load getInst] getBBox]
          }
        }
      }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach box $places {
        set diode [odb::dbInst_create $block $diode_master antenna_block_[llength $diodes]]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xCenter] [$box yCenter]
        $diode setPlacementStatus PLACED
        lappend diodes $diode
      }
      $net setDoNotTouch $kept
    }
  }
}
puts "placed [llength $diodes] diodes at block pins"
if {[llength $diodes]} {
  global_connect
  detailed_placement
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/9_global_route_congestion.rpt

# TABLES ON THEIR BRANCH
# Routed wires change the tree's levels unlike the estimates did, so an SRAM whose lead over its read
# registers has left the planned window steps along its branch again, over the nets with room for its
# clock pins. A step down that would leave too little lead is taken back, since the read margin comes
# first.
proc hang_table {table registers clock_pins net} {
  global_route -start_incremental
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [table_lead $table $registers slow]
}
if {[info exists channel_table]} {
  estimate_parasitics -global_routing
  set least [expr {$table_clock_lead - $table_clock_tolerance}]
  set most [expr {$table_clock_lead + $table_clock_tolerance}]
  dict for {table registers} [table_read_registers] {
    set clock_pins {}
    foreach pin [get_pins $table/*] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins [sta::sta_to_db_pin $pin]
      }
    }
    set branch {}
    foreach net [table_branch $registers] {
      if {[table_room $net $clock_pins]} {
        lappend branch $net
      }
    }
    set step [lsearch $branch [[lindex $clock_pins 0] getNet]]
    set lead [table_lead $table $registers slow]
    while {$lead < $least && $step < [llength $branch] - 1} {
      incr step
      set lead [hang_table $table $registers $clock_pins [lindex $branch $step]]
    }
    while {$lead > $most && $step > 0} {
      set lead [hang_table $table $registers $clock_pins [lindex $branch [expr {$step - 1}]]]
      if {$lead < $least} {
        set lead [hang_table $table $registers $clock_pins [lindex $branch $step]]
        break
      }
      incr step -1
    }
    puts [format "%s clocked from %s, %.3f ns ahead of its read registers" $table [[lindex $branch $step] getName] $lead]
  }
}

# REPAIR ON GLOBAL ROUTES
# As after the tree: setup in the functional mode, hold with the test pins free. Loads and slews
# keep a margin for the extracted wires, also where the timing repairs moved or rebuilt cells.
estimate_parasitics -global_routing
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
global_route -start_incremental
read_sdc $mode_sdc
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $test_pins]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [macro_clock_pins]
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route_congestion.rpt

# The repairs' new nets were estimated as straight wires, so loads and slews are repaired once more on
# their global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route_congestion.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/9_global_route_antennas.rpt
check_placement

write_db $build/9_global_route.odb
write_def $build/9_global_route.def

# REPORTS
estimate_parasitics -global_routing
report_stage 9_global_route

# Detailed routing starts only from a layout that nearly meets timing, since it is the longest step.
set worst [worst_slack -max]
if {$worst < $route_least_slack} {
  error [format "setup slack %.3f ns at global route is below %.3f ns: fix timing before detailed routing" \
    $worst $route_least_slack]
}
