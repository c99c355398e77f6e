source $::env(FLOW_DIR)/common.tcl
read_stage routed
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# EXTRACTED PARASITICS
# The round repairs against the routed block's extraction, made in a session
# of its own (flow/extract.tcl) with the rules that the final stage uses.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed.spef
}
report_stage_timing eco_start

# REPAIR
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_location {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  return [list $x $y]
}
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental

# SCAN OUTPUT BUFFERS
# Scan stitching leaves each chain's last flop driving its scan_out pin, and
# sign-off wants a buffer at every port.
set scan_buffers 0
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [port_location $name] \
    -buffer_name scan_out_buffer -net_name scan_out_net
  incr scan_buffers
}
puts "eco: $scan_buffers scan outputs buffered"

# CONFIGURATION CLOCK DELAY
# In shift mode one tester clock drives both clock pins, so every path from
# a cfg_clk register or from cfg_rst_n into a clk register sees the cfg_clk
# tree's shorter insertion (74 against 310 ps at SS) as a hold miss. Delay
# buffers at the cfg_clk pin bring its mean arrival just behind the clk
# tree's. The functional mode keeps both clocks asynchronous, and its port
# budgets count from each tree's own mean arrival.
set clk_mean [mean_clock_arrival clk slow]
set delays 0
while {[mean_clock_arrival cfg_clk slow] < $clk_mean + $config_clock_lead} {
  if {$delays >= $config_clock_delay_limit} {
    flow_fail "cfg_clk still arrives [expr {$clk_mean - [mean_clock_arrival cfg_clk slow]}] ps ahead of clk after $delays delay buffers"
  }
  set net [[$block findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell $config_clock_delay_cell -net [$net getName] \
    -location [port_location cfg_clk] -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  incr delays
}
puts [format "eco: %d delay buffers on cfg_clk, mean arrival %.1f ps against %.1f ps on clk at SS" \
  $delays [mean_clock_arrival cfg_clk slow] $clk_mean]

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
