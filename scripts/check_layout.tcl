foreach {name value} {FLOW_DIR flow BUILD_DIR build THREADS 4 SDC_FILES constraints/func.sdc} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

# REPORT
# Lines are written as they come, so that a crash leaves a report without
# its summary line.
set failures 0
set passes 0
set notes 0
set report_channel ""
if {[info exists ::env(CHECK_LAYOUT_REPORT)] && $::env(CHECK_LAYOUT_REPORT) ne ""} {
  set report_channel [open $::env(CHECK_LAYOUT_REPORT) w]
}

proc say {line} {
  global report_channel
  puts $line
  if {$report_channel ne ""} {
    puts $report_channel $line
    flush $report_channel
  }
}

proc verdict {ok item figure limit} {
  global failures passes
  if {$ok} {
    incr passes
    say "PASS $item: $figure"
  } else {
    incr failures
    say "FAIL $item: $figure ($limit)"
  }
}

proc note {item figure} {
  global notes
  incr notes
  say "INFO $item: $figure"
}

proc finish {} {
  global failures passes notes report_channel
  say "layout check: $passes passed, $failures failed, $notes for information"
  if {$report_channel ne ""} {
    close $report_channel
  }
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETUP
set database [setting CHECK_LAYOUT_DB ""]
set sites_file [setting CHECK_LAYOUT_SITES build/slice_sites.tsv]
set stage [setting CHECK_LAYOUT_STAGE ""]
set spef_file [setting CHECK_LAYOUT_SPEF ""]
set stages {placed cts routed eco final}
set setup_errors {}
if {$database eq "" || ![file readable $database]} {
  lappend setup_errors "database '$database' is not readable"
}
if {![file readable $sites_file]} {
  lappend setup_errors "site file '$sites_file' is not readable"
}
if {[lsearch -exact $stages $stage] < 0} {
  lappend setup_errors "stage '$stage' is none of $stages"
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  lappend setup_errors "SPEF '$spef_file' is not readable"
}
if {[llength $setup_errors] > 0} {
  verdict 0 setup [join $setup_errors {, }] "readable inputs and a known stage"
  finish
}
set tree_built [expr {$stage ne "placed"}]

source $::env(FLOW_DIR)/common.tcl

# The flow's procs call flow_fail, which exits. Here it raises an error, so
# that the item is reported as failed and the other items still run.
proc flow_fail {message} {
  error $message
}

read_platform
read_corners
read_db $database
set_cell_rules
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set ::clock_tree_built $tree_built
if {[catch {read_constraints} message]} {
  verdict 0 constraints $message "func.sdc reads without a warning"
} else {
  verdict 1 constraints "$::env(SDC_FILES) read without a warning, clock_tree_built $tree_built" ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {} / .} $name]
}

proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ", e.g. [join [lrange $items 0 2] {; }]"
}

# SLICE SITES
# Every row of the site file names a register, the lower-left corner of its
# bbox as placed, and the stripe and band that the slice placement gave it.
set site_rows {}
set bad_lines {}
set file [open $sites_file]
set header [gets $file]
if {[split $header "\t"] ne {instance x_um y_um orient stripe band}} {
  lappend bad_lines "header '$header'"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  lassign $fields name x y orient stripe band
  if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
    lappend bad_lines "line $line_number '$line'"
    continue
  }
  lappend site_rows [list $name $x $y $stripe $band]
}
close $file
verdict [expr {[llength $bad_lines] == 0 && [llength $site_rows] > 0}] slice/site_file \
  "[llength $site_rows] sites read from $sites_file, [llength $bad_lines] lines not parsed[sample $bad_lines]" \
  "every line parsed"

# Layer outputs are indexed by the symbol position they are centred on:
# g_l1_pos[N] is position N-2, g_l2_pos[N] is N-1 and g_out_pos[N] is N.
proc datapath_layer {name} {
  if {![regexp {_q(\[\d+\])*_reg$} $name]} {
    return ""
  }
  foreach {pattern layer offset} {{g_l1_pos\[(\d+)\]} l1 -2 {g_l2_pos\[(\d+)\]} l2 -1 {g_out_pos\[(\d+)\]} out 0} {
    if {[regexp $pattern $name -> index]} {
      return [list $layer [expr {$index + $offset}]]
    }
  }
  return ""
}

