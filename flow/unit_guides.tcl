# UNIT AREAS
# Each unit's guide is sized as the band is: its cells with scan flops, grown for the tree and repair
# buffers, at the target utilization.
set unit_of [dict create]
set channel [open $unit_map]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name unit
  dict set unit_of $name $unit
}
close $channel

set unit_cells [dict create]
set unit_need [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $unit_of $name]} {
    continue
  }
  set unit [dict get $unit_of $name]
  set master [$inst getMaster]
  dict lappend unit_cells $unit $inst
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu * $growth / $utilization}]
  if {[dict exists $unit_need $unit]} {
    set area [expr {$area + [dict get $unit_need $unit]}]
  }
  dict set unit_need $unit $area
}
if {[dict size $unit_cells] == 0} {
  error "no instance of $unit_map is in the design"
}

proc need {args} {
  global unit_need
  set total 0.0
  foreach unit $args {
    set total [expr {$total + [dict get $unit_need $unit]}]
  }
  return $total
}

# ZONES
# The SRAM rows with their halos and the blockage split the core into a west zone, the corridor
# between the rows and an east zone. Boxes are {x0 y0 x1 y1} in um.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc macro_row {master_name} {
  global dbu
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach cell [get_cells -hier -filter "ref_name == $master_name"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  return [list $x0 $y0 $x1 $y1]
}
lassign [macro_row $channel_table] table_x0 table_y0 table_x1 table_y1
lassign [macro_row $trace_buffer] buffer_x0 buffer_y0 buffer_x1 buffer_y1

set rows_east [expr {max($table_x1, $buffer_x1) + $macro_halo}]
set west [list $core_x0 $core_y0 [expr {$buffer_x0 - $macro_halo}] $core_y1]
set corridor [list [expr {$buffer_x0 - $macro_halo}] [expr {$table_y1 + $macro_halo}] \
  $rows_east [expr {$buffer_y0 - $macro_halo}]]
set east [list $rows_east $core_y0 $core_x1 $core_y1]

# A box that overlaps the blockage is cut into the parts around it.
proc around_blockage {box} {
  global partition_blockage
  lassign $box x0 y0 x1 y1
  lassign $partition_blockage bx0 by0 bx1 by1
  if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
    return [list $box]
  }
  set parts {}
  foreach part [list \
      [list $x0 $y0 $x1 [expr {min($y1, $by0)}]] \
      [list $x0 [expr {max($y0, $by1)}] $x1 $y1] \
      [list $x0 [expr {max($y0, $by0)}] [expr {max($x0, $bx0)}] [expr {min($y1, $by1)}]] \
      [list [expr {min($x1, $bx1)}] [expr {max($y0, $by0)}] $x1 [expr {min($y1, $by1)}]]] {
    lassign $part px0 py0 px1 py1
    if {$px1 - $px0 > 1.0 && $py1 - $py0 > 1.0} {
      lappend parts $part
    }
  }
  return $parts
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# Cuts a box of the given area from one side of a zone, and leaves the rest of the zone in the variable.
proc take {zone_name side area} {
  upvar $zone_name zone
  lassign $zone x0 y0 x1 y1
  set free [box_area [around_blockage $zone]]
  set fraction [expr {min(1.0, $area / $free)}]
  switch $side {
    west {
      set cut [expr {$x0 + $fraction * ($x1 - $x0)}]
      set piece [list $x0 $y0 $cut $y1]
      set zone [list $cut $y0 $x1 $y1]
    }
    east {
      set cut [expr {$x1 - $fraction * ($x1 - $x0)}]
      set piece [list $cut $y0 $x1 $y1]
      set zone [list $x0 $y0 $cut $y1]
    }
    south {
      set cut [expr {$y0 + $fraction * ($y1 - $y0)}]
      set piece [list $x0 $y0 $x1 $cut]
      set zone [list $x0 $cut $x1 $y1]
    }
    north {
      set cut [expr {$y1 - $fraction * ($y1 - $y0)}]
      set piece [list $x0 $cut $x1 $y1]
      set zone [list $x0 $y0 $x1 $cut]
    }
  }
  return $piece
}

# ARRANGEMENT
# The comparators and their configuration need more room than the west zone and the corridor hold
# together, and the rows cannot move east past the blockage, so they take the east zone. That keeps the
# match registers near the east pins. The compressor lies along the channel table, and the word queue
# along the trace buffer.
set guides [dict create]
switch $unit_arrangement {
  strips {
    dict set guides u_ingress [list [take west west [need u_ingress]]]
    dict set guides u_compressor [list [take corridor south [need u_compressor]]]
    dict set guides u_packer [list [take corridor south [need u_packer]]]
    dict set guides u_trace_buffer [list [take corridor east [need u_trace_buffer]]]
    dict set guides u_word_queue [list $west $corridor]
    dict set guides u_ranker [list [take east west [need u_ranker]]]
    dict set guides {u_comparators u_config} [list $east]
  }
  chain {
    dict set guides u_ingress [list [take west west [need u_ingress]]]
    dict set guides u_trace_buffer [list [take corridor east [need u_trace_buffer]]]
    dict set guides u_compressor [list [take corridor east [need u_compressor]]]
    dict set guides u_packer [list [take corridor east [need u_packer]]]
    dict set guides u_word_queue [list $west $corridor]
    dict set guides u_ranker [list [take east west [need u_ranker]]]
    dict set guides {u_comparators u_config} [list $east]
  }
  folded {
    dict set guides u_trace_buffer [list [take corridor east [need u_trace_buffer]]]
    dict set guides u_compressor [list [take corridor east [need u_compressor]]]
    dict set guides u_packer [list [take corridor east [need u_packer]]]
    dict set guides u_word_queue [list $west $corridor]
    dict set guides u_ranker [list [take east west [need u_ranker]]]
    dict set guides u_ingress [list [take east west [need u_ingress]]]
    dict set guides {u_comparators u_config} [list $east]
  }
  default {
    error "unknown unit arrangement $unit_arrangement"
  }
}

# GUIDES
set guide_report [open $reports/6_unit_guides.txt w]
puts $guide_report [format "%-28s %7s %12s %12s %6s" unit cells "need um2" "guide um2" "fill"]
dict for {units pieces} $guides {
  set name guide_[join $units _]
  set region [odb::dbRegion_create $block $name]
  set boxes {}
  foreach piece $pieces {
    lappend boxes {*}[around_blockage $piece]
  }
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach unit $units {
    foreach inst [dict get $unit_cells $unit] {
      $group addInst $inst
      incr count
    }
  }
  set need [need {*}$units]
  set area [box_area $boxes]
  puts $guide_report [format "%-28s %7d %12.0f %12.0f %5.0f%%" [join $units " "] $count $need $area [expr {100 * $need / $area}]]
  foreach box $boxes {
    puts $guide_report [format "    box %8.1f %8.1f %8.1f %8.1f" {*}$box]
  }
}
close $guide_report
