set level $::env(LEVEL)
set view $::env(IMAGE_VIEW)
source flow/$level.cfg.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach partition $blocks {
  read_lef build/$partition/$partition.lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set margin [expr {($x1 - $x0) / 50}]
set pixel [expr {($x1 - $x0 + 2 * $margin) / $::env(IMAGE_WIDTH)}]   ;# microns

proc centre {box} {
  upvar #0 dbu dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# HIGHLIGHT GROUPS
# The GUI gives each of its eight highlight groups a fixed colour, which the legend repeats.
set group_colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}
set keepout_group 4
set trunk_group 3
set gate_group 1
set legend {}

# KEEP-OUT
# The placement blockage is the keep-out at the top and the keep-out with its margin in the partition.
select -type Blockage -highlight $keepout_group
foreach blockage [$block getBlockages] {
  add_label -position [centre [$blockage getBBox]] -color white -size 11 "keep-out"
}

if {$view eq "placed"} {

  # UNITS
  # In the partition every cell of the synthesized netlist has its unit in the unit table, the one that
  # global placement guided it by. Cells that layout added take their unit from their neighbours.
  if {$level eq "trf_port"} {
    set units {
      u_ingress       0  "ingress"                    {}
      u_comparators   1  "comparators"                {}
      u_compressor    2  "compressor"                 {}
      u_ranker        3  "ranker"                     {}
      u_trace_buffer  5  "drain"                      {}
      u_word_queue    6  "word queue"                 {}
      u_packer        7  "packer"                     {}
    }
    set unit_table [dict create]
    set channel [open $unit_map]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] name unit
      if {$unit eq "u_config"} {
        set unit u_comparators
      }
      dict set unit_table $name $unit
    }
    close $channel
    set unit_names [lmap {unit group text patterns} $units {set unit}]
  } else {
    set gate_groups {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gate_groups [join [lrange [split [$inst getName] .] 0 end-2] .]
      }
    }
    set gate_groups [lsort -unique $gate_groups]
    set units [list \
      gates  $gate_group  "clock gate groups"  [lmap group $gate_groups {string cat $group .*}] \
      merge  2            "merge buffer"       {u_merge_buffer.*} \
      other  -1           ""                   {u_*}]
  }

  set owner [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists unit_table]} {
      set plain [string map {\\ {}} $name]
      if {[dict exists $unit_table $plain] && [dict get $unit_table $plain] in $unit_names} {
        dict set owner $name [dict get $unit_table $plain]
      }
      continue
    }
    foreach {unit group text patterns} $units {
      if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
        dict set owner $name $unit
        break
      }
    }
  }

  # CLOCK TRUNK
  # Every buffer on clk_src between the port and the gates
  set trunk {}
  if {$level eq "tolosar_trf"} {
    set nets [list [[$block findBTerm clk_src] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set directions [lmap pin [$inst getITerms] {
          if {[$pin getSigType] in {POWER GROUND}} continue
          $pin getIoType
        }]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore] || [lsort $directions] ne {INPUT OUTPUT}} {
          continue
        }
        lappend trunk $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
    lappend legend $trunk_group "clk_src trunk"
  }

  # SPREAD
  # Most cells lost their RTL names in synthesis. Each takes the unit that most of its nearest named
  # neighbours belong to, wave by wave out from the named cells. Clock nets and nets with many pins
  # (resets, scan enable) would join unrelated units, so they are left out, and so are the SRAMs and
  # partitions.
  set net_limit 12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && $inst ni $trunk} {
        lappend members [$inst getName]
      }
    }
    if {[llength $members] > $net_limit} {
      continue
    }
    foreach member $members {
      lappend neighbours($member) {*}$members
    }
  }

  set frontier [dict keys $owner]
  while {[llength $frontier]} {
    set votes [dict create]
    foreach name $frontier {
      if {![info exists neighbours($name)]} {
        continue
      }
      set unit [dict get $owner $name]
      foreach other $neighbours($name) {
        if {![dict exists $owner $other]} {
          dict update votes $other tally {
            dict incr tally $unit
          }
        }
      }
    }
    dict for {name tally} $votes {
      dict set owner $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    }
    set frontier [dict keys $votes]
  }

  set counts [dict create]
  dict for {name unit} $owner {
    dict incr counts $unit
  }
  puts "cells by unit: $counts, trunk [llength $trunk], of [llength [$block getInsts]]"

  # HIGHLIGHTS
  foreach {unit group text patterns} [lsort -stride 4 -index 1 -integer $units] {
    if {$group < 0} {
      continue
    }
    dict for {name member} $owner {
      if {$member eq $unit} {
        gui::highlight_inst $name $group
      }
    }
    lappend legend $group $text
  }
  foreach inst $trunk {
    gui::highlight_inst [$inst getName] $trunk_group
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        gui::highlight_net [[$iterm getNet] getName] $trunk_group
      }
    }
  }
  gui::highlight_net [[[$block findBTerm clk_src] getNet] getName] $trunk_group

  # NAMES
  # The GUI draws instance names below the highlights, so the SRAMs and partitions get labels on top.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set path [split [$inst getName] .]
      set name [lindex $path [expr {max(0, [llength $path] - 2)}]]   ;# an SRAM's wrapper, not its u_macro
      add_label -position [centre [$inst getBBox]] -color white -size 11 $name
    }
  }

  # MARKERS
  # The trunk buffers and the gate groups are a few pixels wide in the picture, so each gets a mark.
  foreach inst $trunk {
    add_label -position [centre [$inst getBBox]] -color [dict get $group_colours $trunk_group] -size 9 "\u25cf"
  }
  if {$level eq "tolosar_trf"} {
    foreach group $gate_groups {
      set xs {}
      set ys {}
      foreach inst [$block getInsts] {
        if {[string match $group.* [$inst getName]]} {
          lassign [centre [$inst getBBox]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      add_label -position [list $x $y] -color [dict get $group_colours $gate_group] -size 12 "\u25a0"
    }
  }
}

# ECO CELLS
# The cells that the release 1.3 ECO added are a few pixels wide, so each gets a mark as well.
if {$view eq "eco"} {
  set eco_group 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match *level_mask_ext* $name]} {
      gui::highlight_inst $name $eco_group
      add_label -position [centre [$inst getBBox]] -color [dict get $group_colours $eco_group] -size 7 "\u25cf"
      incr count
    }
  }
  puts "ECO cells marked: $count"
  lappend legend $eco_group "cells added by the ECO"
}

# LEGEND
# Four entries to a row below the die, spaced in pixels of the picture
if {$view eq "placed"} {
  lappend legend $keepout_group "keep-out"
}
set columns 4
set row_pitch [expr {26 * $pixel}]
set rows [expr {([llength $legend] / 2 + $columns - 1) / $columns}]
set index 0
foreach {group text} $legend {
  set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / $columns}]
  set y [expr {$y0 - ($index / $columns + 1) * $row_pitch}]
  add_label -position [list $x $y] -anchor "left center" -color [dict get $group_colours $group] -size 14 "\u25a0 $text"
  incr index
}

# VIEW
# The placed view shows cell outlines without layers, so the highlights stand out.
set area [list [expr {$x0 - $margin}] [expr {$y0 - ($rows + 1) * $row_pitch}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
if {$view eq "placed"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {"Shape Types/Pins" false} \
  -display_option {"Misc/Scale bar" true} \
  $::env(IMAGE_OUT)
