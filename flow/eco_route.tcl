source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_check.tcl
read_stage eco_shift
set_cell_rules
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# CHANGED NETS
# A net whose pins changed since routing (a cell that the functional or the
# shift repair added, resized or removed) loses its detailed wires, so that
# the detailed router draws it anew.
set block [ord::get_db_block]
set before {}
set listing [open $build_dir/eco_before.tsv]
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] name master pins
  dict set before $name [list $master $pins]
}
close $listing
if {[dict size $before] == 0} {
  flow_fail "$build_dir/eco_before.tsv lists no cells"
}
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return $pins
}
set changed {}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pins [signal_pins $inst]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 1] eq [join $pins { }]} {
    continue
  }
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
puts "eco: [llength $changed] cells added or resized since routing, [dict size $touched] nets rerouted"

# GLOBAL ROUTE
# The guides in the database are those of the route stage, and the repair
# sessions before this one added nets that have none. An incremental global
# route only sees the edits made in its own session, so the whole block is
# routed globally here: every net gets guides, and the detailed router
# starts from the wires that the unchanged nets keep.
pin_access
global_route -verbose -congestion_report_file $report_dir/eco.congestion.rpt
check_nets_have guides "after the ECO global route"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco.drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing: $violations violations after the ECO route"
check_antennas -report_file $report_dir/eco.antenna.rpt

# A failing database is kept under another name for reading, so that make
# never takes it for the stage's result.
set unwired [nets_without wires]
puts "routing: [llength $unwired] signal nets without wires after the ECO route"
if {$violations > 0 || [llength $unwired] > 0} {
  write_db $build_dir/eco.failed.odb
  if {$violations > 0} {
    flow_fail "$violations routing violations remain (see $report_dir/eco.drc.rpt)"
  }
  flow_fail "[llength $unwired] signal nets have no wires after the ECO route, first: [lrange $unwired 0 9]"
}
write_stage eco
