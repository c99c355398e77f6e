source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_check.tcl
source $::env(FLOW_DIR)/power_report.tcl
set route_in $::env(POWER_ROUTE_IN)
set route_out $::env(POWER_ROUTE_OUT)
read_stage $route_in
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# CHANGED NETS
# Every net of a cell that was added or resized, or whose pins moved to
# other nets, since the listing loses its detailed wires.
set block [ord::get_db_block]
set before [read_cell_listing $::env(POWER_ROUTE_BEFORE)]
set changed 0
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set old_pins {}
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    foreach pair [split [lindex [dict get $before $name] 1] " "] {
      set split [string first = $pair]
      dict set old_pins [string range $pair 0 [expr {$split - 1}]] [string range $pair [expr {$split + 1}] end]
    }
  } else {
    incr changed
  }
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
    set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$new_net eq $old_net} {
      continue
    }
    foreach net_name [list $new_net $old_net] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added or resized, [dict size $touched] nets rerouted"

# GLOBAL ROUTE
# The whole block, since an incremental route sees only its own session's
# edits: unchanged nets keep their wires and get guides along them.
pin_access
global_route -verbose -congestion_report_file $report_dir/$route_out.congestion.rpt
check_nets_have guides "after the $route_out global route"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/$route_out.drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing: $violations violations after the $route_out route"
check_antennas -report_file $report_dir/$route_out.antenna.rpt
set unwired [nets_without wires]
puts "routing: [llength $unwired] signal nets without wires after the $route_out route"
if {$violations > 0 || [llength $unwired] > 0} {
  write_db $build_dir/$route_out.failed.odb
  if {$violations > 0} {
    flow_fail "$violations routing violations remain (see $report_dir/$route_out.drc.rpt)"
  }
  flow_fail "[llength $unwired] signal nets have no wires after the $route_out route, first: [lrange $unwired 0 9]"
}
write_stage $route_out
