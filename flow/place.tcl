source $::env(FLOW_DIR)/common.tcl
read_stage scan_stitch
set_cell_rules
read_constraints
check_constraints placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# LEGALIZATION
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement
report_stage_timing legalized

# DESIGN RULES
repair_tie_fanout -separation 5 [get_lib_pins */$tie_lo_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_hi_cell/H]
# The functional constraints hold scan_en low, and repair leaves a constant
# net alone. It is freed here so that its 4,000 scan enable pins get a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# TIMING
# The functional constraints hold scan_en low, which hides the shift paths
# into every SI pin. They are freed here so that hold repair covers them too.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
connect_supplies
check_supplies legal

# SLICE SITES
set sites [open $build_dir/slice_sites.tsv]
gets $sites
set moved 0
set checked 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "slice register $name is gone"
  }
  set dx [expr {double([[$inst getBBox] xMin]) / $dbu - $x}]
  set dy [expr {double([[$inst getBBox] yMin]) / $dbu - $y}]
  if {hypot($dx, $dy) > 1.0} {
    incr moved
  }
  incr checked
}
close $sites
if {$moved > 0} {
  flow_fail "$moved of $checked slice registers lie more than 1 um from their sites"
}
puts "placement: $checked slice registers within 1 um of their sites"

# REPORTS
estimate_parasitics -placement
report_stage_timing placed
foreach corner {slow fast} {
  puts [format "timing %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set counts [cell_counts]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [macro_insts] {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
puts [format "cells: %d, %d without buffers, %d SLVT (%.1f%%)" [dict get $counts cells] \
  [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "placement: utilization %.1f%% of the core, cells and macros" \
  [expr {100.0 * ([dict get $counts area] + $macro_area) / $core_area}]]
report_design_area
if {[dict get $counts slvt] > $slvt_share_limit * [dict get $counts cells]} {
  puts "placement: SLVT share above the specification's [expr {100 * $slvt_share_limit}]%"
}

write_stage placed
report_congestion placed
