# ROUTED NETS
# A signal net with two or more pins needs a route guide before detailed
# routing and a wire after it: the detailed router skips a net that has no
# guide and still reports no violation. Supply nets are left aside, since
# the power grid stage draws them.
proc signal_net_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Returns the names of the signal nets with two or more pins that lack
# what = guides or wires.
proc nets_without {what} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[signal_net_pin_count $net] < 2} {
      continue
    }
    switch -- $what {
      guides {set absent [expr {[llength [$net getGuides]] == 0}]}
      wires {set absent [expr {[$net getWire] eq "NULL"}]}
      default {flow_fail "nets_without: unknown item $what"}
    }
    if {$absent} {
      lappend missing [$net getName]
    }
  }
  return $missing
}

# Fails the stage when a net lacks what, and names the first ten.
proc check_nets_have {what label} {
  set missing [nets_without $what]
  puts "routing: [llength $missing] signal nets without $what $label"
  if {[llength $missing] > 0} {
    flow_fail "[llength $missing] signal nets have no $what $label, first: [lrange $missing 0 9]"
  }
}
