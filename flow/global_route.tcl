source $::env(FLOW_DIR)/common.tcl
read_stage cts_shift
set_cell_rules
set ::clock_tree_built 1
read_constraints
check_constraints global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
pin_access
global_route -verbose -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON GLOBAL ROUTES
# Hold is repaired with scan_en free, as at placement, so that the shift
# paths keep their margin once the wires are known.
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.incremental.congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

write_stage global_route
