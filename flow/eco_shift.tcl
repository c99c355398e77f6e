set shift_in eco_repair
set shift_out eco_shift
set shift_spef $::env(BUILD_DIR)/routed.spef
source $::env(FLOW_DIR)/shift_hold.tcl
