source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/power_report.tcl
read_platform
read_corners
read_db $::env(POWER_START)
set_cell_rules
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(POWER_START_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories [macro_insts]

# RELEASE 1.0 CLOCKS
# The memory pin and leaf arrivals of the start, which the repair stage
# matches the resized leaves to.
write_clock_arrivals $build_dir/arrivals_start.tsv $memories
report_clock_summary start $memories

# START LISTING
# The cells as they stand, for the route stage to tell which nets changed.
write_cell_listing $build_dir/gates_before.tsv
remove_fillers

# SCAN ENABLE NETS
# The buffered scan_en tree, from the port through plain buffers.
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc nearest_net {nets x y} {
  set best {}
  set best_distance {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# MEMORY CLOCK GATES
# Each gate stands in the pin channel next to its memory's clock pin and
# takes its clock from the net that feeds the memory's leaf buffer. The
# gate's delay then takes the place of the leaf buffer's, so the memory pin
# arrives close to where it did, a little earlier, which the memory inputs'
# hold at FF needs (5 ps of slack in release 1.0).
set gate_master [[ord::get_db] findMaster $memory_gate_cell]
if {$gate_master eq "NULL"} {
  flow_fail "no master $memory_gate_cell"
}
set gate_width [$gate_master getWidth]
set row [expr {round($row_height * $dbu)}]
set halo [expr {round($memory_halo * $dbu)}]
set gates {}
foreach memory $memories {
  set name [$memory getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set clock_pin [$memory findITerm $memory_clock_pin]
  set leaf [$clock_pin getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set tap [[$leaf_buffer findITerm A] getNet]
  set enable [[$memory findITerm ce_in] getNet]

  # place beside the pin, on the side that the pin faces
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$memory getBBox]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - $gate_width}]
  }
  set y [expr {[$core yMin] + min(int(($pin_y - [$core yMin]) / $row), int(([$core yMax] - [$core yMin]) / $row) - 1) * $row}]

  set gate [odb::dbInst_create $block $gate_master "$wrapper.u_clock_gate.u_icg"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "$wrapper.gated_clk"]
  $gated setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $gated
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm CLK] connect $tap
  [$gate findITerm ENA] connect $enable
  set scan [nearest_net $scan_nets $x $y]
  [$gate findITerm SE] connect $scan
  lappend gates $gate
  puts [format "gate: %s clocked from %s (leaf %s), enable %s, scan enable %s" [$gate getName] \
    [$tap getName] [$leaf getName] [$enable getName] [$scan getName]]
}

# LEGALIZATION
# Only the gates move: every other cell is locked in place.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gates $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
set targets {}
foreach gate $gates {
  dict set targets [$gate getName] [$gate getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach gate $gates {
  lassign [dict get $targets [$gate getName]] target_x target_y
  lassign [$gate getLocation] x y
  puts [format "gate: %s at (%.2f, %.2f) um, %.2f um from its place beside the pin" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]]
}
check_placement -verbose
connect_supplies
check_supplies legal
write_stage gates
