source flow/load.tcl
source flow/report.tcl

# FILL
filler_placement $fill_cells
global_connect
check_placement

# The DEF is written before extraction, which drops the router's patches.
write_db $build/11_finish.odb
write_def $build/11_finish.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_finish.spef
foreach corner $corners {
  read_spef -corner $corner [corner_spef $build/11_finish.spef $corner]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 11_finish
