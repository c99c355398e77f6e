source $::env(FLOW_DIR)/common.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
read_platform
read_corners
read_db $build_dir/final/$design_top.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$design_top.spef
}

# The port delays take the register nearest the mean clock arrival of the
# extracted tree as reference pin, at both corners.
set ::clock_tree_built 1
read_constraints
set sdc_file $handoff_dir/${design_top}_$mode.sdc
write_sdc -no_timestamp $sdc_file.part

# The written file has no units, and the fakeram Liberty is in ns and pF.
# A units line makes a session with other units warn instead of taking
# every figure a thousand times too large.
set input [open $sdc_file.part r]
set text [read $input]
close $input
set output [open $sdc_file.part w]
puts -nonewline $output [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
close $output
file rename -force $sdc_file.part $sdc_file
puts "constraints $mode: [llength [get_clocks *]] clocks written to $sdc_file"
