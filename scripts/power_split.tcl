set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts stderr "power_split: $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  return $file
}

proc read_text {file} {
  global file_text
  if {![info exists file_text($file)]} {
    set stream [open $file]
    set file_text($file) [read $stream]
    close $stream
  }
  return $file_text($file)
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

proc uw {watts} {
  format %.2f [expr {$watts * 1e6}]
}

# INPUTS
# Paths that the power script names inside its run folder are read under
# SIGNOFF_DIR instead, so that a copied run folder can be read too.
set signoff_dir build/signoff/nobeoka_eq
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}
set signoff_dir [file normalize [file join $root $signoff_dir]]
set out_dir build/power_split
if {[info exists ::env(POWER_SPLIT_DIR)] && $::env(POWER_SPLIT_DIR) ne ""} {
  set out_dir $::env(POWER_SPLIT_DIR)
}
set out_dir [file normalize [file join $root $out_dir]]

set power_script [need $signoff_dir/power/power.tcl]
foreach name {here libs odb spef annotate} {
  if {![regexp "\nset ::so::$name (\[^\n\]*)" [read_text $power_script] -> value]} {
    fail "$power_script sets no ::so::$name"
  }
  set so($name) [regsub {^\[list (.*)\]$} $value {\1}]
}
set run_dir [file dirname [lindex $so(here) 0]]
proc moved {path} {
  global run_dir signoff_dir
  if {[string first $run_dir/ $path] == 0} {
    return $signoff_dir[string range $path [string length $run_dir] end]
  }
  return $path
}
set libs [lmap lib $so(libs) {need [moved $lib]}]
set database [need [moved [lindex $so(odb) 0]]]
set spef [need [moved [lindex $so(spef) 0]]]
set annotation [need [moved [lindex $so(annotate) 0]]]
set port_sdc [need $signoff_dir/power/ports.sdc]
set clock_log [need $signoff_dir/power/clocks.log]
set report_json [need $signoff_dir/report.json]
set limits [need $root/signoff/nobeoka_eq.limits.toml]
file mkdir $out_dir
puts "inputs: $signoff_dir"

# SIGN-OFF FIGURES
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
                sequential_power_mw combinational_power_mw macro_power_mw} {
  if {![regexp "\"$figure\": (\[0-9.eE+-\]+)" [read_text $report_json] -> signoff($figure)]} {
    fail "$report_json has no $figure"
  }
}
set macro_mw {}
foreach line [split [read_text $limits] \n] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}

# SIGN-OFF SESSION
# No clock is defined, as in sign-off. OpenSTA would otherwise run every
# clock pin at the clock's rate instead of the annotated one.
foreach lib $libs {
  read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc
namespace eval ::so {}
source $annotation
set scene [sta::cmd_scene]

# INSTANCE POWER
set instances {}
set sums [list 0.0 0.0 0.0]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set power [lrange [sta::instance_power $inst $scene] 0 2]
  set inst_power($name) $power
  set inst_object($name) $inst
  lappend instances $name
  set sums [lmap sum $sums part $power {expr {$sum + $part}}]
}
lassign $sums internal switching leakage

set block [ord::get_db_block]
set macros {}
set added 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      fail "$limits gives no macro_mw for $master"
    }
    set name [string map {\\ {}} [$inst getName]]
    lappend macros $name
    set is_macro($name) 1
    set added [expr {$added + [dict get $macro_mw $master] * 1e-3}]
  }
}
set macros [lsort $macros]
set power_total [expr {$internal + $switching + $leakage + $added}]

puts "\nTOTAL AGAINST SIGN-OFF (mW)"
puts [format "%-14s %10s %10s %10s" part "this run" sign-off difference]
foreach {part watts figure} [list internal $internal internal_power_mw switching $switching switching_power_mw \
                               leakage $leakage leakage_power_mw "limits figure" $added {} total $power_total power_mw] {
  set ours [expr {$watts * 1e3}]
  if {$figure eq ""} {
    puts [format "%-14s %10.4f %10s" $part $ours "(macro_mw)"]
  } else {
    puts [format "%-14s %10.4f %10.4f %+10.2e" $part $ours $signoff($figure) [expr {$ours - $signoff($figure)}]]
  }
}

