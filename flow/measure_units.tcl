source flow/platform.tcl
set signoff $::env(SIGNOFF_DIR)
set out $::env(OUT_DIR)
set started [clock seconds]
file mkdir $out
foreach table {cells pins registers ports nets freeze_paths} {
  file delete $out/$table.tsv
}

proc plain {name} {
  string map {\\ {}} $name
}

proc elapsed {step} {
  puts "$step after [expr {[clock seconds] - $::started}] s"
}

# DESIGN
# Loaded as sign-off loads it for its power figure, so that every cell's power is the one it reported.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $signoff/power/macro*.lib]] {
  read_liberty $lib
}
read_db $signoff/layout/final.odb
set block [ord::get_db_block]

# PARASITICS
# The extractor may write another hierarchy divider than STA's, so a SPEF is read with its own.
proc read_parasitics {spef args} {
  set channel [open $spef]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

read_parasitics $signoff/parasitics/typ_1p20V_25C.spef

# ACTIVITY
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}               ;# where the activity file keeps its values
source $signoff/activity/activity.tcl
elapsed loaded

# CELLS AND PINS
set scene [sta::cmd_scene]
set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
puts $cells "instance\tmaster\tliberty\tregister\tmacro\tfunction\tinternal_w\tswitching_w\tleakage_w"
puts $pins "instance\tpin\tdirection\tclock\tnet"
set cell_count 0
set pin_count 0
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set register 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [plain [get_full_name $net]]}]
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
                        [get_property $pin is_clock] $net_name] \t]
    incr pin_count
  }
  set liberty [expr {[$inst liberty_cell] ne "NULL"}]
  set macro [expr {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"}]
  set function -
  if {$liberty} {
    foreach {property label} {is_buffer buffer is_inverter inverter is_clock_gate clock_gate} {
      if {[get_property $inst $property]} {
        set function $label
      }
    }
  }
  if {$register} {
    lappend registers $inst
  }
  puts $cells [join [list $name $master $liberty $register $macro $function \
                       {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
  incr cell_count
}
puts $cells "# END $cell_count"
puts $pins "# END $pin_count"
close $cells
close $pins
elapsed cells

# REGISTER CLOCK PINS
# Every pin of a register but its clock pin is set still with its duty kept, so that what is left of
# its internal power is the clock pin's. Every duty is read before the first pin is set, because each
# read after a change propagates the activities of the whole design again.
set still {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}

set clocked [open $out/registers.tsv w]
puts $clocked "instance\tclock_pin\tclock_internal_w"
foreach inst $registers {
  set clock_pin -
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin is_register_clock]} {
      set clock_pin [get_property $pin lib_pin_name]
    }
  }
  puts $clocked [join [list [plain [get_full_name $inst]] $clock_pin \
                         [lindex [sta::instance_power $inst $scene] 0]] \t]
}
puts $clocked "# END [llength $registers]"
close $clocked
elapsed registers

# PORTS
set ports [open $out/ports.tsv w]
puts $ports "port\tdirection\tnet"
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $ports [join [list [plain [$bterm getName]] [string tolower [$bterm getIoType]] \
                       [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]] \t]
  incr port_count
}
puts $ports "# END $port_count"
close $ports

# NETS
# The length is summed over the routed segments without the vias, as dbWire::getLength does. That
# method returns an unsigned 64-bit value that reaches Tcl only as a pointer, so the paths are walked here.
set units [$block getDefUnits]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set nets [open $out/nets.tsv w]
puts $nets "net\tlength_um\ttype"
set net_count 0
foreach net [$block getNets] {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} {
          incr length [$shape getLength]
        }
      }
    }
  }
  puts $nets [join [list [plain [$net getName]] [expr {double($length) / $units}] [$net getSigType]] \t]
  incr net_count
}
puts $nets "# END $net_count"
close $nets
elapsed nets

