source $::env(FLOW_DIR)/common.tcl
read_stage routed
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# EXTRACTED PARASITICS
# The round repairs against the routed block's extraction, with the rules
# that the final stage uses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/eco_start.spef
}
report_stage_timing eco_start

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Unchanged cells are locked, so that only the cells that repair added or
# resized move.
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
# A net on a new or resized cell loses its detailed wires, and the
# incremental router gives it new guides.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing eco_repaired

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco.drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing: $violations violations after the ECO route"
check_antennas -report_file $report_dir/eco.antenna.rpt

write_stage eco
if {$violations > 0} {
  flow_fail "$violations routing violations remain (see $report_dir/eco.drc.rpt)"
}
