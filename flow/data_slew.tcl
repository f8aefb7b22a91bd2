# DATA-PIN SLEW ON THE ROUTED DATABASE
# Sourced by flow/eco_extract.tcl, which reports the worst input-pin slew of
# the extracted round, and by flow/hold_vt.tcl, whose threshold-voltage swaps
# keep every pin under data_slew_limit.
#
# Liberty's max_transition is 320 ps at SS for the input pins of the cells,
# and sign-off holds every data pin to it. The final stage's swaps keep 3%
# under it (310.4 ps), on the wires of the last ECO extraction. On run
# reset-eco, the final stage read the same worst setup slack on those wires
# as sign-off did (+8.3 ps at SS).
#
# The limit and the worst pin are globals (::data_slew_limit,
# ::data_slew_worst), since the final stage sources this file from inside a
# procedure.
set ::data_slew_limit [expr { 320.0 * 0.97 }]

# Input pins of the block's cells and macros whose slew at the loaded corners
# is over threshold (ps), as a list of {pin slew}, worst first. The worst pin
# and its slew are left in data_slew_worst. Clock pins are read with the data
# pins; they are far under the data limit.
proc data_slew_pins { threshold } {
  set over {}
  set ::data_slew_worst [list "" 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [data_slew_read $name]
      if { $slew > [lindex $::data_slew_worst 1] } {
        set ::data_slew_worst [list $name $slew]
      }
      if { $slew > $threshold } {
        lappend over [list $name $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc data_slew_read { pin_name } {
  set slew [get_property [get_pins $pin_name] slew_max]
  if { ![string is double -strict $slew] } {
    error "data_slew: no slew read at $pin_name ($slew)"
  }
  return $slew
}

# Worst slew at the loads of an instance's output nets, in ps.
proc data_slew_loads { inst } {
  set worst 0.0
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [data_slew_read "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]) }]
      }
    }
  }
  return $worst
}