proc expected_place {name} {
  global active_parameter_pattern
  set name [plain $name]
  set datapath [datapath_layer $name]
  if {$datapath ne ""} {
    lassign $datapath layer position
    return [list [expr {min(7, max(0, $position))}] $layer]
  }
  if {[regexp {^u_feedthrough\.ft_(stage|valid)([12])_q(\[\d+\])?_reg$} $name -> - stage]} {
    return [list - feedthrough$stage]
  }
  if {[string match $active_parameter_pattern $name]} {
    return [list 2-5 *_parameters]
  }
  return ""
}

# STRIPE AND BAND OF EACH SITE
set misassigned {}
set layer_stripes [dict create]
foreach row $site_rows {
  lassign $row name x y stripe band
  set expected [expected_place $name]
  if {$expected eq ""} {
    lappend misassigned "$name is no slice register"
    continue
  }
  lassign $expected want_stripe want_band
  if {$stripe ne $want_stripe || ![string match $want_band $band] ||
      ([string match *_parameters $want_band] && [lsearch {l1_parameters l2_parameters out_parameters} $band] < 0)} {
    lappend misassigned "$name in stripe $stripe band $band, expected $want_stripe $want_band"
  }
  if {[lsearch {l1 l2 out} $band] >= 0} {
    dict incr layer_stripes "$band $stripe"
  }
}
set empty {}
foreach layer {l1 l2 out} {
  for {set stripe 0} {$stripe < 8} {incr stripe} {
    if {![dict exists $layer_stripes "$layer $stripe"]} {
      lappend empty "$layer in stripe $stripe"
    }
  }
}
verdict [expr {[llength $misassigned] == 0 && [llength $empty] == 0}] slice/stripes \
  "[llength $misassigned] sites in the wrong stripe or band[sample $misassigned], [llength $empty] empty layer bands[sample $empty]" \
  "stripe from the symbol position, one stripe per position with every layer"

