set level $::env(LEVEL)
source flow/$level.cfg.tcl
set corners $::env(CORNERS)

# The layout settings of the top name no typical corner.
dict set cell_lib typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set sram_lib_suffix typical typ_1p20V_25C

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_lib $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
  }
  foreach partition $blocks {
    read_liberty -corner $corner build/$partition/${partition}_$corner.lib
  }
}

# DESIGN AND PARASITICS
read_db $::env(DB_IN)
foreach corner $corners spef $::env(SPEF_IN) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets are read with the routed trees and every corner loaded, so that each resolves to
# the register nearest the mean clock arrival at all corners at once. The written file holds that
# register as the budget's reference pin, and no longer needs the sign-off procedure that chose it.
set ::clock_tree_built 1
foreach sdc $::env(SDC_IN) {
  read_sdc $sdc
}
write_sdc -digits 6 $::env(SDC_OUT)

# DRIVING CELLS
# With several corners loaded the writer names the first corner's library in every driving cell,
# which a session of another corner cannot find. The name is dropped, so each session takes the
# driver from the library that it has.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
regsub -all {(set_driving_cell) -library \S+} $text {\1} text

# PROVENANCE
# The writer's own lines name the session's libraries, which a reader of the hand-off does not have.
regsub -all -line {^# (generated-by|libraries):.*\n} $text {} text
set channel [open $::env(SDC_OUT) w]
puts $channel "# $design, resolved from [join $::env(SDC_IN) {, }] on the routed layout"
puts $channel "# Port budgets count from the clock arrival at their reference pins, the registers nearest the"
puts $channel "# mean arrival at every corner."
puts -nonewline $channel $text
close $channel