# SIGN-OFF GROUPS
foreach line [split [read_text $clock_log] \n] {
  if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} {
    set signoff_group($name) $group
  }
}
foreach name $macros {
  set signoff_group($name) macro
}
foreach group {clock sequential combinational macro} {
  set group_sum($group) 0.0
}
foreach name $instances {
  set group combinational
  if {[info exists signoff_group($name)]} {
    set group $signoff_group($name)
  }
  set group_sum($group) [expr {$group_sum($group) + [tcl::mathop::+ {*}$inst_power($name)]}]
}
set group_sum(macro) [expr {$group_sum(macro) + $added}]
puts [format "%-14s %10s %10s %10s" group "this run" sign-off difference]
foreach group {clock sequential combinational macro} {
  set ours [expr {$group_sum($group) * 1e3}]
  set theirs $signoff(${group}_power_mw)
  puts [format "%-14s %10.4f %10.4f %+10.2e" $group $ours $theirs [expr {$ours - $theirs}]]
}

# CLOCK NETWORK
set clock_ports {clk cfg_clk}
proc master_kind {master} {
  global kind_of
  if {![info exists kind_of($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind_of($master) other
    if {[string match ICG* $master]} {
      set kind_of($master) gate
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set kind_of($master) buffer
    }
  }
  return $kind_of($master)
}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  lappend queue [list [$bterm getNet] $port]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue end] net port
  set queue [lrange $queue 0 end-1]
  set clock_net([string map {\\ {}} [$net getName]]) $port
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set kind [master_kind [[$inst getMaster] getName]]
    if {$kind eq "other" || [info exists tree_cell($name)]} {
      continue
    }
    set tree_cell($name) $kind
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $port]
      }
    }
  }
}

# comparison with sign-off's clock group
set signoff_only 0
set traced_only 0
foreach name [array names signoff_group] {
  if {$signoff_group($name) eq "clock" && ![info exists tree_cell($name)]} {
    incr signoff_only
  }
}
foreach name [array names tree_cell] {
  if {![info exists signoff_group($name)] || $signoff_group($name) ne "clock"} {
    incr traced_only
  }
}
puts "\nclock network: [array size clock_net] nets and [array size tree_cell] cells;\
  $traced_only cells outside sign-off's clock group, $signoff_only of its cells not reached"

# REGISTER GROUPS
set register_groups {
  "parameter registers" {^u_model_regs\.}
  "datapath registers" {^u_datapath\.}
  "capture registers" {^u_capture\.}
  "feedthrough registers" {^u_feedthrough\.}
  "configuration registers" {^u_cfg_}
  "other registers" {}
}
foreach inst [all_registers -cells] {
  set name [plain $inst]
  if {[info exists is_macro($name)]} {
    continue
  }
  foreach {group pattern} $register_groups {
    if {$pattern eq "" || [regexp $pattern $name]} {
      set group_of($name) $group
      lappend members($group) $name
      break
    }
  }
}
proc group_pins {names filter} {
  global inst_object
  get_pins -of_objects [lmap name $names {set inst_object($name)}] -filter $filter
}

# LOGIC CONES
# A logic cell goes to the group of endpoints that its output reaches. Cells
# that reach several groups (reset and scan enable trees) are counted apart.
set cone_targets {}
foreach {group pattern} $register_groups {
  lappend cone_targets "logic to [string map {" registers" ""} $group]" \
    [group_pins $members($group) "direction == input && lib_pin_name != CLK"]
}
lappend cone_targets "logic to SRAM inputs" [group_pins $macros "direction == input && lib_pin_name != clk"]
lappend cone_targets "logic to output ports" [all_outputs]
foreach {label pins} $cone_targets {
  foreach inst [get_fanin -to $pins -flat -only_cells] {
    set name [plain $inst]
    if {[info exists tree_cell($name)] || [info exists group_of($name)] || [info exists is_macro($name)]} {
      continue
    }
    if {![info exists cone($name)] || [lsearch -exact $cone($name) $label] < 0} {
      lappend cone($name) $label
    }
  }
}

