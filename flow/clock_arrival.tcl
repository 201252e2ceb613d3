proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM CLOCK PINS
proc macro_clock_pins {} {
  upvar #0 macro_masters macro_masters
  set pins {}
  foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name == $master"] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# TABLE READ REGISTERS
# Each channel-table SRAM with the clock pins of the registers that take its read data.
proc table_read_registers {} {
  upvar #0 channel_table channel_table
  set tables {}
  foreach cell [get_cells -hier -filter "ref_name == $channel_table"] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock_pins {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
      set register [get_cells -of_objects $endpoint]
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend clock_pins $pin
        }
      }
    }
    dict set tables [get_full_name $cell] [lsort -unique $clock_pins]
  }
  return $tables
}

# TABLE CLOCK BRANCH
# The clock nets from the leaf that drives most of a table's read registers up to the tree's root,
# leaf first, and the table's lead over those registers.
proc table_branch {registers} {
  upvar #0 block block
  set counts [dict create]
  foreach pin $registers {
    dict incr counts [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
  set nets [list $net]
  while {[$net getFirstOutput] ne "NULL"} {
    set buffer [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# A table's clock pins go only on a net that keeps within the fanout limit with them.
proc table_room {net clock_pins} {
  upvar #0 clock_fanout clock_fanout
  set loads [llength [$net getITerms]]
  if {[$net getFirstOutput] ne "NULL"} {
    incr loads -1
  }
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $net} {
      incr loads
    }
  }
  return [expr {$loads <= $clock_fanout}]
}

proc table_lead {table registers corner} {
  return [expr {[mean [lmap pin $registers {clock_arrival $pin $corner}]] - [clock_arrival [get_pins $table/A_CLK] $corner]}]
}

# TABLE CLOCK OFFSET
# How far each table SRAM's clock leads the mean clock of its read registers.
proc report_table_clock_offset {corners} {
  set lines {}
  dict for {table registers} [table_read_registers] {
    set sram_pins [get_pins $table/A_CLK]
    foreach corner $corners {
      set sram [clock_arrival $sram_pins $corner]
      set times [lmap pin $registers {clock_arrival $pin $corner}]
      lappend lines [format "%-34s %-5s  SRAM %.3f  read registers %.3f (%d, %.3f to %.3f)  lead %.3f ns" \
        $table $corner $sram [mean $times] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $sram}]]
    }
  }
  return [join $lines \n]
}
