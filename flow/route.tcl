source $::env(FLOW_DIR)/common.tcl
read_stage cts
set_cell_rules
set ::clock_tree_built 1
read_constraints
check_constraints route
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

# DETAILED ROUTE
# The ASAP7 technology has no antenna rules, so there is nothing to repair,
# and check_antennas below confirms it.
detailed_route -output_drc $report_dir/route.drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing: $violations violations after detailed routing"
check_antennas -report_file $report_dir/route.antenna.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies legal

write_stage routed
if {$violations > 0} {
  flow_fail "$violations routing violations remain (see $report_dir/route.drc.rpt)"
}
