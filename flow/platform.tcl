# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set site_width 0.48
set row_height 3.78

# CORNERS
set corners {slow fast}
set cell_lib [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TRACKS
# The platform's tracks miss the cells' grid on Metal1 to Metal5, so these follow the site and row pitches.
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# SCAN CELLS
set scan_twin [dict create \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]
set scan_data_pin SCD
set scan_enable_pin SCE

# POWER
set power_net VDD
set ground_net VSS
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}

# WIRE CORNERS
# The kit's extraction rules and the platform's layer values are nominal. The slow corner takes 12%
# more wire capacitance and the fast corner 12% less, the spread of the kit's other rule sets and the
# way sign-off reads its corners; the typical corner takes them as they are. The stages estimate, and
# the views and reports extract, with the same spread, so that the repairs see the wires that sign-off
# times.
set wire_cap_scale [dict create slow 1.12 typical 1.0 fast 0.88]

proc corner_cap_scale {corner} {
  global wire_cap_scale
  if {![dict exists $wire_cap_scale $corner]} {
    error "no wire capacitance scale for corner '$corner'"
  }
  return [dict get $wire_cap_scale $corner]
}

# Sets the layer and wire values of an RC script once for each corner, with its capacitance scaled.
# Its via values are left out: they would overwrite the technology LEF's resistance per cut in the
# database (the platform's are a tenth of the kit's, 2 against 20 ohms for Via1), and extraction and
# sign-off take the kit's. A line that is neither a comment nor a set_layer_rc or set_wire_rc command,
# or a wire or layer line without a capacitance to scale, stops the stage.
proc set_corner_rc {rc_script corners} {
  set channel [open $rc_script]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach corner $corners {
    set scale [corner_cap_scale $corner]
    set done 0
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        error "$rc_script: cannot scale '$line'"
      }
      if {[lsearch -exact $words -via] >= 0} {
        continue
      }
      set at [lsearch -exact $words -capacitance]
      if {$at < 0} {
        error "$rc_script: no capacitance to scale in '$line'"
      }
      incr at
      lset words $at [expr {[lindex $words $at] * $scale}]
      {*}$words -corner $corner
      incr done
    }
    if {!$done} {
      error "$rc_script: no layer or wire values"
    }
  }
}

# Writes FILE_CORNER.spef beside a nominal SPEF, with the corner's capacitance unit, and returns its path.
proc corner_spef {nominal corner} {
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  set scale [corner_cap_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no *C_UNIT 1 PF line"
  }
  set path "[file rootname $nominal]_$corner.spef"
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}
