source $::env(FLOW_DIR)/config.tcl
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set output [open $::env(CHECK_OUTPUT) w]

# The constraints' port driver is an RVT buffer, read ahead of the fakeram
# Liberty so that the session works in ps and fF.
set port_lib [dict get {ss SS ff FF} $corner]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${port_lib}_nldm_220122.lib.gz
if {$role eq "model"} {
  read_liberty -max $::env(CHECK_MODEL_MAX)
  read_liberty -min $::env(CHECK_MODEL_MIN)
} else {
  foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$role eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# Every message of read_sdc goes to the output, where the caller fails the
# check on any warning.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {$line ne ""} {
    puts $output "message $line"
  }
}

# PORT SLACKS
# Setup and hold, each for a rising and a falling transition at the port.
if {$role ne "constraints"} {
  foreach port [get_ports *] {
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend slacks [get_property $port $property]
    }
    puts $output "port [get_full_name $port] [get_property $port direction] [join $slacks]"
  }
}

# CLOCK ARRIVALS
# The flat constraints count port delays from a register clock pin, which
# the wrapper does not have, so their clock arrivals are written out. They
# are read after the slacks, because this OpenSTA crashes on a pin arrival
# asked for before any timing update.
if {$role eq "flat"} {
  foreach pin $::env(CHECK_REFERENCE_PINS) {
    set object [get_pins $pin]
    puts $output [format "reference %s %.3f %.3f" $pin \
      [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
  }
}

puts $output "end"
close $output