# ORDER OF THE SITES
# West to east by symbol position within each layer, bands from north to
# south within each stripe, and bits of one register in row order (rows from
# north to south, west to east within a row).
set extent [dict create]
proc widen {key x y} {
  global extent
  if {![dict exists $extent $key]} {
    dict set extent $key [list $x $y $x $y]
    return
  }
  lassign [dict get $extent $key] x0 y0 x1 y1
  dict set extent $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set vectors [dict create]
foreach row $site_rows {
  lassign $row name x y stripe band
  widen "$band $stripe" $x $y
  if {[lsearch {l1 l2 out} $band] >= 0} {
    widen "datapath" $x $y
    if {[regexp {^(.*?)((\[\d+\])*)_reg$} [plain $name] -> base bits]} {
      dict lappend vectors "$base $stripe $band" [list [regexp -all -inline {\d+} $bits] $x $y $name]
    }
  }
}
proc box {key index} {
  global extent
  if {![dict exists $extent $key]} {
    return ""
  }
  return [lindex [dict get $extent $key] $index]
}

set disorder {}
foreach layer {l1 l2 out} {
  for {set stripe 0} {$stripe < 7} {incr stripe} {
    set west [box "$layer $stripe" 2]
    set east [box "$layer [expr {$stripe + 1}]" 0]
    if {$west ne "" && $east ne "" && $west >= $east} {
      lappend disorder "$layer stripe $stripe reaches x $west, stripe [expr {$stripe + 1}] starts at $east"
    }
  }
}
verdict [expr {[llength $disorder] == 0 && [llength $empty] == 0}] slice/west_to_east \
  "[llength $disorder] stripe pairs out of position order[sample $disorder]" "stripes 0 to 7 west to east in every layer"

set stacking {}
for {set stripe 0} {$stripe < 8} {incr stripe} {
  foreach {upper lower} {l1 l2 l2 out} {
    set bottom [box "$upper $stripe" 1]
    set top [box "$lower $stripe" 3]
    if {$bottom ne "" && $top ne "" && $bottom <= $top} {
      lappend stacking "stripe $stripe $upper down to y $bottom, $lower up to $top"
    }
  }
}
set north [box "feedthrough1 -" 1]
set south [box "feedthrough2 -" 3]
if {$north eq "" || $south eq "" || $north <= [box datapath 3] || $south >= [box datapath 1]} {
  lappend stacking "feedthrough stages at y $north and $south, datapath [box datapath 1] to [box datapath 3]"
}
# Each layer's active parameters sit in the rows of that layer's band.
foreach layer {l1 l2 out} {
  set low [box "${layer}_parameters 2-5" 1]
  set high [box "${layer}_parameters 2-5" 3]
  set floor {}
  set ceiling {}
  for {set stripe 2} {$stripe <= 5} {incr stripe} {
    lappend floor [box "$layer $stripe" 1]
    lappend ceiling [box "$layer $stripe" 3]
  }
  if {$low eq "" || "" in $floor || $low < [tcl::mathfunc::max {*}$floor] || $high > [tcl::mathfunc::min {*}$ceiling]} {
    lappend stacking "$layer parameters at y $low to $high, outside the $layer band"
  }
}
verdict [expr {[llength $stacking] == 0}] slice/bands \
  "[llength $stacking] bands out of north-to-south order[sample $stacking]" \
  "feedthrough 1, layer 1, layer 2, output, feedthrough 2 from north to south"

set unordered {}
set pairs 0
dict for {key bits} $vectors {
  set bits [lsort -command {apply {{a b} {
    foreach i [lindex $a 0] j [lindex $b 0] {
      if {$i != $j} {
        return [expr {$i < $j ? -1 : 1}]
      }
    }
    return 0
  }}} $bits]
  foreach previous [lrange $bits 0 end-1] next [lrange $bits 1 end] {
    incr pairs
    lassign $previous - x0 y0 name0
    lassign $next - x1 y1 name1
    if {$y1 > $y0 + 1e-3 || (abs($y1 - $y0) <= 1e-3 && $x1 <= $x0)} {
      lappend unordered "$name1 before $name0"
    }
  }
}
verdict [expr {[llength $unordered] == 0 && $pairs > 0}] slice/bit_order \
  "[llength $unordered] of $pairs neighbouring bits out of row order[sample $unordered]" "bits in order within each stripe"

# SITES IN THE DATABASE
# An instance that is not found by its name is looked up once more with the
# escapes and hierarchy separators removed, which a netlist round trip can
# change. Such a register counts as renamed and is still measured.
set spellings {}
proc find_register {name} {
  global block spellings
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [list $inst 0]
  }
  if {[llength $spellings] == 0} {
    set spellings [dict create]
    foreach candidate [$block getInsts] {
      dict lappend spellings [plain [$candidate getName]] $candidate
    }
  }
  set key [plain $name]
  if {[dict exists $spellings $key] && [llength [dict get $spellings $key]] == 1} {
    return [list [dict get $spellings $key] 1]
  }
  return [list NULL 0]
}