# SPLIT
proc add_to {group name} {
  global order group_power group_count inst_power
  if {![info exists group_power($group)]} {
    lappend order $group
    set group_power($group) [list 0.0 0.0 0.0]
    set group_count($group) 0
  }
  if {$name ne ""} {
    set group_power($group) [lmap sum $group_power($group) part $inst_power($name) {expr {$sum + $part}}]
    incr group_count($group)
  }
}
set order {}
foreach name $macros {
  add_to "SRAM $name" $name
}
foreach name [lsort [array names tree_cell]] {
  add_to [expr {$tree_cell($name) eq "gate" ? "clock gates" : "clock tree buffers"}] $name
}
foreach {group pattern} $register_groups {
  foreach name $members($group) {
    add_to $group $name
  }
}
foreach {label pins} $cone_targets {
  add_to $label ""
}
foreach name $instances {
  if {[info exists is_macro($name)] || [info exists tree_cell($name)] || [info exists group_of($name)]} {
    continue
  }
  if {[$inst_object($name) liberty_cell] eq "NULL"} {
    add_to "fill and tap cells" $name
  } elseif {![info exists cone($name)]} {
    add_to "logic to no endpoint" $name
  } elseif {[llength $cone($name)] > 1} {
    add_to "logic to several groups" $name
  } else {
    add_to [lindex $cone($name) 0] $name
  }
}

puts "\nSPLIT (mW, SRAMs without the limits figure)"
puts [format "%-44s %6s %9s %9s %9s %9s %6s" group cells internal switching leakage total share]
set table [open $out_dir/groups.tsv w]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set check 0.0
foreach group $order {
  lassign $group_power($group) group_internal group_switching group_leakage
  set group_total [expr {$group_internal + $group_switching + $group_leakage}]
  set check [expr {$check + $group_total}]
  set row [list $group $group_count($group) [mw $group_internal] [mw $group_switching] [mw $group_leakage] [mw $group_total]]
  puts [format "%-44s %6d %9s %9s %9s %9s %5.1f%%" {*}$row [expr {100.0 * $group_total / $power_total}]]
  puts $table [join $row \t]
}
close $table
puts [format "%-44s %46s" "sum of groups" [mw $check]]
puts [format "%-44s %46s" "limits figure of the SRAMs" [mw $added]]
puts [format "%-44s %46s" total [mw [expr {$check + $added}]]]

# WORKLOAD RATES
# Rates come from the annotation itself, since the activity property rounds
# the duty to three places.
proc activity_of {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} {
    fail "$name has no annotated activity"
  }
  return $::so::activity($name)
}
foreach port $clock_ports {
  set clock_rate($port) [expr {[lindex [activity_of [get_ports $port]] 0] / 2.0}]
}
puts "\nclock ports in the workload: [join [lmap port $clock_ports {
  format "%s %.4f GHz (%.4f ns)" $port [expr {$clock_rate($port) * 1e-9}] [expr {1e9 / $clock_rate($port)}]
}] {, }]"

# SRAM CLOCK PINS
# OpenSTA reports no power per pin, so the clock pin's part is taken from the
# Liberty energy of each edge at the pin's slew and the annotated edge rate.
proc interpolate {index values at} {
  set index [lmap value $index {string trim $value}]
  set values [lmap value $values {string trim $value}]
  set at [expr {min(max($at, [lindex $index 0]), [lindex $index end])}]
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set low [lindex $index $i]
    set high [lindex $index $i+1]
    if {$at <= $high} {
      set fraction [expr {$high > $low ? ($at - $low) / ($high - $low) : 0.0}]
      return [expr {[lindex $values $i] + $fraction * ([lindex $values $i+1] - [lindex $values $i])}]
    }
  }
  return [lindex $values end]
}
proc clock_pin_energy {master pin slew} {
  global libs
  foreach lib $libs {
    if {[string match *.gz $lib]} {
      continue
    }
    set text [read_text $lib]
    if {![regexp -indices "cell\\s*\\(\\s*$master\\s*\\)" $text cell_at]} {
      continue
    }
    regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale unit
    set joules [expr {$scale * [dict get {pf 1e-12 ff 1e-15} [string tolower $unit]]}]
    regexp {time_unit\s*:\s*"1(\w+)"} $text -> time_unit
    set slew_scale [dict get {ns 1.0 ps 1e3} $time_unit]
    set body [string range $text [lindex $cell_at 1] end]
    if {![regexp -indices "pin\\s*\\(\\s*$pin\\s*\\)" $body pin_at]} {
      fail "$lib: no pin $pin in $master"
    }
    set body [string range $body [lindex $pin_at 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next_at]} {
      set body [string range $body 0 [lindex $next_at 0]]
    }
    set energy {}
    foreach edge {rise fall} {
      set pattern {EDGE_power\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*values\s*\("([^"]*)"\)}
      if {![regexp [string map [list EDGE $edge] $pattern] $body -> index values]} {
        fail "$lib: no ${edge}_power table on $master/$pin"
      }
      lappend energy [expr {[interpolate [split $index ,] [split $values ,] [expr {$slew * $slew_scale}]] * $joules}]
    }
    return [list {*}$energy [file tail $lib]]
  }
  fail "no Liberty file holds $master"
}

