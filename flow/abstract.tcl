source flow/load.tcl

# TIMING VIEW
# One corner a session, so that each view has its own corner's delays.
estimate_parasitics -placement
write_timing_model -corner $corners $build/${design}_$corners.lib

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $build/$design.lef