set missing {}
set renamed {}
set unplaced {}
set moved {}
set worst 0.0
set worst_name ""
set listed [dict create]
foreach row $site_rows {
  lassign $row name x y
  lassign [find_register $name] inst other_spelling
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  dict set listed [plain [$inst getName]] 1
  if {$other_spelling} {
    lappend renamed "$name as [$inst getName]"
  }
  if {![$inst isPlaced] || ![[$inst getMaster] isSequential]} {
    lappend unplaced "[$inst getName] ([[$inst getMaster] getName], [$inst getPlacementStatus])"
    continue
  }
  set bbox [$inst getBBox]
  set distance [expr {hypot([um [$bbox xMin]] - $x, [um [$bbox yMin]] - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > 1.0} {
    lappend moved [format "%s %.2f um" $name $distance]
  }
}
verdict [expr {[llength $missing] == 0 && [llength $unplaced] == 0}] slice/registers \
  "[expr {[llength $site_rows] - [llength $missing]}] of [llength $site_rows] found, [llength $missing] missing[sample $missing], [llength $unplaced] unplaced or not a register[sample $unplaced]" \
  "every listed register placed in the database"
if {[llength $renamed] > 0} {
  note slice/renamed "[llength $renamed] registers found under another spelling[sample $renamed]"
}
set largest [format "largest %.3f um" $worst]
if {$worst_name ne ""} {
  append largest " ($worst_name)"
}
verdict [expr {[llength $moved] == 0 && [llength $missing] == 0}] slice/sites \
  [format "%d of %d registers more than 1 um from their sites, %d not measured, %s%s" [llength $moved] \
    [llength $site_rows] [llength $missing] $largest [sample $moved]] \
  "every register within 1 um of its site"

# A datapath or feedthrough register that the site file does not list, such
# as a clone made by repair, would escape the check above.
set unlisted {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set expected [expected_place $name]
  if {$expected eq "" || [lindex $expected 0] eq "2-5" || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {![dict exists $listed $name]} {
    lappend unlisted [$inst getName]
  }
}
verdict [expr {[llength $unlisted] == 0}] slice/coverage \
  "[llength $unlisted] layer, output or feedthrough registers without a site[sample $unlisted]" "every such register has a site"

# FEEDTHROUGH
# Each port is followed through buffers and inverters to the next register
# D pins, ports or other logic. SI and SE pins, lockup latches and scan_out
# ports belong to the scan chains and are left aside. Only the valid bit may
# pass one gate per stage, whose other inputs come from the core reset alone.
set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {[dict exists $cell_kinds $name]} {
    return [dict get $cell_kinds $name]
  }
  set kind logic
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
  }
  dict set cell_kinds $name $kind
  return $kind
}

proc signal_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Returns {kind object inverted} for every end reached from net, where kind
# is register, scan, port or logic.
proc ends_from {net inverted {depth 0}} {
  global lockup_cell
  if {$depth > 50} {
    return [list [list logic "buffer chain deeper than 50" $inverted]]
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set kind [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}]
    lappend ends [list $kind [$bterm getName] $inverted]
  }
  foreach iterm [signal_sinks $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind [$inst getMaster]]
    set outputs [output_iterm $inst]
    if {$kind eq "register" && [[$inst getMaster] getName] eq $lockup_cell} {
      set through [ends_from [[lindex $outputs 0] getNet] $inverted [expr {$depth + 1}]]
      set chain_only [expr {[llength $through] > 0}]
      foreach end $through {
        if {[lindex $end 0] ne "scan"} {
          set chain_only 0
        }
      }
      lappend ends [list [expr {$chain_only ? "scan" : "logic"}] $iterm $inverted]
    } elseif {$kind eq "register" && $pin in {SI SE}} {
      lappend ends [list scan $iterm $inverted]
    } elseif {$kind eq "register" && $pin eq "D"} {
      lappend ends [list register $iterm $inverted]
    } elseif {$kind in {buffer inverter} && [llength $outputs] == 1} {
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL"} {
        lappend ends [list logic $iterm $inverted]
        continue
      }
      set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      lappend ends {*}[ends_from $next $flip [expr {$depth + 1}]]
    } else {
      lappend ends [list logic $iterm $inverted]
    }
  }
  return $ends
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock pin must reach the clk port through buffers and inverters only,
# since the stages are plain registers without an enable.
proc clocked_by_clk {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk"}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [cell_kind [$driver getMaster]] ni {buffer inverter}} {
      return 0
    }
    set inputs [signal_sinks_of_inst $driver]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc signal_sinks_of_inst {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Evaluates a Liberty function such as "!A*!B" or "(A1*A2)+B" for a set of
# pin values, and returns "" where the string is not understood.
proc evaluate {function values} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\s+|.} $function] {
    if {[dict exists $values $token]} {
      append expression [dict get $values $token]
    } elseif {$token in {! ( ) ^}} {
      append expression $token
    } elseif {$token eq "*"} {
      append expression " && "
    } elseif {$token eq "+"} {
      append expression " || "
    } elseif {[string is space $token]} {
      continue
    } else {
      return ""
    }
  }
  if {[catch {expr "($expression) ? 1 : 0"} result]} {
    return ""
  }
  return $result
}

