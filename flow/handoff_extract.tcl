source flow/platform.tcl
set level $::env(LEVEL)
set out $::env(SPEF_DIR)

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${level}_typical.spef

# The kit's rules are nominal, so the typical corner takes them as they are. The slow corner takes 12%
# more wire capacitance and the fast corner 12% less, the spread that sign-off reads them with.
set channel [open $out/${level}_typical.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
    error "$out/${level}_typical.spef has no *C_UNIT 1 PF line"
  }
  set channel [open $out/${level}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
