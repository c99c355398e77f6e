source $::env(FLOW_DIR)/common.tcl
set stage $::env(EXTRACT_STAGE)
read_stage $stage

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