# A reset gate passes the data input, inverted or not, for some value of its
# other inputs, and those inputs start only at the core reset synchronizer
# (or at rst_n and test_mode, which feed it).
proc reset_gate {iterm} {
  set inst [$iterm getInst]
  set outputs [output_iterm $inst]
  if {[llength $outputs] != 1} {
    return [list 0 "[$inst getName] has [llength $outputs] outputs"]
  }
  set master [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return [list 0 "$master has no Liberty view"]
  }
  set port [$cell find_liberty_port [[[lindex $outputs 0] getMTerm] getName]]
  set function [$port function]
  set data [[$iterm getMTerm] getName]
  set others {}
  foreach input [signal_sinks_of_inst $inst] {
    if {$input eq $iterm} {
      continue
    }
    set name [[$input getMTerm] getName]
    lappend others $name
    set pin [get_pins [pin_name $input]]
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set start_name [get_full_name $start]
      if {[regexp {^u_core_reset_sync\.} $start_name] || $start_name in {rst_n test_mode}} {
        continue
      }
      return [list 0 "[$inst getName]/$name depends on $start_name"]
    }
  }
  set senses {}
  set count [llength $others]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $others $bit] [expr {($code >> $bit) & 1}]
    }
    dict set values $data 0
    set low [evaluate $function $values]
    dict set values $data 1
    set high [evaluate $function $values]
    if {$low eq "" || $high eq ""} {
      return [list 0 "$master function '$function' not understood"]
    }
    if {$low != $high} {
      lappend senses [expr {$high ? 0 : 1}]
    }
  }
  set senses [lsort -unique $senses]
  if {[llength $senses] != 1} {
    return [list 0 "[$inst getName] ($master) is no reset gate for $data"]
  }
  return [list 1 [lindex $senses 0] [lindex $outputs 0]]
}

proc trace_feedthrough {in_port out_port valid} {
  global block
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "$in_port is missing or unconnected"
  }
  set net [$bterm getNet]
  set inverted 0
  set stages 0
  set gates 0
  for {set step 0} {$step < 8} {incr step} {
    set functional {}
    foreach end [ends_from $net $inverted] {
      if {[lindex $end 0] ne "scan"} {
        lappend functional $end
      }
    }
    if {[llength $functional] != 1} {
      set names [lmap end $functional {expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [pin_name [lindex $end 1]]}}]
      return "$in_port fans out to [llength $functional] ends at stage $stages ([join [lrange $names 0 3] {, }])"
    }
    lassign [lindex $functional 0] kind object inverted
    if {$kind eq "port"} {
      if {$object ne $out_port} {
        return "$in_port reaches $object"
      }
      if {$stages != 2} {
        return "$in_port reaches $out_port with a stage count of $stages"
      }
      if {$inverted} {
        return "$in_port reaches $out_port inverted"
      }
      return ""
    }
    if {$kind eq "register"} {
      set inst [$object getInst]
      incr stages
      if {![clocked_by_clk $inst]} {
        return "[$inst getName] is not clocked from clk through buffers alone"
      }
      set outputs [output_iterm $inst]
      set output [lindex $outputs 0]
      if {[llength $outputs] != 1 || [[$output getMTerm] getName] ni {Q QN}} {
        return "[$inst getName] has no single Q or QN output"
      }
      if {[[$output getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      set net [$output getNet]
      set gates 0
    } elseif {$kind eq "logic" && $valid && $gates == 0} {
      set gate [reset_gate $object]
      if {![lindex $gate 0]} {
        return "$in_port: [lindex $gate 1]"
      }
      incr gates
      set inverted [expr {$inverted ^ [lindex $gate 1]}]
      set net [[lindex $gate 2] getNet]
    } else {
      return "$in_port meets logic at [pin_name $object] at stage $stages"
    }
    if {$net eq "NULL"} {
      return "$in_port ends at an unconnected output at stage $stages"
    }
  }
  return "$in_port does not reach $out_port within 8 steps"
}

set broken {}
set bits [list [list ft_in_valid ft_out_valid 1]]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend bits [list "ft_in_data\[$bit\]" "ft_out_data\[$bit\]" 0]
}
foreach entry $bits {
  set problem [trace_feedthrough {*}$entry]
  if {$problem ne ""} {
    lappend broken $problem
  }
}
verdict [expr {[llength $broken] == 0}] feedthrough \
  "[expr {[llength $bits] - [llength $broken]}] of [llength $bits] bits pass exactly two clk register stages through buffers and inverters[sample $broken]" \
  "two plain register stages per bit, valid with reset gates only"

