# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# Sourced by flow/final_report.tcl before the final database is written.
# The flavours of a cell have the same LEF but for the implant layers of
# their obstructions, so pins, wires and placement stay as routed.
#
# Hold misses that the ECO round leaves are mended without new cells or
# wires. The register that launches a missing path takes the next slower
# threshold-voltage flavour of its cell (SL, then L, then R); where that
# swap is refused, the register that captures it tries its other flavours,
# since their hold requirements differ. A swap stands only if the mended
# endpoint's hold slack at the fast corner rises, the slow corner's setup
# slack stays above hold_vt_setup (30 ps) at every pin of the register, the
# hold slack at its other pins stays above hold_vt_margin (3 ps) or where it
# was, and no load of its outputs reads more slew than data_slew_limit
# (flow/data_slew.tcl). The slower flavours drive less: an R register's
# output transition is about 23% longer than an L one's in the SS Liberty.
#
# The wires are those of the last ECO extraction (5_2_eco_N.spef), which the
# fill stage does not change. The constraints are those that the design was
# loaded with.
#
# The flow sources this file from inside a procedure, so a variable set at
# its top level is local to that procedure's frame. Every variable that a
# procedure here or in flow/data_slew.tcl reads or sets is named as a global
# (::name) wherever it appears (make check-tcl-scope).

source $::env(SVM_ROOT)/flow/data_slew.tcl

set ::hold_vt_margin 3.0
set ::hold_vt_setup 30.0

proc hold_vt_spef {} {
  set best -1
  set found ""
  foreach path [glob -nocomplain $::env(RESULTS_DIR)/5_2_eco_*.spef] {
    if { [regexp {5_2_eco_([0-9]+)\.spef$} $path -> round] && $round > $best } {
      set best $round
      set found $path
    }
  }
  if { $found == "" } {
    error "hold_vt: no extracted wires (5_2_eco_N.spef) in $::env(RESULTS_DIR)"
  }
  return $found
}

# Worst slack of a corner in ps, read from its worst path, since the timer's
# running worst slack is not brought up to date after a swap.
proc hold_vt_worst { side scene } {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Worst slack at a cell's pins on one side, in ps, leaving out the pin named
# by skip. Properties come in the session's units.
proc hold_vt_pin_slack { inst side { skip "" } } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $name == $skip } {
      continue
    }
    set worst [expr { min($worst, [hold_vt_slack $name $side]) }]
  }
  return $worst
}

proc hold_vt_slack { pin_name side } {
  set slack [get_property [get_pins $pin_name] [expr { $side == "max" ? "slack_max" : "slack_min" }]]
  if { ![string is double -strict $slack] } {
    return 1e9
  }
  return $slack
}

proc hold_vt_slower { master_name } {
  foreach {from to} {_SL _L _L _R} {
    if { [regexp "^(.*)_ASAP7_75t${from}\$" $master_name -> base] } {
      return ${base}_ASAP7_75t${to}
    }
  }
  return ""
}

# The other flavours of a cell, slower first.
proc hold_vt_others { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour] } {
    return {}
  }
  set others {}
  foreach to {R L SL} {
    if { $to != $flavour } {
      lappend others ${base}_ASAP7_75t_${to}
    }
  }
  return $others
}

# One swap for the hold miss at endpoint. It stands if it passes every test
# in the heading; otherwise the cell is put back. Returns the line to print
# and whether the swap stands.
proc hold_vt_try { inst new_name endpoint } {
  set old [$inst getMaster]
  set new [$::hold_vt_db findMaster $new_name]
  if { $new == "NULL" } {
    return [list 0 "hold_vt: [$inst getName] ([$old getName]) has no cell $new_name"]
  }
  set hold_before [hold_vt_slack $endpoint min]
  set others_before [hold_vt_pin_slack $inst min $endpoint]
  $inst swapMaster $new
  set setup_after [hold_vt_pin_slack $inst max]
  set hold_after [hold_vt_slack $endpoint min]
  set others_after [hold_vt_pin_slack $inst min $endpoint]
  set slew_after [data_slew_loads $inst]
  set figures [format "setup at its pins %.1f ps, hold at %s %.1f to %.1f ps, hold at its other pins %.1f to %.1f ps, slew at its loads %.1f ps" \
    $setup_after $endpoint $hold_before $hold_after $others_before $others_after $slew_after]
  if { $setup_after < $::hold_vt_setup || $hold_after <= $hold_before
       || $others_after < min($others_before, $::hold_vt_margin) || $slew_after > $::data_slew_limit } {
    $inst swapMaster $old
    return [list 0 "hold_vt: [$inst getName] kept as [$old getName] (as $new_name: $figures)"]
  }
  return [list 1 "hold_vt: [$inst getName] [$old getName] to $new_name, $figures"]
}

