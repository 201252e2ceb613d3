source flow/platform.tcl
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]

# The flow times two corners. The typical one takes the kit's nominal views.
if {![dict exists $cell_lib typical]} {
  dict set cell_lib typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  dict set sram_lib_suffix typical typ_1p20V_25C
}

# LIBRARIES
define_corners $corner
read_liberty [dict get $cell_lib $corner]
foreach master $::env(CHECK_MACROS) {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
}
foreach view $::env(CHECK_BLOCK_LIBS) {
  read_liberty $view
}

# NETLIST AND PARASITICS
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# As in the flat timing, the constraints are read with the trees built, and the parasitics again
# after their loads.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# LIMITS
# The clock-path limits are taken back from the constraints as the timer holds them.
set written [file rootname $::env(CHECK_REPORT)].sdc
write_sdc $written
set channel [open $written]
set limits [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(?:-rise\s+|-fall\s+)?([-0-9.eE+]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} \
         $line -> value names]} {
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "limit $name [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]"
}

# TREE
# Every pin of a net that carries a clock, from the clock's source ports and pins, and through each
# cell's combinational arcs. Register, SRAM and block clock pins end the walk.
proc follows {pin} {
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_property $edge to_pin]
    set head "[get_full_name $pin] -> [get_full_name $to] "
    set role [string range [get_property $edge full_name] [string length $head] end]
    if {$role eq "combinational"} {
      lappend outputs $to
    }
  }
  return $outputs
}

set tree [dict create]   ;# name -> object
set kind [dict create]   ;# name -> source, port, driver, gate, sink, stray
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $tree $name]} {
      dict set tree $name $source
      dict set kind $name source
      lappend queue $source
    }
  }
}
set nets_done [dict create]
while {[llength $queue]} {
  set object [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach net [get_nets -quiet -of_objects $object] {
    set net_name [get_full_name $net]
    if {[dict exists $nets_done $net_name]} {
      continue
    }
    dict set nets_done $net_name 1
    set ports [get_ports -quiet -of_objects $net]
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $tree $name]} {
        dict set tree $name $port
        dict set kind $name port
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $tree $name]} {
        continue
      }
      dict set tree $name $pin
      if {[get_property $pin direction] ne "input"} {
        dict set kind $name driver
        continue
      }
      set outputs [follows $pin]
      dict set kind $name [expr {[llength $outputs] ? "gate" : "sink"}]
      foreach output $outputs {
        set output_name [get_full_name $output]
        if {![dict exists $tree $output_name]} {
          dict set tree $output_name $output
          dict set kind $output_name driver
          lappend queue $output
        }
      }
    }
  }
}

# Pins where the timer sees a clock off the walked tree are measured too
foreach pin [get_pins -quiet *] {
  set name [get_full_name $pin]
  if {![dict exists $tree $name] && [llength [get_property $pin clocks]]} {
    dict set tree $name $pin
    dict set kind $name stray
  }
}

# Every register, SRAM and block clock pin must be reached
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree [get_full_name $pin]]} {
    puts $report "unreached [get_full_name $pin]"
  }
}

# PARASITICS OF THE TREE
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[llength $name] == 1 && [dict exists $tree $name]} {
    puts $report "bare $name"
  }
}

# SLEW
set counts [dict create source 0 port 0 driver 0 gate 0 sink 0 stray 0]
set worst {-1 "" ""}
dict for {name object} $tree {
  dict incr counts [dict get $kind $name]
  set clocks [lmap clock [get_property $object clocks] {get_name $clock}]
  set slew [get_property $object slew_max]
  set limit ""
  foreach clock $clocks {
    if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
      set limit [dict get $limits $clock]
    }
  }
  if {![llength $clocks]} {
    puts $report "unclocked $name"
    continue
  }
  if {$limit eq ""} {
    puts $report "unlimited $name $clocks"
    continue
  }
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
    puts $report "noslew $name $slew"
    continue
  }
  if {$slew > $limit} {
    puts $report [format "over %.4f %s %s" $slew $limit $name]
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $limit $name]
  }
}
set registers 0
set macros 0
set blocks 0
dict for {name object} $tree {
  if {[dict get $kind $name] ne "sink"} {
    continue
  }
  set master [get_property [get_cells -of_objects $object] ref_name]
  if {$master in $::env(CHECK_MACROS)} {
    incr macros
  } elseif {$master in $::env(CHECK_BLOCKS)} {
    incr blocks
  } elseif {[get_property $object is_register_clock]} {
    incr registers
  }
}
puts $report "pins [dict size $tree] [dict get $counts source] [dict get $counts port] [dict get $counts driver] \
  [dict get $counts gate] [dict get $counts sink] [dict get $counts stray] $registers $macros $blocks"
if {[lindex $worst 0] >= 0} {
  puts $report [format "worst %.4f %s %s" {*}$worst]
}
puts $report "end"
close $report
