source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/power_report.tcl
read_stage repair
set_cell_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SHIFT_SDC)
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/gates_routed.spef
}

# GLOBAL ROUTE
# Repair on a routed database crashes in the global router (signal 11 in
# getPinGridPositions and addDirtyNet) unless the session has routed
# globally itself. The route gives the nets that repair changes their
# estimates, and the extraction stays on the others.
global_route
report_stage_timing shift_start
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# REPAIR
# scan_en is freed, since with it held at 1 OpenSTA passes no clock edge
# through a clock gate, the memory gates included.
unset_case_analysis [get_ports scan_en]
report_stage_timing shift_free

# CONFIGURATION CLOCK DELAY
# Delay buffers are only added at the cfg_clk pin, never taken off, while
# the summed hold shortfall of the crossings in both directions falls.
set shortfall [crossing_shortfall $hold_margin]
puts [format "shift: crossing hold shortfall %.1f ps before the cfg_clk delay" $shortfall]
set added 0
while {$added < 8} {
  add_config_delay
  set trial [crossing_shortfall $hold_margin]
  if {$trial >= $shortfall - 0.5} {
    remove_config_delay
    break
  }
  set shortfall $trial
  incr added
}
puts [format "shift: %d delay buffers added on cfg_clk, crossing hold shortfall %.1f ps" $added $shortfall]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_utilization $max_utilization

# LEGALIZATION
# Start cells stay locked where they stand.
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
connect_supplies
check_supplies legal
puts "shift hold: $changed cells added"

# REPORTS
report_stage_timing shift
foreach corner {slow fast} {
  puts [format "timing shift %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
write_stage shift
