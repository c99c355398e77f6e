source $::env(FLOW_DIR)/common.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set libs [dict get [list ss $slow_libs ff $fast_libs] $corner]

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output delays.
read_platform
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/$design_top.odb

# The session reads the hand-off constraints, so that its port delays count
# from the same reference pins as the chip's. The model would count the port
# driver into every arc, clock pins included, and set_drive 0 does not remove
# a driving cell. The drivers are therefore read only after the model is
# written.
set sdc_file $handoff_dir/${design_top}_func.sdc
set input [open $sdc_file r]
set sdc_text [read $input]
close $input
set drivers [regexp -all -inline -line {^\s*set_driving_cell\M.*$} $sdc_text]
set undriven $work_dir/${design_top}_func_undriven_$corner.sdc
set output [open $undriven w]
puts -nonewline $output [regsub -all -line {^\s*set_driving_cell\M.*$} $sdc_text ""]
close $output
set ::env(SDC_FILES) $undriven
read_constraints
read_spef $build_dir/final/$design_top.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MEMORY PATHS
# Every figure rests on the memories' typical view where a port path starts
# or ends at a memory pin.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set memory_ports {}
foreach path_delay {max min} {
  foreach path [find_timing_paths -from [all_inputs] -to $memory_inputs -path_delay $path_delay \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend memory_ports [get_full_name [get_property $path startpoint]]
  }
  foreach path [find_timing_paths -through $memory_outputs -to [all_outputs] -path_delay $path_delay \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend memory_ports [get_full_name [get_property $path endpoint]]
  }
}
set memory_ports [lsort -unique $memory_ports]
puts "memory paths: [llength $memories] memories, [llength $memory_ports] ports with a path through one"

# MODEL
set lib_file $work_dir/${design_top}_${corner}_tool.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file.part
set input [open $lib_file.part r]
set text [read $input]
close $input

# SUPPLY PINS
# The supply ports come out as plain input pins. They are written as
# supply pins on the voltage of the corner's cell libraries.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  flow_fail "$lib_file.part has no nominal voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pattern [format {pin\("%s"\) \{[^{}]*\}} $name]
  set replacement [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $name $name $pg_type]
  if {![regsub $pattern $text $replacement text]} {
    flow_fail "$lib_file.part has no plain pin $name"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

# ESTIMATES
set masters {}
foreach memory $memories {
  lappend masters [get_property $memory ref_name]
}
set note [list \
  "Timing model of $design_top in the func mode at [string toupper $corner]." \
  "" \
  "The memories ([join [lsort -unique $masters] {, }]) have a typical timing view" \
  "only, which this corner reads as well." \
]
if {[llength $memory_ports] == 0} {
  lappend note \
    "No port path starts or ends at a memory pin, so no setup, hold or" \
    "clock-to-output figure of this model passes through a memory. The typical" \
    "view still gives the capacitance of the memory pins. A flop clocked from a" \
    "clock buffer that also clocks a memory therefore has a clock latency, and" \
    "arcs through it, with a small estimated part."
} else {
  lappend note "The arcs of these ports have a path through a memory and are estimates:" \
    {*}$memory_ports
}

set output [open $lib_file w]
puts $output "/*"
foreach line $note {
  puts $output [string trimright " * $line"]
}
puts $output " */"
puts -nonewline $output $text
close $output
file delete $lib_file.part
puts "model $corner: [llength [get_ports *]] ports written to $lib_file"

# FLAT TIMING
# The figures that the model's arcs are fitted to, with the port drivers
# back in place, and the flat clock arrivals at the reference pins. The
# drivers are RVT buffers, read here for timing only.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
foreach line $drivers {
  eval $line
}
set flat_file $work_dir/flat_$corner.txt
set output [open $flat_file w]
foreach port [get_ports *] {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $property]
  }
  puts $output "port [get_full_name $port] [get_property $port direction] [join $slacks]"
}
set reference_pins {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $sdc_text] {
  lappend reference_pins $pin
}
foreach pin [lsort -unique $reference_pins] {
  set object [get_pins $pin]
  puts $output [format "reference %s %.4f %.4f" $pin \
    [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
}
puts $output "end"
close $output
puts "flat $corner: [llength [get_ports *]] ports and [llength [lsort -unique $reference_pins]] reference pins written to $flat_file"
