# Clock arrival reports of the tree and ECO stages.

# CLOCK ARRIVALS
# The clk registers on the crossings to and from cfg_clk: the capture
# registers of the cfg_clk to clk paths and the launch registers of the clk
# to cfg_clk paths. Found in the functional mode, where both directions are
# bounded paths.
proc crossing_clock_pins {} {
  set pins {}
  foreach {from to side} {cfg_clk clk endpoint clk cfg_clk startpoint} {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1] {
      # a path from a port (scan_in[2] in func) has no register at that end
      set pin [get_property $path $side]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[dict size $pins] == 0} {
    flow_fail "no path between clk and cfg_clk"
  }
  return [dict values $pins]
}

# The mean rising-edge arrival of clock pins at a corner, in ps.
proc mean_pin_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
      flow_fail "no $clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrivals $clock $corner]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
}

# The cfg_clk mean arrival against the crossing registers and the clk mean,
# at SS and FF. Strict, an offset from the crossing registers beyond
# config_clock_window at either corner stops the flow.
proc report_clock_lead {label pins delays strict} {
  global config_clock_window
  set offsets {}
  foreach corner {slow fast} {
    set clk [mean_clock_arrival clk $corner]
    set cfg [mean_clock_arrival cfg_clk $corner]
    set crossing [mean_pin_arrival $pins clk $corner]
    dict set offsets $corner [expr {$cfg - $crossing}]
    puts [format "clock %s: %s mean arrival cfg_clk %.1f ps, clk crossing registers %.1f ps (%d), all clk registers %.1f ps, cfg_clk offset %+.1f ps, %d delay buffers" \
      $label [expr {$corner eq "slow" ? "SS" : "FF"}] $cfg $crossing [llength $pins] $clk [expr {$cfg - $crossing}] $delays]
  }
  if {!$strict} {
    return
  }
  dict for {corner offset} $offsets {
    if {abs($offset) > $config_clock_window} {
      flow_fail [format "cfg_clk arrives %+.1f ps from the crossing registers at %s, outside %d ps" \
        $offset [expr {$corner eq "slow" ? "SS" : "FF"}] $config_clock_window]
    }
  }
}

# Delay buffers at the cfg_clk pin until its mean arrival at SS lies within
# half a buffer of the crossing registers' mean. Returns the count added.
proc delay_config_clock {pins} {
  global config_clock_delay_cell config_clock_delay_limit
  set block [ord::get_db_block]
  set step 20.0
  set delays 0
  puts [format "clock: cfg_clk mean arrival %.1f ps against %.1f ps at the crossing registers at SS, before delay" \
    [mean_clock_arrival cfg_clk slow] [mean_pin_arrival $pins clk slow]]
  while {[mean_pin_arrival $pins clk slow] - [mean_clock_arrival cfg_clk slow] > $step / 2} {
    if {$delays >= $config_clock_delay_limit} {
      flow_fail "cfg_clk still arrives early after $delays delay buffers"
    }
    set before [mean_clock_arrival cfg_clk slow]
    set net [[$block findBTerm cfg_clk] getNet]
    insert_buffer -buffer_cell $config_clock_delay_cell -net [$net getName] \
      -location [port_location cfg_clk] -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
    set step [expr {max(5.0, [mean_clock_arrival cfg_clk slow] - $before)}]
    incr delays
  }
  return $delays
}

# The mean arrival at SS of the registers behind each clock gate, against the
# mean of every clk register, from the same latencies as the port budgets.
proc report_gated_branches {label} {
  global report_dir
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  set all {}
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    lappend all $time
    dict lappend groups [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set file [open $report_dir/$label.gated_branches.rpt w]
  puts $file [format "clk registers at SS: %d, mean arrival %.1f ps" [llength $all] $mean]
  puts $file [format "%-44s %9s %9s %9s %9s %9s" branch registers mean offset min max]
  set worst 0.0
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-44s %9d %9.1f %+9.1f %9.1f %9.1f" $group [llength $times] $group_mean \
      [expr {$group_mean - $mean}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {$group ne "ungated" && abs($group_mean - $mean) > abs($worst)} {
      set worst [expr {$group_mean - $mean}]
    }
  }
  close $file
  puts [format "clock %s: %d gated branches, worst mean offset %+.1f ps from the clk mean %.1f ps at SS" \
    $label [expr {[dict size $groups] - 1}] $worst $mean]
}

# The clock gate whose output reaches a register clock net through buffers,
# or 'ungated'.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ungated
    }
    set net [$input getNet]
  }
  return ungated
}

# SHIFT-MODE CROSSINGS
# The summed hold shortfall against a margin of every endpoint between
# cfg_clk and clk, in both directions, at SS and FF, in ps.
proc crossing_shortfall {margin} {
  set total 0.0
  foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
          -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set total [expr {$total + $margin - [get_property $path slack]}]
      }
    }
  }
  return $total
}

proc add_config_delay {} {
  global config_clock_delay_cell
  set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  insert_buffer -buffer_cell $config_clock_delay_cell -net [$net getName] \
    -location [port_location cfg_clk] -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
}

# Takes off the delay buffer next to the cfg_clk pin, if there is one.
proc remove_config_delay {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[string match cfg_clk_delay* [$buffer getName]]} {
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $port_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      return 1
    }
  }
  return 0
}

# Delay buffers are added at the cfg_clk pin, or taken off it, while the
# crossing shortfall falls. Returns the buffers added (negative: removed).
proc tune_config_delay {margin} {
  set shortfall [crossing_shortfall $margin]
  puts [format "shift: crossing hold shortfall %.1f ps before tuning the cfg_clk delay" $shortfall]
  set change 0
  while {$change < 8} {
    add_config_delay
    set trial [crossing_shortfall $margin]
    if {$trial >= $shortfall - 0.5} {
      remove_config_delay
      break
    }
    set shortfall $trial
    incr change
  }
  while {$change == 0 || $change < 0} {
    if {$change <= -8 || ![remove_config_delay]} {
      break
    }
    set trial [crossing_shortfall $margin]
    if {$trial >= $shortfall - 0.5} {
      add_config_delay
      break
    }
    set shortfall $trial
    incr change -1
  }
  puts [format "shift: %+d delay buffers on cfg_clk, crossing hold shortfall %.1f ps" $change $shortfall]
  return $change
}
