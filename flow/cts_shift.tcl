set shift_in cts
set shift_out cts_shift
set shift_spef {}
source $::env(FLOW_DIR)/shift_hold.tcl
