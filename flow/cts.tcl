source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
read_stage placed
set_cell_rules
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, which
# arrives well before the registers. Their pins are taken off the clock here
# and joined to the nearest leaf of the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm $memory_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    flow_fail "[$inst getName] is not clocked straight from clk"
  }
  lappend memory_clocks $iterm
  $iterm disconnect
}

set config_net [[$block findBTerm cfg_clk] getNet]
set config_sinks {}
foreach iterm [$config_net getITerms] {
  dict set config_sinks [[$iterm getInst] getName] 1
}

# TREES
# The builder takes clk from its west pin to the centre of the register
# region, where the tree's root stands, and balances the gated branches
# with the rest. cfg_clk gets a small tree of its own at the port.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement


# MEMORY LEAVES
# A leaf is a buffer-driven net with register clock pins behind no clock
# gate. Leaves of the cfg_clk tree are told apart by the sinks recorded
# above.
proc clock_leaves {config_sinks} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    set flops 0
    set config 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $config_sinks [$inst getName]]} {
        set config 1
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        incr flops
      }
    }
    if {!$config && $flops > 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] &&
        [clock_gate_of $net] eq "ungated"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

set leaves [clock_leaves $config_sinks]
if {[llength $leaves] == 0} {
  flow_fail "the clk tree has no buffered leaf nets"
}
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock: %s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ROOT
# The builder gives the clock gates a tree of their own from the clk pin,
# beside the register tree (see the Clock tree section of the
# specification), so the register tree's root is the one checked here.
set root [$block findInst clkbuf_0_clk_regs]
if {$root eq "NULL"} {
  flow_fail "the clk register tree has no root buffer clkbuf_0_clk_regs"
}
lassign [$root getLocation] root_x root_y
puts [format "clock: register tree root at (%.1f, %.1f) um, core centre at (%.1f, %.1f) um" \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]

# TREE CELLS
# Every cell that drives a clock net is fixed where the tree put it, so that
# later legalizations move data cells only. The cfg_clk delay buffers join
# them once placed.
proc fix_clock_cells {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[string match cfg_clk_delay* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        incr fixed
        break
      }
    }
  }
  return $fixed
}
puts "clock: [fix_clock_cells] clock tree cells fixed in place"

# REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints
check_constraints cts
estimate_parasitics -placement
report_stage_timing cts_built

# CONFIGURATION CLOCK LATENCY
# In shift the tester clock drives both clock pins, and the cfg_clk tree,
# a few buffers at its port, would reach its registers about 220 ps ahead
# of the clk registers that it exchanges data with. Delay buffers at the
# cfg_clk pin bring its mean arrival to theirs, as the specification's
# Clock tree section derives. Its port budgets count from its own mean
# arrival, so the functional mode does not see the delay.
set crossing_pins [crossing_clock_pins]
set delays [delay_config_clock $crossing_pins]
detailed_placement
estimate_parasitics -placement
report_clock_lead cts_delayed $crossing_pins $delays 1
puts "clock: [fix_clock_cells] more clock cells fixed in place"

repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
connect_supplies
check_supplies legal

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
foreach corner {slow fast} {
  puts [format "timing %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_clock_skew -digits 1
report_clock_lead cts $crossing_pins $delays 1
report_gated_branches cts
set counts [cell_counts]
puts [format "cells: %d, %d without buffers, %d SLVT (%.1f%%)" [dict get $counts cells] \
  [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
write_stage cts
report_congestion cts