set hold_vt_spef_file [hold_vt_spef]
foreach scene [sta::scenes] {
  read_spef -corner $scene $hold_vt_spef_file
}
set_propagated_clock [all_clocks]

set hold_vt_scenes [sta::scenes]
if { [lsearch $hold_vt_scenes slow] < 0 || [lsearch $hold_vt_scenes fast] < 0 } {
  error "hold_vt: the slow and fast corners must both be loaded (found $hold_vt_scenes)"
}
set data_slew_over [data_slew_pins $::data_slew_limit]
puts [format "hold_vt: before, setup %.1f ps at slow, hold %.1f ps at fast, worst data slew %.1f ps (%s), %d pins over %.1f ps, from %s" \
  [hold_vt_worst max slow] [hold_vt_worst min fast] [lindex $::data_slew_worst 1] [lindex $::data_slew_worst 0] \
  [llength $data_slew_over] $::data_slew_limit [file tail $hold_vt_spef_file]]

set ::hold_vt_db [ord::get_db]
set hold_vt_swapped 0
set hold_vt_tried {}
for { set pass 0 } { $pass < 5 } { incr pass } {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::hold_vt_margin -scenes fast]
  if { [llength $ends] == 0 } {
    break
  }
  # The path ends are read out before any swap, since a path end does not
  # survive a change of the netlist.
  set found {}
  foreach end $ends {
    set start [get_cells -of_objects [get_property $end startpoint]]
    set endpoint [get_property $end endpoint]
    # A port of the block has no cell to swap at its end.
    if { [catch { get_full_name [get_cells -of_objects $endpoint] } capture] } {
      set capture ""
    }
    lappend found [list [get_full_name $start] [get_full_name $endpoint] $capture]
  }
  set changed 0
  foreach entry $found {
    lassign $entry start endpoint capture
    set trials {}
    set inst [sta::sta_to_db_inst [get_cells $start]]
    if { $inst != "NULL" && [lsearch -exact $hold_vt_tried [$inst getName]] < 0 } {
      lappend hold_vt_tried [$inst getName]
      set new_name [hold_vt_slower [[$inst getMaster] getName]]
      if { $new_name == "" || ![[$inst getMaster] isSequential] } {
        puts "hold_vt: $endpoint, launched by [$inst getName] ([[$inst getMaster] getName]), has no slower flavour"
      } else {
        lappend trials [list $inst $new_name]
      }
    }
    set swapped 0
    foreach trial $trials {
      lassign [hold_vt_try {*}$trial $endpoint] swapped line
      puts $line
    }
    # The capturing register, where the launching one could not be slowed.
    set inst [expr { $capture == "" ? "NULL" : [sta::sta_to_db_inst [get_cells $capture]] }]
    if { !$swapped && $inst != "NULL" && [[$inst getMaster] isSequential]
         && [lsearch -exact $hold_vt_tried [$inst getName]] < 0 } {
      lappend hold_vt_tried [$inst getName]
      foreach new_name [hold_vt_others [[$inst getMaster] getName]] {
        lassign [hold_vt_try $inst $new_name $endpoint] swapped line
        puts $line
        if { $swapped } {
          break
        }
      }
    }
    if { $swapped } {
      incr hold_vt_swapped
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}
puts [format "hold_vt: %d registers swapped; after, setup %.1f ps at slow, hold %.1f ps at fast" \
  $hold_vt_swapped [hold_vt_worst max slow] [hold_vt_worst min fast]]

# CLOCK-PIN SLEW
# A clock buffer that drives a register or clock gate with more than
# clock_vt_limit (50 ps) of slew at the slow corner takes the next faster flavour
# of its cell (R, then L, then SL), whose drive is stronger on the same
# layout. Sign-off holds clock pins to 60 ps at TT, where the routed tree
# reads higher than at SS. The swap stands only if setup and hold stay at
# least as good as they were.
set clock_vt_limit 50.0

proc clock_vt_faster { master_name } {
  foreach {from to} {_R _L _L _SL} {
    if { [regexp "^(.*)_ASAP7_75t${from}\$" $master_name -> base] } {
      return ${base}_ASAP7_75t${to}
    }
  }
  return ""
}

proc clock_vt_pin_slew { pin_name } {
  set slew [get_property [get_pins $pin_name] slew_max]
  if { ![string is double -strict $slew] } {
    error "clock_vt: no slew read at $pin_name ($slew)"
  }
  return $slew
}

set clock_vt_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] && ![string match ICG* [$master getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set slew [clock_vt_pin_slew "[$inst getName]/CLK"]
  if { $slew > $clock_vt_limit } {
    foreach iterm [[$clock getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        dict set clock_vt_drivers [[$iterm getInst] getName] [list [$iterm getInst] [$clock getNet]]
      }
    }
  }
}
set setup_before [hold_vt_worst max slow]
set hold_before [hold_vt_worst min fast]
dict for {name entry} $clock_vt_drivers {
  lassign $entry inst net
  set old [$inst getMaster]
  set new_name [clock_vt_faster [$old getName]]
  set new [expr { $new_name == "" ? "NULL" : [$::hold_vt_db findMaster $new_name] }]
  if { $new == "NULL" } {
    puts "clock_vt: $name ([$old getName]) has no faster flavour"
    continue
  }
  set worst_before 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst_before [expr { max($worst_before, [clock_vt_pin_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
    }
  }
  $inst swapMaster $new
  set worst_after 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst_after [expr { max($worst_after, [clock_vt_pin_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
    }
  }
  set setup_after [hold_vt_worst max slow]
  set hold_after [hold_vt_worst min fast]
  if { $worst_after >= $worst_before || $setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) } {
    $inst swapMaster $old
    puts [format "clock_vt: %s kept as %s (slew %.1f to %.1f ps, setup %.1f ps, hold %.1f ps)" \
      $name [$old getName] $worst_before $worst_after $setup_after $hold_after]
    continue
  }
  set setup_before $setup_after
  set hold_before $hold_after
  puts [format "clock_vt: %s %s to %s, slew at its loads %.1f to %.1f ps at slow" \
    $name [$old getName] $new_name $worst_before $worst_after]
}
puts [format "clock_vt: %d buffers over %.0f ps; after, setup %.1f ps at slow, hold %.1f ps at fast" \
  [dict size $clock_vt_drivers] $clock_vt_limit [hold_vt_worst max slow] [hold_vt_worst min fast]]

# DATA SLEW
# A cell that drives an input pin with more than data_slew_limit takes the
# next faster flavour of its cell (R, then L, then SL), whose drive is
# stronger on the same layout, as long as the slew at its loads falls, setup
# at its pins stays above hold_vt_setup or where it was, and hold at its pins
# stays above hold_vt_margin or where it was. The swaps above never raise a
# load over the limit, so what this finds comes from the route.
set data_vt_drivers [dict create]
foreach entry [data_slew_pins $::data_slew_limit] {
  lassign $entry name slew
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    puts [format "data_vt: %s reads %.1f ps from a port of the block" $name $slew]
  } else {
    dict set data_vt_drivers [$driver getName] $driver
  }
}
dict for {name inst} $data_vt_drivers {
  for { set step 0 } { $step < 2 } { incr step } {
    set slew_before [data_slew_loads $inst]
    if { $slew_before <= $::data_slew_limit } {
      break
    }
    set old [$inst getMaster]
    set new_name [clock_vt_faster [$old getName]]
    set new [expr { $new_name == "" ? "NULL" : [$::hold_vt_db findMaster $new_name] }]
    if { $new == "NULL" } {
      puts [format "data_vt: %s (%s) has no faster flavour, slew at its loads %.1f ps" $name [$old getName] $slew_before]
      break
    }
    set setup_before [hold_vt_pin_slack $inst max]
    set hold_before [hold_vt_pin_slack $inst min]
    $inst swapMaster $new
    set slew_after [data_slew_loads $inst]
    set setup_after [hold_vt_pin_slack $inst max]
    set hold_after [hold_vt_pin_slack $inst min]
    set figures [format "slew at its loads %.1f to %.1f ps, setup at its pins %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after]
    if { $slew_after >= $slew_before || $setup_after < min($setup_before, $::hold_vt_setup)
         || $hold_after < min($hold_before, $::hold_vt_margin) } {
      $inst swapMaster $old
      puts "data_vt: $name kept as [$old getName] (as $new_name: $figures)"
      break
    }
    puts "data_vt: $name [$old getName] to $new_name, $figures"
  }
}
set data_slew_over [data_slew_pins $::data_slew_limit]
set data_slew_liberty 0
foreach entry $data_slew_over {
  if { [lindex $entry 1] > 320.0 } {
    incr data_slew_liberty
  }
}
puts [format "data_vt: %d drivers over %.1f ps; after, worst data slew %.1f ps (%s), %d pins over %.1f ps, %d over 320 ps; setup %.1f ps at slow, hold %.1f ps at fast" \
  [dict size $data_vt_drivers] $::data_slew_limit [lindex $::data_slew_worst 1] [lindex $::data_slew_worst 0] \
  [llength $data_slew_over] $::data_slew_limit $data_slew_liberty [hold_vt_worst max slow] [hold_vt_worst min fast]]