# SLOW CORNER
# The freeze path is timed as sign-off's slow session times it, with that corner's Liberty, SPEF and
# constraints. The new scene replaces the typical one, so it is made only after every power figure.
set corner slow_1p08V_125C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_parasitics $signoff/parasitics/$corner.spef -name $corner
set_cmd_units -time ns -capacitance fF -resistance kOhm
source $signoff/timing/func/$corner/effective.sdc
define_scene $corner -mode [sta::cmd_mode_name] -liberty sg13g2_stdcell_$corner -spef $corner
elapsed "slow corner"

# FREEZE PATH
# The arrivals are taken from the path, not from the path end. These count from the launching edge
# as a pin's arrival does, while the end adds the edge's offset on a path into clk_div2.
proc steps {label end} {
  set path [$end path]
  list $label [lreverse [$path pins]] [expr {[[$path start_path] arrival] * 1e9}] [expr {[$path arrival] * 1e9}]
}

# Each row holds the launch (a register's clock pin or an input port) and the end of a path, their
# arrivals in ns, and the nets and cells in between.
proc trace {table label pins start_ns arrival_ns} {
  set last [expr {[llength $pins] - 1}]
  set launch -1
  for {set index 0} {$index < $last} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
      set launch $index
    }
  }
  set end_pin [lindex $pins $last]
  if {$launch < 0} {
    error "the path to [get_full_name $end_pin] starts neither at a register nor at a port"
  }

  # Every register of the partition launches on the rising edge.
  set launch_pin [lindex $pins $launch]
  if {[$launch_pin is_top_level_port]} {
    set launch_ns $start_ns
  } else {
    set launch_ns [get_property $launch_pin arrival_max_rise]
  }

  set nets {}
  set cells {}
  foreach pin [lrange $pins [expr {$launch + 1}] $last] {
    if {[$pin is_top_level_port]} continue
    set net [plain [get_full_name [$pin net]]]
    if {$net ni $nets} {
      lappend nets $net
    }
    set inst [$pin instance]
    if {$inst ne [$launch_pin instance] && $inst ne [$end_pin instance]} {
      set cell [plain [get_full_name $inst]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  puts $table [join [list $label [plain [get_full_name $launch_pin]] [plain [get_full_name $end_pin]] $::corner \
                      $launch_ns $arrival_ns [expr {[llength $nets] ? [join $nets " "] : "-"}] \
                      [expr {[llength $cells] ? [join $cells " "] : "-"}]] \t]
}

proc only {kind objects name} {
  if {[llength $objects] != 1} {
    error "found [llength $objects] ${kind}s named $name instead of one"
  }
  return $objects
}

# A path end is read out in full before any pin is asked for its arrival, because that query can
# search again and free the path ends that are still held.
set traced {}
set match_ports [get_ports -quiet {match[*]}]
if {![llength $match_ports]} {
  error "the design has no match ports"
}
foreach port $match_ports {
  set ends [find_timing_paths -to $port -path_delay max -scenes $corner]
  if {![llength $ends]} {
    error "no timed path ends at [get_full_name $port]"
  }
  lappend traced [steps match [lindex $ends 0]]
}

set freeze_port [only port [get_ports -quiet freeze] freeze]
set freeze_in [only register [get_cells -quiet {freeze_in$_DFF*}] freeze_in]
set ends [find_timing_paths -from $freeze_port -to $freeze_in -path_delay max -scenes $corner]
if {![llength $ends]} {
  error "no timed path from the freeze port to [get_full_name $freeze_in]"
}
lappend traced [steps port [lindex $ends 0]]

# One path to every endpoint, its worst. The next register of the scan chain is left out, as it reads
# freeze_in only while shifting.
set ends [find_timing_paths -from $freeze_in -path_delay max -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
  error "no timed path starts at [get_full_name $freeze_in]"
}
foreach end $ends {
  if {[get_property [lindex [[$end path] pins] 0] lib_pin_name] eq $scan_data_pin} continue
  lappend traced [steps reader $end]
}

set freeze_paths [open $out/freeze_paths.tsv w]
puts $freeze_paths "path\tlaunch\tend\tcorner\tlaunch_ns\tarrival_ns\tnets\tcells"
foreach path $traced {
  trace $freeze_paths {*}$path
}
puts $freeze_paths "# END [llength $traced]"
close $freeze_paths
elapsed "freeze path"
