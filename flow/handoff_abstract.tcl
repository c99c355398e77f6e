source $::env(FLOW_DIR)/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
read_platform
read_db $build_dir/final/$design_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc rect_line {xmin ymin xmax ymax} {
  return "        RECT  [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax] ;"
}

# The strap shapes of one supply net on one layer, vias left out.
proc supply_straps {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The part of the die that the given rectangles leave free, cut into bands
# at every rectangle edge in y.
proc free_area {boxes} {
  global die
  set edges [list [$die yMin] [$die yMax]]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box xmin ymin xmax ymax
      if {$ymin <= $bottom && $ymax >= $top} {
        lappend spans [list $xmin $xmax]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span xmin xmax
      if {$xmin > $x} {
        lappend free [list $x $bottom $xmin $top]
      }
      set x [expr {max($x, $xmax)}]
    }
    if {$x < [$die xMax]} {
      lappend free [list $x $bottom [$die xMax] $top]
    }
  }
  return $free
}

# NETLISTS
# Fillers have no devices and no signal pins, so neither netlist lists them.
# Taps have only supply pins, so they stand in the power netlist alone.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.abstract.lef
set input [open $work_dir/$design_top.abstract.lef r]
set lef [read $input]
close $input

# The abstract carries the supply pins on the top layer only. They are
# written again from the straps of the grid on M8 and M9.
set supply_layers {M8 M9}
set pins ""
set straps {}
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regsub "  PIN $net\n.*?  END $net\n" $lef "" lef]} {
    flow_fail "the abstract has no $net pin"
  }
  append pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer $supply_layers {
    set boxes [supply_straps $net $layer]
    if {[llength $boxes] == 0} {
      flow_fail "$net has no strap on $layer"
    }
    append pins "      LAYER $layer ;\n"
    foreach box $boxes {
      append pins [rect_line {*}$box] "\n"
    }
    dict lappend straps $layer {*}$boxes
    puts "supply pins: $net on $layer, [llength $boxes] straps"
  }
  append pins "    END\n  END $net\n"
}

# Over M8 and M9 the obstruction is what the straps leave free, so that no
# supply pin lies under an obstruction of its own layer and the layers stay
# closed to chip wiring.
set obstructions ""
foreach layer $supply_layers {
  if {![regsub "\n    LAYER $layer ;\n( +RECT \[^\n\]*\n)+" $lef "\n" lef]} {
    flow_fail "the abstract has no $layer obstruction"
  }
  append obstructions "    LAYER $layer ;\n"
  foreach box [free_area [dict get $straps $layer]] {
    append obstructions [string range [rect_line {*}$box] 2 end] "\n"
  }
}
if {![regsub "  OBS\n" $lef "$pins&$obstructions" lef]} {
  flow_fail "the abstract has no obstructions"
}
set output [open $handoff_dir/$design_top.lef w]
puts -nonewline $output $lef
close $output
puts "abstract: [llength [$block getBTerms]] pins written to $handoff_dir/$design_top.lef"
