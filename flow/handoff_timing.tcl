set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level.cfg.tcl

# The layout settings of the top name no typical corner, which the views need.
dict set cell_lib typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
dict set sram_lib_suffix typical typ_1p20V_25C

# LIBRARIES
define_corners $corner
read_liberty [dict get $cell_lib $corner]
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_lib_suffix $corner].lib
}
foreach partition $blocks {
  read_liberty build/$partition/${partition}_$corner.lib
}

# DESIGN
read_db $::env(DB_IN)
source $platform_dir/setRC.tcl
source $::env(PNR_HOOKS)

# PARASITICS
# The hand-off parasitics of the view's corner, so that the view and a session that times the netlist
# read the same wires.
read_spef $::env(SPEF_IN)

# TIMING VIEW
# The port budgets count from the mean arrival of the routed clock trees, so the constraints are
# read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -corner $corner $::env(LIB_OUT)
