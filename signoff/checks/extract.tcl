source flow/platform.tcl
set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# PARASITICS
# The vias keep the technology LEF's resistance per cut, as sign-off takes them; the platform's RC script
# would set a tenth of it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$level.spef

# The kit's rules are nominal. The slow corner takes 12% more wire capacitance and the fast corner
# 12% less, the spread of the kit's other rule sets, which is also how sign-off reads them.
set channel [open $out/$level.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "$out/$level.spef has no *C_UNIT 1 PF line"
  }
  set channel [open $out/${level}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
unset nominal scaled
file delete $out/$level.spef

# NETLIST
# Fill cells have no timing view, so they stay out of the netlist.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $out/$level.v
