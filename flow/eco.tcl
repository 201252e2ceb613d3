source flow/load.tcl
source flow/report.tcl

# The routed level is read from its own build and left as it is; the ECO writes to a folder of its own.
set build $::env(ECO_OUT)
set reports $build/reports
file mkdir $reports
set db [ord::get_db]

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# START
# Nets that drove nothing, such as partition pins that the level left unread, count as new ones.
set dangling [dict create]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
    dict set dangling $net 1
  }
}

# Fill comes out and goes back at the end. Every cell that stays is locked while the new cells are
# placed, and every net that stays is kept from the repairs.
remove_fillers
set old_insts [$block getInsts]
set old_nets [$block getNets]
set kept_insts {}
set kept_nets {}
foreach inst $old_insts {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
foreach net $old_nets {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH
# The patch names its cells, nets and places; the procedures below apply it.
set new_insts {}
set new_registers {}
set released_nets {}
set rerouted {}
set tapped [dict create]

proc eco_cell {name master x y} {
  upvar #0 block block db db dbu dbu new_insts new_insts new_registers new_registers
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  if {[string match sg13g2_sdfr* $master]} {
    lappend new_registers $inst
  }
}

proc eco_connect {name pin net} {
  upvar #0 block block rerouted rerouted tapped tapped
  if {$net eq "NULL"} {
    error "no net for $name/$pin"
  }
  [[$block findInst $name] findITerm $pin] connect $net
  lappend rerouted $net
  dict set tapped $net 1
}

proc eco_reconnect {name pin net} {
  upvar #0 block block released_nets released_nets rerouted rerouted
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released_nets $old
    lappend rerouted $old
  }
  $iterm connect $net
  lappend rerouted $net
  dict set tapped $net 1
}

source $::env(ECO_PATCH)
puts "patch: [llength $new_insts] cells, [llength $new_registers] of them registers"

# SWEEP
# Gates whose outputs no longer reach a load go, and the nets that fed them are looked at in turn.
set swept {}
set destroyed [dict create]
set queue $released_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*gcp* [$master getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set outputs_used 1
      }
    }
    if {$outputs_used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
        lappend rerouted [$iterm getNet]
      }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
set file [open $reports/eco_swept.txt w]
puts $file [join $swept "\n"]
close $file
puts "swept [llength $swept] gates"
write_verilog $build/patched.v

# what stays of the routed level, apart from the new cells and nets
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set old_insts [lmap inst [$block getInsts] {expr {[dict exists $new_names [$inst getName]] ? [continue] : $inst}}]
set new_net_names [dict create]
foreach name [array names eco_net] {
  dict set new_net_names $name 1
}
set old_nets [lmap item [$block getNets] {expr {[dict exists $new_net_names [$item getName]] ? [continue] : $item}}]

# PLACEMENT
# Only the new cells move, into free sites beside their starting places.
proc lock_old {status} {
  upvar #0 old_insts old_insts
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
lock_old LOCKED
detailed_placement
lock_old PLACED

# CLOCK
# The new registers take new leaf buffers of their siblings' cell, eight registers at most each,
# driven from the net above the siblings' leaves and placed at the centre of their registers.
proc family {name} {
  regsub {(\\\[|\$).*} $name {} stem
  return $stem
}
set leaf_limit 8
set cluster_reach 100   ;# um
set clock_leaves {}
array set groups {}
foreach inst $new_registers {
  lappend groups([family [$inst getName]]) $inst
}
foreach stem [array names groups] {
  set siblings {}
  foreach candidate [list $stem [regsub {_ext$} $stem {}]] {
    foreach inst $old_insts {
      if {[family [$inst getName]] eq $candidate && [string match sg13g2_*dfr* [[$inst getMaster] getName]]} {
        lappend siblings $inst
      }
    }
    if {[llength $siblings]} {
      break
    }
  }
  set leaves [dict create]
  foreach inst $siblings {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    dict set leaves [$driver getInst] 1
  }
  set sibling_sets($stem) $siblings
  puts "$stem: [llength $groups($stem)] registers, [llength $siblings] siblings under [dict size $leaves] leaves"

  # clusters of registers that stand close together, each seeded by the lowest register left
  set left [lsort -command {apply {{a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    expr {[lindex $pa 1] != [lindex $pb 1] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 0] - [lindex $pb 0]}
  }}} $groups($stem)]
  while {[llength $left]} {
    set seed [lindex $left 0]
    lassign [$seed getLocation] seed_x seed_y
    set near {}
    foreach inst $left {
      lassign [$inst getLocation] x y
      set far [expr {hypot($x - $seed_x, $y - $seed_y)}]
      if {$far <= $cluster_reach * $dbu} {
        lappend near [list $far $inst]
      }
    }
    set members [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$leaf_limit - 1}]] {lindex $item 1}]
    set left [lmap inst $left {expr {$inst in $members ? [continue] : $inst}}]
    set number [llength $clock_leaves]
    set x 0
    set y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # The siblings' leaf nearest to these registers, among those whose parent net has room under the
    # fanout limit for one more leaf, gives the cell and the parent net.
    set nearest ""
    set best 1e30
    foreach sibling_leaf [dict keys $leaves] {
      set parent ""
      foreach iterm [$sibling_leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set parent [$iterm getNet]
        }
      }
      set loads [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$loads >= $leaf_limit} {
        continue
      }
      set box [$sibling_leaf getBBox]
      set far [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
      if {$far < $best} {
        set best $far
        set nearest $sibling_leaf
      }
    }
    if {$nearest eq ""} {
      error "no parent net of the $stem registers' leaves has room for another leaf"
    }
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal]} {
        set parent_net [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block eco_clock_$number]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block [$nearest getMaster] eco_clock_leaf_$number]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    puts "eco_clock_leaf_$number: [llength $members] registers, beside [$nearest getName] under [$parent_net getName]"
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend clock_leaves $leaf
    lappend new_insts $leaf
    lappend rerouted $parent_net $net
  }
}
global_connect
lock_old LOCKED
detailed_placement
lock_old PLACED