# A load pin's part of its net's switching power, by capacitance
proc load_share {pin} {
  global scene
  set net [$pin net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0.0
  }
  set capacitance [get_property [$pin liberty_port] capacitance]
  set net_capacitance [expr {[$net capacitance $scene max] * 1e12}]
  set driver_switching [lindex [sta::instance_power [$driver instance] $scene] 1]
  expr {$driver_switching * $capacitance / $net_capacitance}
}

puts "\nSRAM CLOCK PINS"
set sram_rows {}
foreach name $macros {
  set inst $inst_object($name)
  set master [get_property $inst ref_name]
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
  lassign [activity_of $clock_pin] clock_density
  lassign [activity_of [get_pins -of_objects $inst -filter "lib_pin_name == ce_in"]] enable_density enable_duty
  lassign [activity_of [get_pins -of_objects $inst -filter "lib_pin_name == we_in"]] write_density write_duty
  set slew [get_property $clock_pin slew_max]
  lassign [clock_pin_energy $master clk $slew] rise_energy fall_energy lib_file
  set pin_power [expr {($rise_energy + $fall_energy) / 2.0 * $clock_density}]
  lassign $inst_power($name) sram_internal sram_switching sram_leakage
  set share [load_share $clock_pin]
  set leaf [$clock_pin net]
  set leaf_driver [plain [[lindex [get_pins -of_objects $leaf -filter "direction == output"] 0] instance]]
  set fixed [expr {[dict get $macro_mw $master] * 1e-3}]
  puts "$name ($master, clock pin tables of $lib_file)"
  puts [format "  clock pin: (%.4g + %.4g) pJ / 2 x %.6g edges/s = %s mW at a slew of %.1f ps" \
    [expr {$rise_energy * 1e12}] [expr {$fall_energy * 1e12}] $clock_density [mw $pin_power] [expr {$slew * 1e3}]]
  puts [format "  internal %s mW = clock pin %s mW + other pins %s uW, switching %s uW, leakage %s mW, limits figure %s mW" \
    [mw $sram_internal] [mw $pin_power] [uw [expr {$sram_internal - $pin_power}]] [uw $sram_switching] \
    [mw $sram_leakage] [mw $fixed]]
  puts [format "  ce_in high %.4f%% of the time (%.4g toggles/s), we_in high %.4f%%" \
    [expr {100.0 * $enable_duty}] $enable_density [expr {100.0 * $write_duty}]]
  puts [format "  leaf %s (%s) of %.2f fF, clock pin's share of its switching %s uW" [plain $leaf] $leaf_driver \
    [expr {[$leaf capacitance $scene max] * 1e15}] [uw $share]]
  lappend sram_rows [list $name $pin_power $enable_duty $share $sram_internal $clock_density]
}

