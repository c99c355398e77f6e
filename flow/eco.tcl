source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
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
# The routed block's cells, for the ECO route to tell which nets changed.
set before {}
set listing [open $build_dir/eco_before.tsv w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[join $pins { }]"
  }
}
close $listing

# SCAN OUTPUT BUFFERS
# Scan stitching buffers every scan port. A port found without its own
# buffer gets one here, and the count says so.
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
# The tree stage set the cfg_clk lead on placement estimates; on the
# extraction it is topped up where it fell short, and checked.
set crossing_pins [crossing_clock_pins]
set delays [delay_config_clock $crossing_pins]
report_clock_lead eco $crossing_pins $delays 0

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
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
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

puts "eco: [llength $changed] cells added or resized in functional repair"
report_stage_timing eco_repaired
write_stage eco_repair
