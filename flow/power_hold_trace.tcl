# HOLD TRACE
# For each memory, the worst hold path into its inputs at FF, with the
# launch register's clock pin, the memory's clock pin and the common-path
# credit, as report_checks gives them. A report: it changes no database.
# POWER_TRACE_LABEL, POWER_TRACE_DB and POWER_TRACE_SPEF name the database.
source $::env(FLOW_DIR)/common.tcl
read_platform
read_corners
read_db $::env(POWER_TRACE_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(POWER_TRACE_SPEF)
}

proc trace_field {text pattern what name} {
  if {![regexp -line $pattern $text -> value]} {
    flow_fail "no $what in the hold path of $name"
  }
  return $value
}

set label $::env(POWER_TRACE_LABEL)
set file [open $::env(BUILD_DIR)/reports/$label.memory_hold.rpt w]
foreach memory [macro_insts] {
  set name [$memory getName]
  set pattern [string map {[ \\[ ] \\] . \\.} [string map {\\ {}} $name]]
  set path_file $::env(BUILD_DIR)/reports/$label.memory_hold.path
  report_checks -to [get_pins $name/*] -path_delay min -corner fast \
    -group_path_count 1 -format full_clock_expanded > $path_file
  set stream [open $path_file]
  set text [read $stream]
  close $stream
  file delete $path_file
  puts $file $text
  set start [trace_field $text {^Startpoint: (\S+)} startpoint $name]
  set start_pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} $start]
  set launch [trace_field $text "^\\s*\\S+\\s+(\\S+) \[\\^v\] ${start_pattern}/CLK " "launch clock pin" $name]
  set endpoint [trace_field $text "^\\s*\\S+\\s+\\S+ \[\\^v\] ${pattern}/(\\S+) \\(fakeram" "endpoint pin" $name]
  set capture [trace_field $text "^\\s*\\S+\\s+(\\S+) \[\\^v\] ${pattern}/clk " "memory clock pin" $name]
  set credit [trace_field $text {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism} "reconvergence credit" $name]
  set slack [trace_field $text {^\s*(\S+)\s+slack \(} slack $name]
  set line [format "hold %s: %s from %s to %s: launch clock pin %.1f ps, memory clock pin %.1f ps, common-path credit %.1f ps, slack %.1f ps" \
    $label [string map {\\ {}} $name] $start $endpoint $launch $capture [expr {abs($credit)}] $slack]
  puts $line
}
close $file