# SLVT SHARE
# Counted as the flow's cell_counts counts: macros and taps are left out. Fill
# and decap (class CORE SPACER) are left out as well, so that filling a
# database cannot lower its share.
set counts [cell_counts]
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
set spacers 0
set spacer_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr spacer_slvt
    }
  }
}
set cells [expr {$cells - $spacers}]
set slvt [expr {$slvt - $spacer_slvt}]
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= 35.0}] slvt_share \
  [format "%d of %d standard cells SLVT (%.2f%%), macros, taps, fill and decap not counted (%d fill and decap)" $slvt $cells $share $spacers] \
  "at most 35%"

# UTILIZATION
# The specification sets 46% for the floorplan only, so the figure is given
# for information.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [macro_insts] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area [dict get $counts area]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set cell_area [expr {$cell_area - [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$core_area <= 0} {
  verdict 0 utilization "no core area" "a core area"
} else {
  note utilization [format "%.2f%% of the %.1f um2 core (%.1f um2 of cells without taps, fill and decap, %.1f um2 of macros), no limit after the floorplan" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area $cell_area $macro_area]
}

# CLOCKS
if {!$tree_built} {
  note clocks "not measured at stage $stage, which has no clock tree"
  finish
}

if {$spef_file ne ""} {
  read_spef $spef_file
  note parasitics "read from $spef_file"
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  set mode [expr {$guided ? "-global_routing" : "-placement"}]
  if {[catch {estimate_parasitics $mode} message]} {
    verdict 0 parasitics "estimate_parasitics $mode: $message" "parasitics for every net"
    finish
  }
  note parasitics "estimated with estimate_parasitics $mode"
}

# Registers of each clock: edge-triggered standard cells, keyed by instance.
# Memory clock pins are measured apart.
set clock_pins [dict create]
set memory_pins [dict create]
foreach clock {clk cfg_clk} {
  dict set clock_pins $clock [dict create]
  dict set memory_pins $clock {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend memory_pins $clock $pin
    } else {
      dict set clock_pins $clock [$inst getName] $pin
    }
  }
}

