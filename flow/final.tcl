source $::env(FLOW_DIR)/common.tcl
read_stage $::env(FINAL_SOURCE)
set_cell_rules
set ::clock_tree_built 1
read_constraints
check_constraints final

# The cell counts leave out the fill and decap cells placed below.
set counts [cell_counts]
puts [format "cells: %d, %d without buffers, %d SLVT (%.1f%%)" [dict get $counts cells] \
  [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# FILL
# Every row is filled, each flavour's cells with fillers of its own implant.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies legal
set final_dir $build_dir/final
file mkdir $final_dir

# VIEWS
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design_top.v
write_sdc -no_timestamp $final_dir/$design_top.sdc
write_abstract_lef -bloat_occupied_layers $final_dir/$design_top.lef

# PARASITICS
# Extraction drops the router's patches, so it follows the written views.
# The kit has one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design_top.spef
}

# REPORTS
report_stage_timing final
foreach corner {slow fast} {
  puts [format "timing %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
tee -file $report_dir/final.checks.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_skew -digits 1
report_design_area

