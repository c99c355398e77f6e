# Hold repair in shift mode, in a session of its own, since a session holds
# one set of constraints. The caller sets shift_in and shift_out (stages)
# and shift_spef (an extraction, or empty for placement estimates).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
read_stage $shift_in
set_cell_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
set ::env(SDC_FILES) $::env(SHIFT_SDC)
read_constraints
if {$shift_spef eq ""} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $shift_spef
  }
}
report_stage_timing ${shift_out}_start

# REPAIR
# The tester clock reaches both clock pins, so the paths between clk and
# cfg_clk registers, the scan inputs and the resets are timed as one clock.
# Only the cells that repair adds or resizes move: the rest are locked.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}
# With scan_en held at 1, OpenSTA passes no clock edge through an ICG cell,
# so the registers behind the clock gates would go untimed. It is freed
# for the repair, which then sees both the scan and the data pins.
# The constraint check is the functional stages' own: here it would list the
# gated registers while scan_en is held, and every SE pin once it is free.
unset_case_analysis [get_ports scan_en]
report_stage_timing ${shift_out}_free

# CONFIGURATION CLOCK DELAY
# Each delay buffer at the cfg_clk pin raises the hold slack of every path
# from cfg_clk into clk by its delay and lowers the slack the other way by
# as much. The chain is lengthened or shortened while the summed shortfall
# of both directions falls, and repair takes the rest.
tune_config_delay $hold_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
puts "shift hold: $changed cells added or resized"

# REPORTS
report_stage_timing $shift_out
foreach corner {slow fast} {
  puts [format "timing shift %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
write_stage $shift_out
