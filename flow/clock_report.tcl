# Clock arrival reports of the tree and ECO stages.

# CLOCK ARRIVALS
# The lead of the cfg_clk mean arrival over the clk mean at each corner, in
# the shift relation of the specification's Clock tree section: at least
# config_clock_lead and at most config_clock_lead_window more at SS, and at
# least 0 at FF. Strict, a lead outside stops the flow.
proc report_clock_lead {label delays strict} {
  global config_clock_lead config_clock_lead_window
  set leads {}
  foreach corner {slow fast} {
    set clk [mean_clock_arrival clk $corner]
    set cfg [mean_clock_arrival cfg_clk $corner]
    dict set leads $corner [expr {$cfg - $clk}]
    puts [format "clock %s: %s mean arrival clk %.1f ps, cfg_clk %.1f ps, lead %+.1f ps, %d delay buffers" \
      $label [expr {$corner eq "slow" ? "SS" : "FF"}] $clk $cfg [expr {$cfg - $clk}] $delays]
  }
  if {!$strict} {
    return
  }
  if {[dict get $leads slow] < $config_clock_lead || [dict get $leads slow] > $config_clock_lead + $config_clock_lead_window} {
    flow_fail [format "cfg_clk lead %.1f ps at SS lies outside %d to %d ps" [dict get $leads slow] \
      $config_clock_lead [expr {$config_clock_lead + $config_clock_lead_window}]]
  }
  if {[dict get $leads fast] < 0} {
    flow_fail [format "cfg_clk leads clk by %.1f ps at FF" [expr {-[dict get $leads fast]}]]
  }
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
