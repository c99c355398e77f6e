source $::env(FLOW_DIR)/config.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc flow_fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc read_platform {} {
  global tech_lef cell_lefs memory_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
  }
}

# The port driver of the constraints is an RVT buffer, so the RVT buffer
# views are read for timing only and kept out of every repair.
proc read_corners {} {
  global slow_libs fast_libs lib_dir
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_liberty -corner slow $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  read_liberty -corner fast $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
}

proc read_stage {stage} {
  global build_dir
  read_platform
  read_corners
  read_db $build_dir/$stage.odb
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

proc set_cell_rules {} {
  global dont_use_cells
  foreach pattern [concat $dont_use_cells *_ASAP7_75t_R] {
    set_dont_use $pattern
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# CONSTRAINT CHECKS

# Any warning while the constraints are read (an unmatched port, pin, cell
# or clock) stops the flow, since the command would otherwise apply to nothing.
proc read_constraints {} {
  set sdc_files $::env(SDC_FILES)
  foreach sdc $sdc_files {
    if {![file readable $sdc]} {
      flow_fail "constraint file $sdc is missing"
    }
    tee -variable messages -quiet [list read_sdc $sdc]
    puts $messages
    foreach line [split $messages "\n"] {
      if {[regexp {WARNING|ERROR} $line]} {
        flow_fail "$sdc: $line"
      }
    }
  }
}

proc check_constraints {label} {
  global report_dir
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set file [open $report_dir/$label.check_setup.rpt w]
  puts $file $messages
  close $file
  if {[regexp {Warning|WARNING} $messages]} {
    puts $messages
    flow_fail "check_setup reports problems in $label (see $report_dir/$label.check_setup.rpt)"
  }
  puts "check_setup: clean"
}

# PHYSICAL CHECKS

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros must lie inside the core, on the placement grid in x and at a
# multiple of the M4 pitch in y, where their pins fall on the M4 tracks.
proc check_macros {} {
  global site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($site_width * $dbu)}]
  set m4_pitch [expr {round(0.048 * $dbu)}]
  set macros [macro_insts]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      lappend errors "$name is off the site grid in x"
    }
    if {[$box yMin] % $m4_pitch != 0} {
      lappend errors "$name is off the M4 track grid in y"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] <= $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend errors "no macro found"
  }
  if {[llength $errors] > 0} {
    flow_fail "illegal macro placement: [join $errors {; }]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance must sit on its net, and each net must
# pass the grid check, so a cell or macro that misses the grid stops the flow.
# Cells off the rows after global placement cannot reach the rails yet, so
# there the grid itself is checked without them.
proc check_supplies {mode} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    flow_fail "$unconnected supply pins are not connected"
  }
  set options [expr {$mode eq "legal" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "power grid check of $net: $message"
    }
  }
  puts "check_supplies: every supply pin connected, grid clean"
}

# The point of the core nearest a port's pin, in um.
proc port_location {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  return [list $x $y]
}

# REPORTS

proc report_stage_timing {label} {
  global report_dir
  set file $report_dir/$label.timing.rpt
  close [open $file w]
  foreach command {
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
  } {
    tee -file $file -append -quiet $command
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
}

proc cell_counts {} {
  set cells 0
  set buffers 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [$master getName]
    incr cells
    if {[string match BUF* $name] || [string match HB* $name]} {
      incr buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list cells $cells buffers $buffers slvt $slvt area $area]
}

# Global routing for its congestion figures only. The database is written
# before this is called, so no route guide reaches the next stage.
proc report_congestion {label} {
  global report_dir
  tee -variable messages -quiet [list global_route -verbose -allow_congestion \
    -congestion_report_file $report_dir/$label.congestion.rpt]
  set file [open $report_dir/$label.route.rpt w]
  puts $file $messages
  close $file
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s} $line]} {
      puts "congestion $label: $line"
    }
  }
}