# Tree size: buffers and inverters driven from the clock port, through
# clock gates.
proc tree_cells {net {depth 0}} {
  set count 0
  if {$depth > 40} {
    return $count
  }
  foreach iterm [signal_sinks $net] {
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$kind in {buffer inverter} || $gate} {
      if {!$gate} {
        incr count
      }
      foreach output [output_iterm $inst] {
        if {[$output getNet] ne "NULL"} {
          incr count [tree_cells [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $count
}

foreach clock {clk cfg_clk} {
  set port [$block findBTerm $clock]
  set size [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? 0 : [tree_cells [$port getNet]]}]
  verdict [expr {$size > 0}] clock/$clock/tree \
    "$size buffers and inverters, [dict size [dict get $clock_pins $clock]] registers, [llength [dict get $memory_pins $clock]] memory clock pins" \
    "a built tree at stage $stage"
}

# Registers on port paths, by the interfaces of the specification.
proc port_registers {inputs outputs} {
  set found [dict create]
  foreach pin [get_fanout -from [get_ports $inputs] -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin lib_pin_name] ni {SI SE}} {
      dict set found [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set found [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return [dict keys $found]
}
set port_groups [dict create \
  clk [list {smp_valid smp_data[*] ctl_commit ctl_capture ft_in_valid ft_in_data[*]} {dec_valid dec_symbol[*] dec_soft[*] ft_out_valid ft_out_data[*]}] \
  cfg_clk [list {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}]]
set port_register_names [dict create]
dict for {clock group} $port_groups {
  dict set port_register_names $clock [port_registers {*}$group]
}

# The late arrival of the rising clock edge at a pin in one corner, in ps,
# from the path tags (index, scene, edge and side, clock, clock edge).
proc late_arrival {pin corner clock} {
  set vertex [lindex [$pin vertices] 0]
  set origin [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop} [$path tag] -> scene name]} {
      continue
    }
    if {$scene ne $corner || $name ne $clock} {
      continue
    }
    set time [expr {[sta::time_sta_ui [$path arrival]] - $origin}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max
foreach corner {slow fast} {
  tee -variable skew_report -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
  foreach clock {clk cfg_clk} {
    set arrivals [dict create]
    set unmeasured {}
    dict for {name pin} [dict get $clock_pins $clock] {
      set time [late_arrival $pin $corner $clock]
      if {$time eq ""} {
        lappend unmeasured $name
      } else {
        dict set arrivals $name $time
      }
    }
    set times [dict values $arrivals]
    if {[llength $unmeasured] > 0 || [llength $times] == 0} {
      verdict 0 clock/$clock/$corner "no propagated arrival at [llength $unmeasured] of [dict size [dict get $clock_pins $clock]] registers[sample $unmeasured]" \
        "every register measured"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note clock/$clock/$corner/insertion [format "min %.1f, max %.1f, mean %.1f ps late arrival at %d registers" $low $high $mean [llength $times]]
    note clock/$clock/$corner/skew [format "%.1f ps between the earliest and latest register" [expr {$high - $low}]]

    set skew ""
    regexp "Clock $clock\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+) setup skew" $skew_report -> skew
    if {$skew eq ""} {
      verdict 0 clock/$clock/$corner/report_clock_skew "no setup skew for $clock in the report" "a figure for every clock"
    } else {
      note clock/$clock/$corner/report_clock_skew "$skew ps setup skew (with uncertainty and CRPR)"
    }

    set offsets {}
    foreach name [dict get $port_register_names $clock] {
      if {[dict exists $arrivals $name]} {
        lappend offsets [expr {abs([dict get $arrivals $name] - $mean)}]
      }
    }
    if {[llength $offsets] > 0} {
      note clock/$clock/$corner/port_registers [format "%d registers, at most %.1f ps from the mean" \
        [llength $offsets] [tcl::mathfunc::max {*}$offsets]]
    } else {
      verdict 0 clock/$clock/$corner/port_registers "no register found on the port paths" "the port registers measured"
    }

    set memory_times {}
    set pins [dict get $memory_pins $clock]
    foreach pin $pins {
      set time [late_arrival $pin $corner $clock]
      if {$time ne ""} {
        lappend memory_times $time
      }
    }
    if {[llength $memory_times] < [llength $pins]} {
      verdict 0 clock/$clock/$corner/memories "no propagated arrival at [expr {[llength $pins] - [llength $memory_times]}] of [llength $pins] memory clock pins" \
        "every memory clock pin measured"
    } elseif {[llength $pins] > 0} {
      note clock/$clock/$corner/memories [format "%.1f to %.1f ps at %d memory clock pins" \
        [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] [llength $pins]]
    }
  }
}

finish
