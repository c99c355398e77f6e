source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
set port_lib [dict get {slow SS fast FF} $corner]

# One corner a session, because with both loaded the fast view takes the
# slow clock-to-output delays.
read_platform
foreach lib $libs {
  read_liberty $lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${port_lib}_nldm_220122.lib.gz
read_db $build_dir/final/$design_top.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/final/$design_top.spef

# The model would otherwise count the constraints' port driver into every
# arc, and the integrating level adds its own.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $build_dir/final/${design_top}_$corner.lib