# REGISTER ACTIVITY
puts "\nREGISTER ACTIVITY"
puts [format "%-26s %6s %14s %14s %12s" group count "data toggles" "clock edges" clock]
foreach {group pattern} $register_groups {
  set data_sum 0.0
  set edge_sum 0.0
  set domains {}
  foreach name $members($group) {
    set inst $inst_object($name)
    set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set port $clock_net([plain [$clock_pin net]])
    dict incr domains $port
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set data_sum [expr {$data_sum + [lindex [activity_of $pin] 0] / $clock_rate($port)}]
    }
    set edge_sum [expr {$edge_sum + [lindex [activity_of $clock_pin] 0] / 2.0 / $clock_rate($port)}]
  }
  set count [llength $members($group)]
  puts [format "%-26s %6d %14.4f %14.4f %12s" $group $count [expr {$data_sum / $count}] [expr {$edge_sum / $count}] \
    [join [lmap {port registers} $domains {format %s:%d $port $registers}] " "]]
}

puts "\nCLOCK GATES"
foreach name [lsort [array names tree_cell]] {
  if {$tree_cell($name) ne "gate"} {
    continue
  }
  set inst $inst_object($name)
  set enable_duty [lindex [activity_of [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]] 1]
  set edges [lindex [activity_of [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]] 0]
  puts [format "  %-50s ENA high %6.3f%%, %.4f clock edges per cycle, %s uW" $name [expr {100.0 * $enable_duty}] \
    [expr {$edges / 2.0 / $clock_rate(clk)}] [uw [tcl::mathop::+ {*}$inst_power($name)]]]
}

# CLOCK COST OF THE REGISTER GROUPS
# A group's clock pins are stopped for a moment and its internal power is
# read again. With the leaf cells that drive the group alone and its share
# of the other leaf nets, that is what a gate that never opens would save.
proc group_internal {names} {
  global scene inst_object
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [lindex [sta::instance_power $inst_object($name) $scene] 0]}]
  }
  return $sum
}

# The tree's dummy loads have no output net and belong to no group.
proc dummy_load {name} {
  global inst_object
  foreach pin [get_pins -of_objects $inst_object($name) -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      return 0
    }
  }
  return 1
}
foreach name [array names tree_cell] {
  if {$tree_cell($name) ne "buffer"} {
    continue
  }
  set driven {}
  foreach pin [get_pins -of_objects $inst_object($name) -filter "direction == output"] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
      set load_name [plain [$load instance]]
      if {[info exists group_of($load_name)]} {
        dict set driven $group_of($load_name) 1
      } elseif {[info exists is_macro($load_name)]} {
        dict set driven "SRAM $load_name" 1
      } elseif {![dummy_load $load_name]} {
        dict set driven tree 1
      }
    }
  }
  if {[dict size $driven] == 1} {
    lappend own_leaves([lindex [dict keys $driven] 0]) $name
    set own_leaf($name) 1
  }
}

puts "\nCLOCK COST OF THE REGISTER GROUPS (uW)"
puts [format "%-26s %12s %12s %18s %10s" group "clock pins" "leaf share" "own leaf cells" sum]
foreach {group pattern} $register_groups {
  set clock_pins [group_pins $members($group) "lib_pin_name == CLK"]
  set before [group_internal $members($group)]
  foreach pin $clock_pins {
    sta::set_power_pin_activity $pin 0.0 0.0
  }
  set stopped [group_internal $members($group)]
  foreach pin $clock_pins {
    sta::set_power_pin_activity $pin {*}[activity_of $pin]
  }
  if {abs([group_internal $members($group)] - $before) > 1e-12} {
    fail "the activity of the $group was not restored"
  }
  set share 0.0
  foreach pin $clock_pins {
    set driver [lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0]
    if {![info exists own_leaf([plain [$driver instance]])]} {
      set share [expr {$share + [load_share $pin]}]
    }
  }
  set leaves [expr {[info exists own_leaves($group)] ? $own_leaves($group) : {}}]
  set leaf_power 0.0
  foreach name $leaves {
    set leaf_power [expr {$leaf_power + [tcl::mathop::+ {*}$inst_power($name)]}]
  }
  set pin_cost($group) [expr {$before - $stopped}]
  set clock_cost($group) [expr {$before - $stopped + $share + $leaf_power}]
  puts [format "%-26s %12s %12s %12s (%3d) %10s" $group [uw [expr {$before - $stopped}]] [uw $share] \
    [uw $leaf_power] [llength $leaves] [uw $clock_cost($group)]]
}
foreach name $macros {
  set key "SRAM $name"
  set leaves [expr {[info exists own_leaves($key)] ? $own_leaves($key) : {}}]
  puts "  leaf cells that drive $name alone: [llength $leaves]"
}