# CLOCK LATENCY OF THE NEW REGISTERS AGAINST THEIR SIBLINGS
estimate_parasitics -placement
proc clock_pin_arrivals {insts} {
  set times {}
  foreach inst $insts {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    lappend times [clock_arrival $pin slow]
  }
  return $times
}
set file [open $reports/eco_clock.txt w]
foreach stem [array names groups] {
  set times [clock_pin_arrivals $sibling_sets($stem)]
  puts $file [format "%s siblings  %d registers  latency slow %.3f to %.3f, mean %.3f ns" $stem [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
foreach leaf $clock_leaves {
  set members {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [$iterm getInst]
    }
  }
  set times [clock_pin_arrivals $members]
  puts $file [format "%s %s  %d registers  latency slow %.3f to %.3f, mean %.3f ns" [$leaf getName] \
    [[$leaf getMaster] getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
close $file

# REPAIR
# Only the new cells, the nets that gained loads and the partition pins that the level had left unread
# are free: every other cell and net of the routed level is kept as it is. A round on the placement
# estimates and a round on the global routes.
proc snapshot {} {
  upvar #0 block block
  set shape [dict create]
  foreach net [$block getNets] {
    dict set shape $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $shape
}

proc repair_new {} {
  upvar #0 old_insts old_insts old_nets old_nets dangling dangling tapped tapped kept_insts kept_insts \
    kept_nets kept_nets route_limit_margin route_limit_margin mode_sdc mode_sdc setup_margin setup_margin \
    test_pins test_pins hold_margin hold_margin
  foreach inst $old_insts {
    $inst setDoNotTouch 1
  }
  foreach net $old_nets {
    if {![dict exists $dangling $net] && ![dict exists $tapped $net]} {
      $net setDoNotTouch 1
    }
  }
  lock_old LOCKED
  repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
  read_sdc $mode_sdc
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_remap
  unset_case_analysis [get_ports $test_pins]
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -skip_remap
  repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
  read_sdc $::env(SDC_FILE)
  foreach inst $old_insts {
    $inst setDoNotTouch 0
  }
  foreach net $old_nets {
    $net setDoNotTouch 0
  }
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  detailed_placement
  lock_old PLACED
}

proc clear_wires {nets} {
  upvar #0 block block live_nets live
  set live [dict create]
  foreach item [$block getNets] {
    dict set live $item 1
  }
  foreach net [lsort -unique $nets] {
    if {[dict exists $live $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc changed_nets {before after} {
  set changed {}
  dict for {net pins} $after {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
      lappend changed $net
    }
  }
  puts "the repairs changed [llength $changed] nets"
  return $changed
}

repair_new

# ROUTE
# The changed nets lose their old wires and are routed again; the repairs on the global routes change
# more nets, whose wires go too.
clear_wires $rerouted
set file [open $reports/eco_placed_nets.txt w]
foreach net [lsort -unique $rerouted] {
  if {[dict exists $live_nets $net]} {
    puts $file [$net getName]
  }
}
close $file
write_def $build/eco_placed.def
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
set before [snapshot]
global_route -start_incremental
repair_new
clear_wires [changed_nets $before [snapshot]]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lock_old LOCKED
repair_antennas $antenna_cell -ratio_margin $antenna_margin
lock_old PLACED
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# REPAIR ON THE EXTRACTED WIRES
# The last misses are repaired on the routed wires, and the nets that the repair changed are routed
# again, with antenna repair ahead of the router. Up to three rounds, while setup or hold misses.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_routed.spef
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $build/eco_routed.spef $corner]
  }
  read_sdc $mode_sdc
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  read_sdc $::env(SDC_FILE)
  puts [format "extracted round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  set before [snapshot]
  global_route -start_incremental
  repair_new
  set changed [changed_nets $before [snapshot]]
  clear_wires $changed
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  if {![llength $changed]} {
    break
  }
  lock_old LOCKED
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  lock_old PLACED
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# NAMES
# Every cell that the ECO added carries its prefix, the repairs' buffers too, so that the new cells
# can be told from the routed level's own.
set old_names [dict create]
foreach inst $old_insts {
  dict set old_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_names $name] && ![string match eco_* $name] && ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    $inst rename eco_$name
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner [corner_spef $build/final.spef $corner]
}
read_sdc $::env(SDC_FILE)
report_stage eco_finish

set report [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set summary [open $reports/eco_detail_route_summary.txt w]
puts $summary "router violations $violations  antenna violations $antennas"
close $summary
if {$violations || $antennas} {
  error "the ECO's routing left $violations violations and $antennas antenna violations"
}
