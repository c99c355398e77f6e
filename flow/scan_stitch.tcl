source $::env(FLOW_DIR)/common.tcl
read_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached from its CLK pin back through
# clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    flow_fail "[$inst getName] is clocked from '$port', not from clk or cfg_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_flops [dict get $flops clk]
set config_flops [dict get $flops cfg_clk]
set total [expr {[llength $core_flops] + [llength $config_flops]}]
puts "scan stitch: [llength $core_flops] clk flops and [llength $config_flops] cfg_clk flops"

# CHAIN LENGTHS
# The clk flops are cut into 16 bands by x. The configuration flops, all near
# the port at the south-west, start the chain of the band that holds their
# centre, ahead of a lockup latch, and that band gives up as many clk flops.
# The chain then ends on a clk flop, so its scan_out carries no crossing.
set chain_count 16
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
}
set core_flops [lsort -integer -index 1 $core_flops]
set config_x 0
foreach entry $config_flops {
  incr config_x [lindex $entry 1]
}
set config_x [expr {[llength $config_flops] > 0 ? $config_x / [llength $config_flops] : 0}]
set config_chain 0
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $core_flops [expr {min($seen + [lindex $lengths $chain], [llength $core_flops]) - 1}] 1]
  if {$config_x <= $last} {
    set config_chain $chain
    break
  }
  incr seen [lindex $lengths $chain]
}

# ORDER
# Each chain runs north along the west half of its band and back south along
# the east half, so that both ends lie near the scan ports on the south edge.
proc u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $west $east]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $config_chain} {
    incr count -[llength $config_flops]
  }
  set members [u_order [lrange $core_flops $start [expr {$start + $count - 1}]]]
  incr start $count
  if {$chain == $config_chain} {
    set members [concat [lsort -integer -index 2 $config_flops] [list lockup] $members]
  }
  lappend chains [lmap entry $members {lindex $entry 0}]
}
if {$start != [llength $core_flops]} {
  flow_fail "chains take $start of [llength $core_flops] clk flops"
}

# A chain never ends on a synchronizer's first stage, whose output would then
# drive a scan port straight from a metastable node.
proc is_first_stage {inst} {
  global sync_first_stage_pattern
  return [expr {$inst ne "lockup" && [string match $sync_first_stage_pattern [$inst getName]]}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    lset chains $chain $members
  }
  if {[is_first_stage [lindex $members end]]} {
    flow_fail "chain $chain must end on a synchronizer's first stage"
  }
}

# STITCHING
set tie_net [$block findNet scan_tie_lo]
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm Y] getNet]
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tkind\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    flow_fail "scan ports of chain $chain not found"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  set previous ""
  foreach member $members {
    if {$member eq "lockup"} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain\t-\t[$latch getName]\tlockup\t[clock_port [$previous findITerm CLK]]"
      incr lockups
      continue
    }
    set scan_input [$member findITerm SI]
    set scan_enable [$member findITerm SE]
    if {[$scan_input getNet] ne $tie_net || [$scan_enable getNet] ne $tie_net} {
      flow_fail "[$member getName] is not waiting on the scan tie-off"
    }
    $scan_input disconnect
    $scan_input connect $net
    $scan_enable disconnect
    $scan_enable connect $enable_net
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$member getName]]\tflop\t[clock_port [$member findITerm CLK]]"
    set net [output_net $member]
    set previous $member
    incr position
  }

  # The port buffer on scan_out stays, and takes the chain's end instead of
  # the tie cell of the RTL.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
}
close $chain_file

# SCAN PORT BUFFERS
# The port buffers went in before global placement, when the scan ports
# were still unconnected, so the stitched chains get theirs here: a buffer
# beside each scan_in pin drives the chain's first element, and one beside
# each scan_out pin is driven by the chain's end, which keeps the functional
# loads of the last flop off the port's wire.
proc buffer_port {bterm} {
  global port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set net [$bterm getNet]
  regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index
  set buffer [odb::dbInst_create $block $master ${base}_buffer_$index]
  set new_net [odb::dbNet_create $block ${base}_buffered_$index]
  if {[$bterm getIoType] eq "INPUT"} {
    # The port keeps its net, which now feeds only the buffer.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  lassign [port_location [$bterm getName]] x y
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

proc has_port_buffer {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        return [expr {[llength [$net getITerms]] == 1}]
      }
    }
  }
  return 0
}

set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    if {![has_port_buffer $bterm]} {
      buffer_port $bterm
      incr port_buffers
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {![has_port_buffer [$block findBTerm $port]]} {
      flow_fail "$port has no port buffer of its own"
    }
  }
}
puts "scan stitch: $port_buffers scan port buffers added"

# TIE-OFF REMOVAL
if {[llength [$tie_net getITerms]] != 1} {
  flow_fail "[expr {[llength [$tie_net getITerms]] - 1}] pins still on the scan tie-off"
}
odb::dbInst_destroy [$block findInst scan_tie_lo]
odb::dbNet_destroy $tie_net
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

# BALANCE
set counts {}
foreach members $chains {
  lappend counts [llength [lsearch -all -inline -not -exact $members lockup]]
}
set longest [tcl::mathfunc::max {*}$counts]
set shortest [tcl::mathfunc::min {*}$counts]
if {$longest > 1.05 * $shortest} {
  flow_fail "chains from $shortest to $longest flops are not balanced within 5%"
}
connect_supplies
puts "scan stitch: $chain_count chains of $shortest to $longest flops, $lockups lockup latch, config on chain $config_chain"

write_stage scan_stitch
