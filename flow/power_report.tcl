# Listings and clock reports of the power ECO stages.
source $::env(FLOW_DIR)/clock_report.tcl

# CELL LISTING
# One line a cell: name, master and its signal pins with their nets.
proc write_cell_listing {file} {
  set listing [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[join $pins { }]"
  }
  close $listing
}

proc read_cell_listing {file} {
  set cells {}
  set listing [open $file]
  while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] name master pins
    dict set cells $name [list $master $pins]
  }
  close $listing
  if {[dict size $cells] == 0} {
    flow_fail "$file lists no cells"
  }
  return $cells
}

# ARRIVALS
# Rising clk arrival at a pin, {slow ps fast ps}.
proc clock_arrival_at {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow] || ![dict exists $arrivals clk fast]} {
    flow_fail "no clk arrival at $pin"
  }
  return [list [sta::time_sta_ui [dict get $arrivals clk slow]] [sta::time_sta_ui [dict get $arrivals clk fast]]]
}

# The register clock pins on a net.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [clock_arrival_at $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Each memory's clock pin and the registers on the leaf that fed it, keyed
# by the leaf buffer's name.
proc write_clock_arrivals {file memories} {
  sta::worst_slack_cmd max
  set out [open $file w]
  foreach memory $memories {
    set pin [$memory findITerm clk]
    set leaf [$pin getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    lassign [clock_arrival_at "[$memory getName]/clk"] slow fast
    lassign [mean_arrival [register_clock_pins $leaf]] leaf_slow leaf_fast
    puts $out [join [list [$memory getName] [$buffer getName] $slow $fast $leaf_slow $leaf_fast] "\t"]
  }
  close $out
}

# CLOCK SUMMARY
# Register arrival spread, the registers at the ports, the cfg_clk and clk
# means on the crossings, and each memory's clock pin, at SS and FF.
proc report_clock_summary {label memories} {
  global report_dir
  sta::worst_slack_cmd max
  set file [open $report_dir/$label.clocks.rpt w]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock %s: %s clk registers %d, mean %.1f ps, min %.1f ps, max %.1f ps" $label \
      [expr {$corner eq "slow" ? "SS" : "FF"}] [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $line
    puts $file $line
  }

  # registers at the ports
  foreach {side ports point} [list input [all_inputs -no_clocks] endpoint output [all_outputs] startpoint] {
    set pins {}
    set direction [expr {$side eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set register [get_property $path $point]
      if {[get_ports -quiet [get_full_name $register]] ne ""} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $register]]/CLK]
      if {$clock_pin ne "" && [get_property $path ${point}_clock] ne "" &&
          [get_full_name [get_property $path ${point}_clock]] eq "clk"} {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
    if {[dict size $pins] == 0} {
      continue
    }
    lassign [mean_arrival [dict keys $pins]] slow fast
    set line [format "clock %s: %d clk registers at %s ports, mean SS %.1f ps, FF %.1f ps" $label \
      [dict size $pins] $side $slow $fast]
    puts $line
    puts $file $line
  }

  # crossings
  set crossing [crossing_clock_pins]
  foreach corner {slow fast} {
    set line [format "clock %s: %s crossing clk registers mean %.1f ps, cfg_clk mean %.1f ps, offset %+.1f ps" $label \
      [expr {$corner eq "slow" ? "SS" : "FF"}] [mean_pin_arrival $crossing clk $corner] \
      [mean_clock_arrival cfg_clk $corner] \
      [expr {[mean_clock_arrival cfg_clk $corner] - [mean_pin_arrival $crossing clk $corner]}]]
    puts $line
    puts $file $line
  }

  # memory pins
  foreach memory $memories {
    set name [$memory getName]
    lassign [clock_arrival_at $name/clk] slow fast
    set driver [[[$memory findITerm clk] getNet] getFirstOutput]
    set line [format "clock %s: %s pin SS %.1f ps, FF %.1f ps, driven by %s (%s), slew SS %.1f ps" $label \
      $name $slow $fast [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [get_property [get_pins $name/clk] slew_max]]
    puts $line
    puts $file $line
  }
  close $file
}

# MEMORY PATHS
# Worst slack of each memory's input checks and read paths, setup at SS and
# hold at FF.
proc report_memory_paths {label memories} {
  global report_dir
  set file [open $report_dir/$label.memory_paths.rpt w]
  foreach memory $memories {
    set name [$memory getName]
    set slacks {}
    foreach {what direction pins delay corner} [list \
        "input setup SS" -to [get_pins $name/*] max slow \
        "input hold FF" -to [get_pins $name/*] min fast \
        "read setup SS" -from [get_pins $name/clk] max slow \
        "read hold FF" -from [get_pins $name/clk] min fast] {
      set path [find_timing_paths $direction $pins -path_delay $delay -corner $corner -group_path_count 1]
      if {$path eq ""} {
        flow_fail "no $what path at $name"
      }
      lappend slacks [format "%s %.1f ps" $what [get_property $path slack]]
    }
    set line "memory $label: $name [join $slacks {, }]"
    puts $line
    puts $file $line
  }
  close $file
}