# GATE CELL
# Each candidate cell for an SRAM gate replaces the capture gate for a
# moment, so that OpenSTA prices it at that gate's slew and activity. The
# database is never written.
set host [lindex [get_cells -filter "ref_name =~ ICG*" u_capture.*] 0]
set host_cell [get_property $host ref_name]
puts "\nGATE CELLS in place of [plain $host] ($host_cell)"
foreach candidate {ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L} {
  replace_cell $host $candidate
  set own [tcl::mathop::+ {*}[lrange [sta::instance_power $host $scene] 0 2]]
  set share [load_share [get_pins -of_objects $host -filter "lib_pin_name == CLK"]]
  set gate_cost($candidate) [expr {$own + $share}]
  puts [format "  %-24s %s uW of its own + %s uW share of its leaf = %s uW" $candidate [uw $own] [uw $share] \
    [uw $gate_cost($candidate)]]
  replace_cell $host $host_cell
}
set gate_cell ICGx8DC_ASAP7_75t_L   ;# the dearer of the two

# GATED SRAM CLOCKS
puts "\nGATED SRAM CLOCKS with $gate_cell (uW)"
puts [format "%-40s %10s %9s %11s %10s %10s %10s" SRAM "clock pin" "ce_in" "pin saving" "leaf" gate saving]
set sram_saving 0.0
foreach row $sram_rows {
  lassign $row name pin_power enable_duty share sram_internal clock_density
  set pin_saving [expr {$pin_power * (1.0 - $enable_duty)}]
  set leaf_saving [expr {$share * (1.0 - $enable_duty)}]
  set saving [expr {$pin_saving + $leaf_saving - $gate_cost($gate_cell)}]
  set sram_saving [expr {$sram_saving + $saving}]
  puts [format "%-40s %10s %8.4f%% %11s %10s %10s %10s" $name [uw $pin_power] [expr {100.0 * $enable_duty}] \
    [uw $pin_saving] [uw $leaf_saving] [uw -$gate_cost($gate_cell)] [uw $saving]]

  # check by OpenSTA at the gated rate
  set clock_pin [get_pins -of_objects $inst_object($name) -filter "lib_pin_name == clk"]
  sta::set_power_pin_activity $clock_pin [expr {$clock_density * $enable_duty}] [expr {0.5 * $enable_duty}]
  set gated_internal [lindex [sta::instance_power $inst_object($name) $scene] 0]
  sta::set_power_pin_activity $clock_pin {*}[activity_of $clock_pin]
  puts [format "%-40s OpenSTA at the gated rate: internal %s to %s uW" "" [uw $sram_internal] [uw $gated_internal]]
}
puts [format "five gated SRAM clocks: %s mW saved, %s mW left of %s mW" [mw $sram_saving] \
  [mw [expr {$power_total - $sram_saving}]] [mw $power_total]]

# REGISTER GROUPS HELD WITHOUT A VALID
# A held group also saves the dynamic power of its data in its registers and
# in the logic that feeds them. The bench drives random data in the cycles
# without a valid, so that power is taken as even over all cycles.
puts "\nREGISTER GROUPS HELD WITHOUT A VALID (uW)"
foreach {group port} {"datapath registers" smp_valid "feedthrough registers" ft_in_valid} {
  set duty [lindex [activity_of [get_ports $port]] 1]
  set logic_group "logic to [string map {" registers" ""} $group]"
  lassign $group_power($group) register_internal register_switching
  lassign $group_power($logic_group) logic_internal logic_switching
  set data [expr {$register_internal + $register_switching - $pin_cost($group) + $logic_internal + $logic_switching}]
  puts [format "%-26s %s high %.4f: (1 - %.4f) x (%s clock + %s data) = %s + %s = %s uW" $group $port $duty $duty \
    [uw $clock_cost($group)] [uw $data] [uw [expr {(1.0 - $duty) * $clock_cost($group)}]] \
    [uw [expr {(1.0 - $duty) * $data}]] [uw [expr {(1.0 - $duty) * ($clock_cost($group) + $data)}]]]
}
