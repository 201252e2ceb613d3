set level $::env(LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports
source flow/$level.cfg.tcl
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}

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

# DESIGN
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach partition $blocks {
    read_lef build/$partition/$partition.lef
  }
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $design
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
set_corner_rc $platform_dir/setRC.tcl $corners
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
