# Holds a placed database and the flow settings to the floorplan and scan
# targets of the specification. Run as
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_FLOORPLAN_DB (utilization) and CHECK_PLACED_DB (a database with
# stitched chains, for everything else) in the environment.

source flow/config.tcl
set failures 0
set passes 0

proc verdict {ok item message} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $item: $message"
  } else {
    incr failures
    puts "FAIL $item: $message"
  }
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc read_platform_lefs {} {
  global tech_lef cell_lefs memory_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set floorplan_db [need_env CHECK_FLOORPLAN_DB]
set placed_db [need_env CHECK_PLACED_DB]
foreach file [list $floorplan_db $placed_db] {
  if {![file readable $file]} {
    puts "FAIL setup: $file is missing"
    exit 1
  }
}
read_platform_lefs

# SETTINGS
verdict [expr {abs($core_utilization - 0.46) < 1e-9}] settings/utilization "core_utilization is $core_utilization"
verdict [expr {abs($core_aspect - 0.5) < 1e-9}] settings/aspect "core_aspect is $core_aspect"
verdict [expr {$signal_layers eq "M2-M7" || $signal_layers eq "M1-M7"}] settings/signal_layers "signal layers $signal_layers"
verdict [expr {[lindex [split $clock_layers -] end] eq "M7"}] settings/clock_layers "clock layers $clock_layers"
verdict [expr {$pin_tracks >= 2}] settings/pin_tracks "pins $pin_tracks tracks apart"

# UTILIZATION AT THE FLOORPLAN
# The floorplan is read into a database of its own, beside the placed one.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 46.0) <= 1.0}] utilization [format "%.2f%% of the core at the floorplan" $utilization]

# PLACED DATABASE
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict [expr {abs($die_width / $die_height - 2.0) < 0.01}] outline/aspect [format "die %.3f x %.3f um" $die_width $die_height]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
# The outline frozen at RTL freeze (specification, Floorplan): a die of
# 213.30 x 106.65 um and a core of 208.98 x 102.33 um, 2.16 um inside it.
set frozen_ok [expr {abs($die_width - 213.30) < 0.001 && abs($die_height - 106.65) < 0.001 &&
  abs($core_x0 - 2.16) < 0.001 && abs($core_y0 - 2.16) < 0.001 &&
  abs($core_x1 - $core_x0 - 208.98) < 0.001 && abs($core_y1 - $core_y0 - 102.33) < 0.001 &&
  [$die xMin] == 0 && [$die yMin] == 0}]
verdict $frozen_ok outline/frozen [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 5}] macros/count "[llength $macros] memories"

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pins of every memory lie on its west edge in R0, so MY puts them east.
set tolerance 0.6
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [macro_box $inst] x0 y0 x1 y1
  set north [expr {abs($y1 - $core_y1) < $tolerance}]
  set south [expr {abs($y0 - $core_y0) < $tolerance}]
  set west [expr {abs($x0 - $core_x0) < $tolerance}]
  set east [expr {abs($x1 - $core_x1) < $tolerance}]
  if {[string match $sample_memory_pattern $name] && $master eq "fakeram_256x64"} {
    verdict [expr {$orient eq "MY" && $west && ($north || $south)}] macros/$name "sample memory $orient at ($x0, $y0), pins face east"
  } elseif {[string match $soft_memory_pattern $name] && $master eq "fakeram_256x64"} {
    verdict [expr {$orient eq "R0" && $east && ($north || $south)}] macros/$name "soft memory $orient at ($x0, $y0), pins face west"
  } elseif {[string match $model_memory_pattern $name] && $master eq "fakeram7_128x64"} {
    set beside [expr {$x0 > $core_x0 + 16.72 && $x0 < $core_x0 + 16.72 + 3.0 * $memory_channel}]
    verdict [expr {$orient eq "MY" && $south && $beside}] macros/$name "model store $orient at ($x0, $y0), pins face east"
  } else {
    verdict 0 macros/$name "memory $master matches no role"
  }
}
set corners {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [macro_box $inst] x0 y0 x1 y1
    lappend corners [expr {$x0 < ($core_x0 + $core_x1) / 2 ? "w" : "e"}][expr {$y0 > ($core_y0 + $core_y1) / 2 ? "n" : "s"}]
  }
}
verdict [expr {[lsort $corners] eq {en es wn ws}}] macros/corners "capture memories at [lsort $corners]"

