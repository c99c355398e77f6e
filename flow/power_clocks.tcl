source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/power_report.tcl
read_platform
read_corners
read_db $::env(POWER_CLOCKS_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(POWER_CLOCKS_SPEF)
}
report_clock_summary $::env(POWER_CLOCKS_LABEL) [macro_insts]
report_memory_paths $::env(POWER_CLOCKS_LABEL) [macro_insts]
