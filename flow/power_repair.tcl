source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/power_report.tcl
read_stage gates_routed
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/gates_routed.spef
}

# GLOBAL ROUTE
# Repair on a routed database crashes in the global router (signal 11 in
# getPinGridPositions and addDirtyNet) unless the session has routed
# globally itself. The route gives the nets that repair changes their
# estimates, and the extraction stays on the others.
global_route
set block [ord::get_db_block]
set memories [macro_insts]
report_stage_timing repair_start
report_clock_summary gated $memories
write_cell_listing $build_dir/repair_before.tsv

# LEAF BUFFERS
# A leaf that lost its memory pin drives about 25 fF less, so its registers
# arrive earlier than in release 1.0. Its buffer takes the size, no wider
# than its own, that brings their mean arrival nearest the start's at SS
# and FF together. It keeps its place.
set listing [open $build_dir/arrivals_start.tsv]
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] memory buffer_name pin_slow pin_fast start_slow start_fast
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    flow_fail "leaf buffer $buffer_name of $memory is missing"
  }
  set pins [register_clock_pins [[$buffer findITerm Y] getNet]]
  set original [[$buffer getMaster] getName]
  set best $original
  set best_error {}
  foreach candidate $leaf_buffers {
    set master [[ord::get_db] findMaster $candidate]
    if {[$master getWidth] > [[[ord::get_db] findMaster $original] getWidth]} {
      continue
    }
    replace_cell [get_cells $buffer_name] [lindex [get_lib_cells $candidate] 0]
    sta::worst_slack_cmd max
    lassign [mean_arrival $pins] slow fast
    set error [expr {abs($slow - $start_slow) + abs($fast - $start_fast)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  replace_cell [get_cells $buffer_name] [lindex [get_lib_cells $best] 0]
  sta::worst_slack_cmd max
  lassign [mean_arrival $pins] slow fast
  puts [format "leaf: %s %s to %s, %d registers at SS %.1f ps (start %.1f), FF %.1f ps (start %.1f)" \
    $buffer_name $original $best [llength $pins] $slow $start_slow $fast $start_fast]
}
report_clock_summary leaves $memories
report_stage_timing repair_leaves

# REPAIR
# Buffers are never removed, so that every start cell survives.
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Every start cell is locked where it stands, resized ones too, so that only
# the cells that repair added move.
set before [read_cell_listing $build_dir/repair_before.tsv]
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]"
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $added cells added, [llength $resized] resized in place in functional repair"
foreach line $resized {
  puts "eco: resized $line"
}
check_placement -verbose
connect_supplies
check_supplies legal
report_stage_timing repair
report_clock_summary repair $memories
write_stage repair
