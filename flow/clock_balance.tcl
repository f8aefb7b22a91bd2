# GATE SUBTREE BALANCE
# Each gate subtree is brought to the mean latency of the others. Port
# subtrees are held 20 ps early at SS, because sign-off counts their hold
# from the mean arrival.
set block [ord::get_db_block]
set ::balance_dbu [$block getDbUnitsPerMicron]
set ::balance_cell BUFx4_ASAP7_75t_L

proc balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the buffers and gates above a pin, nearest first
proc balance_chain { iterm } {
  set chain {}
  while { [$iterm getNet] != "NULL" } {
    set driver [balance_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend chain [$inst findITerm CLK]
      break
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      break
    }
    lappend chain $iterm
  }
  return $chain
}

# SUBTREE ENTRIES
# A gate's entry is its clock pin. The ungated registers enter through the
# highest buffers of their own branch, the ones that feed no gate.
set ::feeds_gate {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    foreach iterm [balance_chain [$inst findITerm CLK]] {
      dict set ::feeds_gate $iterm 1
    }
  }
}

proc balance_entry { clock_iterm } {
  set entry NULL
  foreach iterm [balance_chain $clock_iterm] {
    if { [dict exists $::feeds_gate $iterm] } {
      break
    }
    set entry $iterm
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      break
    }
  }
  return $entry
}

# PORT REGISTERS
set data_inputs {}
foreach port [all_inputs] {
  if { ![sta::is_clock_src [sta::get_port_pin $port]]
       && ![regexp {^(scan_|rst_n$|ctrl_rst_n$)} [get_full_name $port]] } {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

proc balance_measure { } {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $::balance_entries $iterm] } {
      continue
    }
    set entry [dict get $::balance_entries $iterm]
    dict lappend found $entry [list [expr { 1e12 * [dict get $corners fast] }] [expr { 1e12 * [dict get $corners slow] }]]
  }
  set means {}
  dict for {entry rows} $found {
    set fast 0.0
    set slow 0.0
    foreach row $rows {
      set fast [expr { $fast + [lindex $row 0] }]
      set slow [expr { $slow + [lindex $row 1] }]
    }
    set count [llength $rows]
    dict set means $entry [list [expr { $fast / $count }] [expr { $slow / $count }] $count]
  }
  return $means
}

set ::balance_entries {}
set port_count {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set entry [balance_entry $iterm]
  if { $entry == "NULL" } {
    continue
  }
  dict set ::balance_entries $iterm $entry
  if { [dict exists $port_registers [get_full_name [$pin instance]]] } {
    dict incr port_count $entry
  }
}
set means [balance_measure]
set ::port_entries {}
dict for {entry row} $means {
  if { [dict exists $port_count $entry] && 2 * [dict get $port_count $entry] > [lindex $row 2] } {
    dict set ::port_entries $entry 1
  }
}
set rule_entries $::port_entries

# Subtrees that capture mainly from the port registers follow them, so that
# the offset does not move on to their own hold.
set port_launch {}
dict for {iterm entry} $::balance_entries {
  if { [dict exists $::port_entries $entry] } {
    lappend port_launch {*}[get_pins -quiet "[[$iterm getInst] getName]/Q*"]
  }
}
set follow_regs {}
foreach pin [get_fanout -from $port_launch -flat -endpoints_only] {
  set data_iterm [sta::sta_to_db_pin $pin]
  if { $data_iterm == "NULL" || $data_iterm == "" } {
    continue
  }
  set inst [$data_iterm getInst]
  set clock_iterm NULL
  foreach candidate [$inst getITerms] {
    if { [dict exists $::balance_entries $candidate] } {
      set clock_iterm $candidate
    }
  }
  if { $clock_iterm != "NULL" } {
    dict set follow_regs [dict get $::balance_entries $clock_iterm] [$inst getName] 1
  }
}
set followers 0
dict for {entry regs} $follow_regs {
  if { ![dict exists $::port_entries $entry] && 2 * [dict size $regs] > [lindex [dict get $means $entry] 2] } {
    dict set ::port_entries $entry 1
    incr followers
  }
}
puts "subtrees that follow the port subtrees: $followers"

