source flow/load.tcl

# TIMING VIEW
# One corner a session, so that each view has its own corner's delays. The clocks are propagated
# through the routed trees, and the view holds their latency.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views_$corners.spef
read_spef [corner_spef $build/views_$corners.spef $corners]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -corner $corners $build/${design}_$corners.lib

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $build/$design.lef