# KEEP-OUTS
# Every memory pin edge has a soft blockage at least the channel wide.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  set covered 0
  foreach box $soft_boxes {
    lassign $box bx0 by0 bx1 by1
    set width [expr {$bx1 - $bx0}]
    set touches [expr {abs($bx0 - $pin_x) < 0.1 || abs($bx1 - $pin_x) < 0.1}]
    set spans [expr {$by0 <= $y0 + 0.1 && $by1 >= $y1 - 0.1}]
    if {$touches && $spans && $width >= $memory_channel - 1e-6} {
      set covered 1
    }
  }
  verdict $covered keepouts/[$inst getName] "soft channel at the pin edge x = $pin_x um"
}
# Rows stop at each memory's halo, so no legalized cell can enter it.
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] rx0 ry0 rx1 ry1
  foreach macro $macros {
    lassign [macro_box $macro] x0 y0 x1 y1
    set x0 [expr {$x0 - $memory_halo + 1e-3}]
    set y0 [expr {$y0 - $memory_halo + 1e-3}]
    set x1 [expr {$x1 + $memory_halo - 1e-3}]
    set y1 [expr {$y1 + $memory_halo - 1e-3}]
    if {$rx0 < $x1 && $x0 < $rx1 && $ry0 < $y1 && $y0 < $ry1} {
      if {$intruders < 5} {
        puts "  row [$row getName] enters the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keepouts/halo "$intruders rows inside a memory halo"

# PINS
# Each interface on its edge and layers, pins on one layer and edge at least
# two tracks apart.
proc edge_of {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$x < 1.0} {
    return [list west $y $layer $x]
  } elseif {$x > $die_width - 1.0} {
    return [list east $y $layer $x]
  } elseif {$y < 1.0} {
    return [list south $x $layer $y]
  } elseif {$y > $die_height - 1.0} {
    return [list north $x $layer $y]
  }
  return [list inside $x $layer $y]
}

set expected_edge {
  smp_* west ctl_* west clk west rst_n west
  dec_* east
  ft_in_* north ft_out_* south
  cfg_* south test_mode south scan_* south
}
set layer_rule [dict create west $pin_layers_west_east east $pin_layers_west_east \
  north $pin_layers_north_south south $pin_layers_north_south]
set wrong {}
set placed_pins {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  lassign [edge_of $bterm] edge coord layer
  set want ""
  foreach {pattern side} $expected_edge {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$edge ne $want || [lsearch [dict get $layer_rule $edge] $layer] < 0} {
    lappend wrong "$name ($edge $layer)"
  }
  dict lappend placed_pins "$edge $layer" [list $coord $name]
}
verdict [expr {$unplaced == 0}] pins/placed "$unplaced ports without a pin"
verdict [expr {[llength $wrong] == 0}] pins/sides "[llength $wrong] pins off their edge or layers [lrange $wrong 0 4]"
set crowded {}
dict for {key pins} $placed_pins {
  lassign $key edge layer
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set pins [lsort -real -index 0 $pins]
  foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
    if {[lindex $b 0] - [lindex $a 0] < 2.0 * $pitch - 1e-4} {
      lappend crowded "[lindex $a 1] [lindex $b 1]"
    }
  }
}
verdict [expr {[llength $crowded] == 0}] pins/spacing "[llength $crowded] pin pairs closer than two tracks [lrange $crowded 0 2]"

# Feedthrough bit k leaves at the x where it enters.
set misaligned 0
set config_east 0.0
for {set bit 0} {$bit < 256} {incr bit} {
  set in [$block findBTerm "ft_in_data\[$bit\]"]
  set out [$block findBTerm "ft_out_data\[$bit\]"]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$in getBPins]] == 0 || [llength [$out getBPins]] == 0} {
    incr misaligned
    continue
  }
  if {abs([lindex [edge_of $in] 1] - [lindex [edge_of $out] 1]) > 0.01} {
    incr misaligned
  }
}
verdict [expr {$misaligned == 0}] pins/feedthrough "$misaligned feedthrough bits whose pins are not above each other"
set config_x {}
set feed_x {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    continue
  }
  if {[string match cfg_* [$bterm getName]]} {
    lappend config_x [lindex [edge_of $bterm] 1]
  } elseif {[string match ft_out_* [$bterm getName]]} {
    lappend feed_x [lindex [edge_of $bterm] 1]
  }
}
set config_east [tcl::mathfunc::max {*}$config_x]
set feed_west [tcl::mathfunc::min {*}$feed_x]
verdict [expr {$config_east < $die_width / 3.0 && $feed_west > $config_east}] pins/config \
  [format "configuration pins end at x = %.2f um, feedthrough starts at %.2f um" $config_east $feed_west]

# ROUTING LAYERS
# No signal pin above M7, and the grid reaches M8 and M9.
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch {M8 M9} [[$box getTechLayer] getName]] >= 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] routing/signal_pins "$high signal pins on M8 or M9"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {[lsearch $layers M8] >= 0 && [lsearch $layers M9] >= 0 && [lsearch $layers M7] >= 0}] routing/$net_name "grid layers $layers"
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI or a lockup latch's D and
# any buffers to scan_out[i]. Every scan flop lies on exactly one chain.
# A scan input or lockup latch on the net comes first, then a buffer, since
# repair may buffer a chain net that also feeds logic.
proc sink_of {net} {
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {[string match BUF* $master] && $pin eq "A" && $buffer eq ""} {
      set buffer $iterm
    }
  }
  return $buffer
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set visited [dict create]
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set closed 0
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      break
    }
    set ends 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {$ends} {
      set closed 1
      break
    }
    set sink [sink_of $net]
    if {$sink eq ""} {
      break
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      if {[dict exists $visited [$inst getName]]} {
        break
      }
      dict set visited [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {!$closed} {
    lappend broken $chain
  }
  lappend lengths $length
}
verdict [expr {[llength $broken] == 0}] chains/closed "chains not reaching their scan_out: $broken"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] chains/balance "lengths $shortest to $longest"
verdict [expr {[dict size $visited] == $scan_flops}] chains/coverage "[dict size $visited] of $scan_flops scan flops on a chain"

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