proc balance_report { label means } {
  foreach column {0 1} corner {FF SS} {
    set sum 0.0
    set total 0
    set values {}
    dict for {entry row} $means {
      set sum [expr { $sum + [lindex $row $column] * [lindex $row 2] }]
      incr total [lindex $row 2]
      lappend values [lindex $row $column]
    }
    puts [format "subtrees %s at %s: %d, mean %.1f ps, %.1f to %.1f ps" $label $corner [dict size $means] \
      [expr { $sum / $total }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
balance_report "as built" $means

# Port subtrees follow the mean as it stands, the others the target. The
# hold of the port subtrees binds at FF, but the skew limit at SS, so only SS
# counts for them.
proc balance_goal { entry } {
  if { [dict exists $::port_entries $entry] } {
    return [list NaN [expr { $::mean_slow - $::port_offset_slow }]]
  }
  return [list $::target_fast $::target_slow]
}

proc balance_mean { means } {
  set weight 0
  set ::mean_fast 0.0
  set ::mean_slow 0.0
  dict for {entry row} $means {
    lassign $row fast slow count
    set ::mean_fast [expr { $::mean_fast + $fast * $count }]
    set ::mean_slow [expr { $::mean_slow + $slow * $count }]
    incr weight $count
  }
  set ::mean_fast [expr { $::mean_fast / $weight }]
  set ::mean_slow [expr { $::mean_slow / $weight }]
}

# TARGET
set ::port_offset_slow 20.0

# Mean of the other subtrees as built
set weight 0
set ::target_fast 0.0
set ::target_slow 0.0
dict for {entry row} $means {
  lassign $row fast slow count
  if { ![dict exists $::port_entries $entry] } {
    set ::target_fast [expr { $::target_fast + $fast * $count }]
    set ::target_slow [expr { $::target_slow + $slow * $count }]
    incr weight $count
  }
}
set ::target_fast [expr { $::target_fast / $weight }]
set ::target_slow [expr { $::target_slow / $weight }]
set ::mean_fast $::target_fast
set ::mean_slow $::target_slow
puts [format "subtree target %.1f ps at FF, %.1f ps at SS; %d port subtrees %.1f ps earlier at SS" \
  $::target_fast $::target_slow [dict size $::port_entries] $::port_offset_slow]

set ::balance_index 0
proc balance_insert { entry count cell } {
  set pin [get_pins "[[$entry getInst] getName]/[[$entry getMTerm] getName]"]
  lassign [[$entry getInst] getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr { $x / double($::balance_dbu) }] [expr { $y / double($::balance_dbu) }]] \
      -buffer_name clock_balance_$::balance_index -net_name clock_balance_net_$::balance_index
    incr ::balance_index
  }
}

# LATE SUBTREES
# A late subtree is hung again above enough of the delay buffers that the
# tree builder shared at its branch points. The first guess of a step is one
# BUFx4 delay.
set step_fast 13.4
set step_slow 23.1
set hung {}
dict for {entry row} $means {
  lassign $row fast slow
  lassign [balance_goal $entry] goal_fast goal_slow
  if { [dict exists $::port_entries $entry] } {
    set excess [expr { ($slow - $goal_slow) / $step_slow }]
  } else {
    set excess [expr { 0.5 * (($fast - $goal_fast) / $step_fast + ($slow - $goal_slow) / $step_slow) }]
  }
  if { $excess < 0.5 } {
    continue
  }
  set needed [expr { int(ceil($excess - 0.5)) + 1 }]
  set top NULL
  set seen 0
  foreach iterm [balance_chain $entry] {
    if { [regexp {(^|/)delaybuf_[0-9]+_clk$} [[$iterm getInst] getName]] } {
      set top $iterm
      incr seen
      if { $seen >= $needed } {
        break
      }
    }
  }
  if { $top == "NULL" } {
    continue
  }
  set branch [$top getNet]
  $entry disconnect
  $entry connect $branch
  lappend hung [list $entry [[balance_driver $branch] getInst] $::balance_cell]
}

# Each moved entry gets a buffer of its own at the branch, which drives its
# wire, so that the branch keeps its load.
proc balance_hang { hung } {
  estimate_parasitics -placement
  foreach row $hung {
    lassign $row entry driver cell
    lassign [$driver getLocation] x y
    insert_buffer -load_pins [get_pins "[[$entry getInst] getName]/[[$entry getMTerm] getName]"] -buffer_cell $cell \
      -location [list [expr { $x / double($::balance_dbu) }] [expr { $y / double($::balance_dbu) }]] \
      -buffer_name clock_balance_$::balance_index -net_name clock_balance_net_$::balance_index
    incr ::balance_index
  }
}
balance_hang $hung
set moved [llength $hung]

# DELAY BUFFERS LEFT WITH NO LOAD
set unused 1
set removed 0
while { $unused } {
  set unused 0
  foreach inst [$block getInsts] {
    if { ![regexp {(^|/)delaybuf_[0-9]+_clk$} [$inst getName]] } {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if { $output_net != "NULL" && [llength [$output_net getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $output_net != "NULL" } {
      odb::dbNet_destroy $output_net
    }
    incr removed
    set unused 1
  }
}
estimate_parasitics -placement
set means [balance_measure]
puts "late subtrees hung above the delay buffers: $moved, delay buffers left unused and removed: $removed"
balance_report "late ones moved" $means

# EARLY SUBTREES
# Two passes, the first with a guess of one buffer's delay and the second
# with the delay the first one measured
for { set pass 1 } { $pass <= 2 } { incr pass } {
  balance_mean $means
  set inserted {}
  dict for {entry row} $means {
    lassign $row fast slow
    lassign [balance_goal $entry] goal_fast goal_slow
    if { [dict exists $::port_entries $entry] } {
      set count [expr { round(($goal_slow - $slow) / $step_slow) }]
    } else {
      set count [expr { round(0.5 * (($goal_fast - $fast) / $step_fast + ($goal_slow - $slow) / $step_slow)) }]
    }
    if { $count > 0 } {
      balance_insert $entry $count $::balance_cell
      dict set inserted $entry $count
    }
  }
  estimate_parasitics -placement
  set before $means
  set means [balance_measure]
  set moved_fast 0.0
  set moved_slow 0.0
  set buffers 0
  dict for {entry count} $inserted {
    set moved_fast [expr { $moved_fast + [lindex [dict get $means $entry] 0] - [lindex [dict get $before $entry] 0] }]
    set moved_slow [expr { $moved_slow + [lindex [dict get $means $entry] 1] - [lindex [dict get $before $entry] 1] }]
    incr buffers $count
  }
  if { $buffers > 0 } {
    set step_fast [expr { $moved_fast / $buffers }]
    set step_slow [expr { $moved_slow / $buffers }]
  }
  puts [format "subtree balance pass %d: %d buffers at %d entries, one buffer %.1f ps at FF and %.1f ps at SS" \
    $pass $buffers [dict size $inserted] $step_fast $step_slow]
}
balance_report balanced $means

# PORT-REGISTER SKEW LIMIT
# The limit is 32 ps at SS rather than sign-off's 47 ps, because routing
# moves the port registers further ahead of the mean. A buffer step of 24 ps
# is coarser than that, so the buffer that a port gate drives is made
# smaller, one size at a time, while its earliest register is over the limit.
set ::port_rule_slow 32.0

set sizes {BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set resized 0
for { set step 0 } { $step < 8 } { incr step } {
  set earliest {}
  set sum 0.0
  set total 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set slow [expr { 1e12 * [dict get $corners slow] }]
    set sum [expr { $sum + $slow }]
    incr total
    set iterm [sta::sta_to_db_pin $pin]
    if { [dict exists $::balance_entries $iterm] } {
      set entry [dict get $::balance_entries $iterm]
      if { [dict exists $rule_entries $entry] && (![dict exists $earliest $entry] || $slow < [dict get $earliest $entry]) } {
        dict set earliest $entry $slow
      }
    }
  }
  set mean [expr { $sum / $total }]
  set changed 0
  dict for {entry time} $earliest {
    if { $mean - $time <= $::port_rule_slow || ![string match ICG* [[[$entry getInst] getMaster] getName]] } {
      continue
    }
    foreach load [[[[$entry getInst] findITerm GCLK] getNet] getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size] } {
        continue
      }
      set index [lsearch $sizes $size]
      if { $index >= 0 && $index < [llength $sizes] - 1 } {
        $inst swapMaster [[ord::get_db] findMaster "[lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_L"]
        incr resized
        set changed 1
      }
    }
    puts [format "port subtree %s: earliest register %.1f ps ahead of the mean at SS" \
      [[$entry getInst] getName] [expr { $mean - $time }]]
  }
  if { !$changed } {
    break
  }
  estimate_parasitics -placement
}
puts "port rule: $resized buffer size steps"
