source $::env(FLOW_DIR)/common.tcl
read_stage global_route
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  flow_fail "the global route database has no routes"
}

# DETAILED ROUTE
# The ASAP7 technology has no antenna rules, so there is nothing to repair,
# and check_antennas below confirms it.
detailed_route -output_drc $report_dir/route.drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing: $violations violations after detailed routing"
check_antennas -report_file $report_dir/route.antenna.rpt

write_stage routed
if {$violations > 0} {
  flow_fail "$violations routing violations remain (see $report_dir/route.drc.rpt)"
}
